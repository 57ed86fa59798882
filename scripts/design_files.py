#!/usr/bin/env python3
"""Print one of the file lists of design.json, for make and the flow scripts."""
import json
import sys
from pathlib import Path

root = Path(__file__).resolve().parent.parent
design = json.loads((root / "design.json").read_text())
which = sys.argv[1] if len(sys.argv) > 1 else "rtl"

if which == "rtl":
    files = design["files"]
elif which == "bench":
    files = design["bench"]["files"]
elif which == "top":
    files = [design["top"]]
else:
    sys.exit(f"unknown list {which!r}")

missing = [name for name in files if not (root / name).is_file()]
if missing:
    sys.exit("design.json names missing files: " + " ".join(missing))
print(" ".join(files))
