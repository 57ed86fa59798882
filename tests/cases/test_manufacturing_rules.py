import subprocess
import sys
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


class TruncatedLef(unittest.TestCase):

    def test_fails_loudly(self):
        output = ROOT / "build" / "manufacturing_rules_test"
        command = [sys.executable, str(ROOT / "scripts" / "manufacturing_rules.py"), "--die", "0", "0", "40", "30",
                   "--tech-lef", str(ROOT / "tests" / "cases" / "truncated_tech.lef"),
                   "--tcl", str(output / "rules.tcl"), "--json", str(output / "rules.json")]
        result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
        self.assertEqual(result.returncode, 1)
        self.assertIn("truncated_tech.lef:29: the file ends inside LAYER M7", result.stderr)
        self.assertFalse(output.exists())


if __name__ == "__main__":
    unittest.main()
