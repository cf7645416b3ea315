import json
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "compare_timing.py"
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}


def make_case(folder, flow_slack, signoff_slack=0.200):
    figures = {}
    flow_files = []
    for mode in ("func", "shift"):
        for corner, long_name in CORNERS.items():
            timing = folder / "signoff" / "timing" / mode / long_name
            timing.mkdir(parents=True)
            timing.joinpath("sta.tsv").write_text(
                f"slack\tmax\tsetup\t0\t{signoff_slack}\tu_a.q_reg/D\tu_b.q_reg/Q\n"
                f"slack\tmin\thold\t0\t0.080\tu_c.q_reg/D\tu_d.q_reg/Q\n")
            figures[f"setup_slack_{mode}_{long_name}_ns"] = signoff_slack
            figures[f"hold_slack_{mode}_{long_name}_ns"] = 0.080
            flow = folder / f"{mode}_{corner}.tsv"
            flow.write_text(
                f"{mode}\t{corner}\tsetup\t{flow_slack:.3f}\tu_b.q_reg/Q\tu_a.q_reg/D\n"
                f"{mode}\t{corner}\tsetup\t0.900\tu_e.q_reg/Q\tu_f.q_reg/D\n"
                f"{mode}\t{corner}\thold\t0.081\tu_d.q_reg/Q\tu_c.q_reg/D\n")
            flow_files.append(flow)
    (folder / "signoff" / "report.json").write_text(json.dumps({"figures": figures}))
    return flow_files


def run(folder, flow_files):
    return subprocess.run([sys.executable, str(SCRIPT), "--signoff", str(folder / "signoff"),
                           *map(str, flow_files)], capture_output=True, text=True)


class CompareTimingTest(unittest.TestCase):
    def test_agreeing_flow_passes(self):
        with tempfile.TemporaryDirectory() as temp:
            folder = Path(temp)
            result = run(folder, make_case(folder, 0.230))
            self.assertEqual(result.returncode, 0, result.stdout)
            self.assertIn("FLOW TIMING AGREES: 8 figures", result.stdout)

    def test_far_flow_fails(self):
        with tempfile.TemporaryDirectory() as temp:
            folder = Path(temp)
            result = run(folder, make_case(folder, 0.260))
            self.assertEqual(result.returncode, 1, result.stdout)
            self.assertIn("FLOW TIMING DISAGREES", result.stdout)

    def test_missing_scene_fails(self):
        with tempfile.TemporaryDirectory() as temp:
            folder = Path(temp)
            result = run(folder, make_case(folder, 0.200)[1:])
            self.assertEqual(result.returncode, 1, result.stdout)
            self.assertIn("in sign-off only", result.stdout)

    def test_unparsed_line_fails(self):
        with tempfile.TemporaryDirectory() as temp:
            folder = Path(temp)
            files = make_case(folder, 0.200)
            files[0].write_text(files[0].read_text() + "worst slack 0.2\n")
            result = run(folder, files)
            self.assertEqual(result.returncode, 1, result.stdout)
            self.assertIn("NOT COMPARED", result.stdout)

    def test_missing_figure_fails(self):
        with tempfile.TemporaryDirectory() as temp:
            folder = Path(temp)
            files = make_case(folder, 0.200)
            (folder / "signoff" / "report.json").write_text(json.dumps({"figures": {}}))
            result = run(folder, files)
            self.assertEqual(result.returncode, 1, result.stdout)


if __name__ == "__main__":
    unittest.main()
