import subprocess
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PROVE = ROOT / "tests" / "mutant" / "prove.sh"
SURVIVOR = ROOT / "tests" / "mutant" / "held_state_on_accept.patch"
OBSERVABLE = ROOT / "tests" / "mutant" / "held_state_on_drop.patch"


def prove(patch, out_dir, *tasks):
    return subprocess.run(["bash", str(PROVE), str(patch), str(out_dir), *tasks],
                          capture_output=True, text=True, timeout=600)


class MutantProofTest(unittest.TestCase):
    def test_survivor_passes_input_stage(self):
        with tempfile.TemporaryDirectory() as out_dir:
            run = prove(SURVIVOR, out_dir, "input")
            self.assertEqual(run.returncode, 0, run.stdout + run.stderr)
            self.assertIn("mutant-proof: PASS held_state_on_accept (input)", run.stdout)

    def test_observable_mutant_fails(self):
        # The state of a marked word is lost, which the held-state invariant
        # sees one step after a dropped first word
        with tempfile.TemporaryDirectory() as out_dir:
            run = prove(OBSERVABLE, out_dir)
            self.assertEqual(run.returncode, 1, run.stdout + run.stderr)
            self.assertIn("returned FAIL for basecase", run.stdout)
            self.assertIn("failed assertion input_miter", run.stdout)
            self.assertIn("FAIL held_state_on_drop in input (FAIL", run.stderr)
            self.assertFalse((Path(out_dir) / "held_state_on_drop" / "pipeline.log").exists())

    def test_stale_patch_is_refused(self):
        with tempfile.TemporaryDirectory() as out_dir:
            stale = Path(out_dir) / "stale.patch"
            stale.write_text(SURVIVOR.read_text().replace("@@ -71,6 +71,7 @@", "@@ -61,6 +61,7 @@"))
            run = prove(stale, out_dir, "input")
            self.assertEqual(run.returncode, 2, run.stdout + run.stderr)
            self.assertIn("does not apply exactly", run.stderr)
            self.assertFalse((Path(out_dir) / "stale" / "input.log").exists())

    def test_patch_of_another_file_is_refused(self):
        with tempfile.TemporaryDirectory() as out_dir:
            other = Path(out_dir) / "other.patch"
            other.write_text(SURVIVOR.read_text().replace("rtl/adc_input.sv", "rtl/span_control.sv"))
            run = prove(other, out_dir, "input")
            self.assertEqual(run.returncode, 2, run.stdout + run.stderr)
            self.assertIn("does not change rtl/adc_input.sv", run.stderr)


if __name__ == "__main__":
    unittest.main()
