import hashlib
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "check_release_def.py"
DEF = b"VERSION 5.8 ;\nDESIGN ova_rx ;\nEND DESIGN\n"


def record(sums):
    lines = ["Release", "=======", "", "Final DEF checksums", "-------------------", "", "Text.", "", "::", ""]
    lines += [f"    {name}  {value}" for name, value in sums.items()]
    return "\n".join(lines) + "\n"


class CheckReleaseDefTest(unittest.TestCase):
    def run_check(self, text, revision="base", content=DEF):
        with tempfile.TemporaryDirectory() as folder:
            folder = Path(folder)
            (folder / "record.rst").write_text(text)
            (folder / "final.def").write_bytes(content)
            return subprocess.run([sys.executable, str(SCRIPT), "--record", str(folder / "record.rst"),
                                   "--revision", revision, str(folder / "final.def")],
                                  capture_output=True, text=True)

    def test_match(self):
        result = self.run_check(record({"base": hashlib.sha256(DEF).hexdigest()}))
        self.assertEqual(result.returncode, 0, result.stdout)

    def test_changed_def_fails(self):
        result = self.run_check(record({"base": hashlib.sha256(DEF).hexdigest()}), content=DEF + b"\n")
        self.assertEqual(result.returncode, 1)

    def test_missing_revision_fails(self):
        result = self.run_check(record({"base": hashlib.sha256(DEF).hexdigest()}), revision="revb")
        self.assertEqual(result.returncode, 1)

    def test_missing_section_fails(self):
        result = self.run_check("Release\n=======\n")
        self.assertEqual(result.returncode, 1)
        self.assertIn("no section", result.stdout)

    def test_unparsed_line_fails(self):
        text = record({"base": hashlib.sha256(DEF).hexdigest()}) + "    revb  not-a-sum\n"
        result = self.run_check(text)
        self.assertEqual(result.returncode, 1)
        self.assertIn("unparsed", result.stdout)


if __name__ == "__main__":
    unittest.main()
