import json
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "compare_bench.py"
BENCH = {"top": "ova_rx_tb", "files": ["tb/ova_rx_tb.sv"], "inc": [], "data": ["tests/cases"],
         "seconds": 25, "plusargs": ["+test=workload", "+test=directed"], "timescale": "1ns/1ps"}


class CompareBenchTest(unittest.TestCase):
    def run_pair(self, grade_bench):
        with tempfile.TemporaryDirectory() as folder:
            release, grade = Path(folder) / "release.json", Path(folder) / "grade.json"
            release.write_text(json.dumps({"bench": BENCH}))
            grade.write_text(json.dumps({"bench": grade_bench}))
            return subprocess.run([sys.executable, str(SCRIPT), str(release), str(grade)],
                                  cwd=ROOT, capture_output=True, text=True)

    def test_equal_entries_pass(self):
        result = self.run_pair(dict(BENCH))
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("bench entries equal", result.stdout)

    def test_each_difference_fails(self):
        for key, value in (("seconds", 30), ("plusargs", ["+test=workload"]), ("data", []),
                           ("files", ["build/none/ova_rx_tb.sv"])):
            with self.subTest(key=key):
                result = self.run_pair(dict(BENCH, **{key: value}))
                self.assertEqual(result.returncode, 1)
                self.assertIn("BENCH ENTRIES DIFFER", result.stdout)

    def test_unreadable_input_fails(self):
        result = subprocess.run([sys.executable, str(SCRIPT), "missing.json", "missing.json"],
                                cwd=ROOT, capture_output=True, text=True)
        self.assertNotEqual(result.returncode, 0)


if __name__ == "__main__":
    unittest.main()
