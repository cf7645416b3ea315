import json
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "bench_period.py"

DESIGN = {"top": "ova_rx", "clocks": [{"port": "clk_core", "period_ns": 9.615, "target_ns": 9.615},
                                      {"port": "clk_reg", "period_ns": 40.0, "target_ns": 40.0}]}
CONFIG = 'include = "signoff/ova_rx.limits.toml"\ndesign = "design.json"\npatience = 6\n'


class BenchPeriodTest(unittest.TestCase):
    def run_script(self, design=DESIGN, config=CONFIG, clock="clk_core"):
        with tempfile.TemporaryDirectory() as folder:
            folder = Path(folder)
            (folder / "design.json").write_text(json.dumps(design))
            (folder / "ova_rx.toml").write_text(config)
            out = folder / "out"
            result = subprocess.run([sys.executable, str(SCRIPT), "--design", str(folder / "design.json"),
                                     "--config", str(folder / "ova_rx.toml"), "--clock", clock,
                                     "--period", "8.741", "--out", str(out)], capture_output=True, text=True)
            written = {}
            if result.returncode == 0:
                written["design"] = json.loads((out / "design.json").read_text())
                written["config"] = (out / "ova_rx.toml").read_text()
            return result, written, out

    def test_changes_the_clock_and_the_design_line(self):
        result, written, out = self.run_script()
        self.assertEqual(result.returncode, 0, result.stderr)
        core, reg = written["design"]["clocks"]
        self.assertEqual((core["period_ns"], core["target_ns"]), (8.741, 8.741))
        self.assertEqual(reg["period_ns"], 40.0)
        self.assertIn(f'design = "{out / "design.json"}"', written["config"])
        self.assertIn("patience = 6", written["config"])

    def test_unknown_clock_fails(self):
        result, _, _ = self.run_script(clock="clk_fast")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("no single clock", result.stderr)

    def test_config_without_design_line_fails(self):
        result, _, _ = self.run_script(config='include = "x.toml"\n')
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("no single design line", result.stderr)


if __name__ == "__main__":
    unittest.main()
