#!/usr/bin/env python3
"""Give every tracked file whose content is unchanged the time it had at the last build.

A fresh checkout dates every file anew, which would make make redo every stage of a
kept build folder. Restoring the recorded time of each file with the same content
lets make redo only the stages whose inputs changed.
"""
import hashlib
import json
import os
import subprocess
import sys
from pathlib import Path

root = Path(__file__).resolve().parent.parent
record_path = root / "build" / "source_times.json"

listing = subprocess.run(["git", "ls-files", "-z"], cwd=root, capture_output=True, check=True)
names = [name for name in listing.stdout.decode().split("\0") if name]

try:
    record = json.loads(record_path.read_text())
except FileNotFoundError:
    record = {}
except json.JSONDecodeError as error:
    sys.exit(f"unreadable {record_path}: {error}")

restored = 0
for name in names:
    path = root / name
    if not path.is_file() or path.is_symlink():
        continue
    digest = hashlib.sha256(path.read_bytes()).hexdigest()
    known = record.get(name)
    if known and known["sha256"] == digest:
        if path.stat().st_mtime != known["mtime"]:
            os.utime(path, (known["mtime"], known["mtime"]))
            restored += 1
    else:
        record[name] = {"sha256": digest, "mtime": path.stat().st_mtime}

# written whole and renamed, because CI runs two makes side by side
record_path.parent.mkdir(parents=True, exist_ok=True)
partial = record_path.with_name(f"{record_path.name}.{os.getpid()}")
partial.write_text(json.dumps(record, indent=0, sort_keys=True))
os.replace(partial, record_path)
print(f"source times: {restored} restored, {len(names)} tracked")
