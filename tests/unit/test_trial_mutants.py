import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "trial_mutants.py"

HEADER = "number,draw,verdict,run,change\n"
CAUGHT = '0,all,caught,test=directed,"../../x/src/rtl/span_control.sv:83: job_record stuck at 1"\n'
SURVIVED = '1,control,survived,,"../../x/src/rtl/span_control.sv:168: span_done is never reset"\n'
PROVED = '2,all,equivalent,,"../../x/src/rtl/span_control.sv:90: idle inverted"\n'
BEFORE = """# earlier file
open: survives | 1 | rtl/span_control.sv:83: job_record stuck at 1
open: survives | 2 | rtl/span_control.sv:47: 'start | busy' stuck at 1
rtl/span_control.sv:17: run stuck at 0
"""
OUTCOMES = "change,outcome,reason\nrtl/span_control.sv:17: run stuck at 0,unreached,needs 70000 spans\n"


class TrialMutantsTest(unittest.TestCase):
    def run_table(self, rows=CAUGHT + SURVIVED + PROVED, seeds=range(1, 8), before=BEFORE, outcomes=OUTCOMES):
        with tempfile.TemporaryDirectory() as folder:
            folder = Path(folder)
            for seed in seeds:
                draw = folder / f"span_s{seed}" / "mutants"
                draw.mkdir(parents=True)
                (draw / "mutants.csv").write_text(HEADER + rows)
            (folder / "before.txt").write_text(before)
            (folder / "outcomes.csv").write_text(outcomes)
            return subprocess.run([sys.executable, str(SCRIPT), "table", "span", "--work", str(folder),
                                   "--before", str(folder / "before.txt"),
                                   "--outcomes", str(folder / "outcomes.csv")], capture_output=True, text=True)

    def test_outcomes(self):
        result = self.run_table()
        self.assertEqual(result.returncode, 0, result.stderr)
        lines = result.stdout.splitlines()
        self.assertIn("caught by test=directed | 1,2,3,4,5,6,7 | rtl/span_control.sv:83: job_record stuck at 1", lines)
        self.assertIn("unreached: needs 70000 spans | - | rtl/span_control.sv:17: run stuck at 0", lines)
        self.assertIn("open: survives | 1,2,3,4,5,6,7 | rtl/span_control.sv:168: span_done is never reset", lines)
        self.assertIn("open: not drawn again | - | rtl/span_control.sv:47: 'start | busy' stuck at 1", lines)
        self.assertEqual(lines[-1], "# 4 survivors: 1 caught, 2 open, 1 unreached")

    def test_missing_draw_fails(self):
        result = self.run_table(seeds=range(1, 7))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("missing", result.stderr)

    def test_unknown_verdict_fails(self):
        result = self.run_table(rows=CAUGHT.replace("caught", "skipped"))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("unknown verdict", result.stderr)

    def test_unparsed_line_fails(self):
        result = self.run_table(before=BEFORE + "a stray note\n")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("unparsed line", result.stderr)

    def test_outcome_without_reason_fails(self):
        result = self.run_table(outcomes="change,outcome,reason\nrtl/span_control.sv:17: run stuck at 0,unreached, \n")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("no reason", result.stderr)


class GradeTableTest(unittest.TestCase):
    # A release 1.1 survivor drawn again on the grade, at another line
    AGAIN = ('0,all,survived,,"../../x/src/rtl/ova_rx.sv:999: scan_en stuck at 0 at pin scan_en '
             'of u_jones_unit"\n')
    NEW = '1,control,survived,,"../../x/src/rtl/span_control.sv:171: u_span_control.own_out_jones is never reset"\n'
    OWN = '2,all,survived,,"../../x/src/rtl/span_control.sv:188: own_out_jones stuck at 1"\n'

    def run_table(self, digests=("a",) * 7, outcomes=None):
        rows = self.AGAIN + self.NEW + self.OWN
        outcomes = outcomes or ("change,outcome,reason\n"
                                "g114 rtl/span_control.sv:188: own_out_jones stuck at 1,caught,by an assertion\n")
        with tempfile.TemporaryDirectory() as folder:
            folder = Path(folder)
            for seed, digest in zip(range(1, 8), digests):
                draw = folder / f"span_s{seed}"
                (draw / "mutants").mkdir(parents=True)
                (draw / "mutants" / "mutants.csv").write_text(HEADER + rows)
                (draw / "trial.toml").write_text('[[extra_bench]]\ntop = "x"\n')
                (draw / "bench.sha").write_text(digest)
            (folder / "outcomes.csv").write_text(outcomes)
            return subprocess.run([sys.executable, str(SCRIPT), "table", "span", "--level", "g114",
                                   "--work", str(folder), "--outcomes", str(folder / "outcomes.csv")],
                                  capture_output=True, text=True, cwd=ROOT)

    def test_marks(self):
        result = self.run_table()
        self.assertEqual(result.returncode, 0, result.stderr)
        lines = result.stdout.splitlines()
        self.assertIn("with its benches", result.stdout)
        again = [line for line in lines if line.endswith("scan_en stuck at 0 at pin scan_en of u_jones_unit")]
        self.assertEqual(len(again), 1)
        self.assertIn("(release 1.1) | 1,2,3,4,5,6,7 | rtl/ova_rx.sv:999:", again[0])
        self.assertIn("open: survives | 1,2,3,4,5,6,7 | rtl/span_control.sv:171: "
                      "u_span_control.own_out_jones is never reset", lines)
        self.assertIn("caught: by an assertion | 1,2,3,4,5,6,7 | rtl/span_control.sv:188: own_out_jones stuck at 1",
                      lines)
        self.assertEqual(lines[-1], "# 2 new, 1 of release 1.1's")

    def test_draws_on_other_benches_fail(self):
        result = self.run_table(digests=("a",) * 6 + ("b",))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("different benches", result.stderr)


if __name__ == "__main__":
    unittest.main()
