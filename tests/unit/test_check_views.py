import re
import shutil
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASE = ROOT / "tests" / "cases" / "views_mini"
CHECK = ROOT / "scripts" / "check_views.py"
DEF = "views_mini.def"
LEF = "views_mini.lef"
SLOW = "views_mini_slow.lib"
FAST = "views_mini_fast.lib"


class CheckViewsTest(unittest.TestCase):
    def setUp(self):
        self.folder = Path(tempfile.mkdtemp())
        self.addCleanup(shutil.rmtree, self.folder)
        for path in CASE.iterdir():
            shutil.copy(path, self.folder)

    def edit(self, name, old, new, count=1):
        """Replaces old by new in the copy of a fixture, exactly count times."""
        path = self.folder / name
        text = path.read_text()
        self.assertEqual(len(re.findall(old, text, re.S)), count, f"{old!r} in {name}")
        path.write_text(re.sub(old, new, text, flags=re.S))

    def run_check(self, *extra):
        return subprocess.run(
            [sys.executable, str(CHECK), str(self.folder / DEF), "--lef", str(self.folder / LEF),
             "--liberty", str(self.folder / SLOW), "--liberty", str(self.folder / FAST),
             "--clock", "clk_core", "--clock", "clk_reg", "--top-layer", "TopMetal2", *extra],
            capture_output=True, text=True, timeout=60)

    def assert_fails(self, result, check, detail):
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertRegex(result.stdout, rf"(?m)^FAIL  {re.escape(check)}")
        self.assertIn(detail, result.stdout)
        self.assertRegex(result.stdout, r"(?m)^VIEWS CHECK FAILED \(\d+\)$")

    def test_views_agree(self):
        result = self.run_check("--file", str(self.folder / DEF))
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("pass  abstract size against the die: 40.000 x 24.000 um", result.stdout)
        self.assertIn("pass  abstract pins against the DEF: 8 pins, 2 of them supplies", result.stdout)
        self.assertIn("pass  views_mini_fast.lib: pins and clocks: 8 pins, clocks clk_core clk_reg", result.stdout)
        self.assertIn("pass  views_mini_slow.lib: timing arcs: 1 hold_rising, 1 rising_edge, 3 setup_rising",
                      result.stdout)
        self.assertTrue(result.stdout.endswith("VIEWS CHECK PASSED\n"), result.stdout)

    def test_size_of_the_bounding_box(self):
        # the size from (0, 0), which leaves out that the die starts at y = 6
        self.edit(LEF, r"SIZE 40\.000 BY 24\.000", "SIZE 40.000 BY 30.000")
        self.assert_fails(self.run_check(), "abstract size against the die",
                          "MACRO views_mini is 40.000 x 30.000, the DEF's die 40.000 x 24.000")

    def test_shapes_without_origin(self):
        self.edit(LEF, r"  ORIGIN 0\.000 -6\.000 ;\n", "")
        self.assert_fails(self.run_check(), "abstract pins against the DEF",
                          "clk_core: at 0.000 19.900 0.800 20.100 in the abstract, "
                          "0.000 13.900 0.800 14.100 from the die's corner in the DEF")

    def test_pin_missing_in_abstract(self):
        self.edit(LEF, r"  PIN q_out\n.*?  END q_out\n", "")
        self.assert_fails(self.run_check(), "abstract pins against the DEF", "q_out: in the DEF, not in the abstract")

    def test_supply_pin_missing_in_abstract(self):
        self.edit(LEF, r"  PIN VSS\n.*?  END VSS\n", "")
        self.assert_fails(self.run_check(), "abstract pins against the DEF", "VSS: in the DEF, not in the abstract")

    def test_bit_missing_in_model(self):
        self.edit(SLOW, r'      pin\("d_in\[0\]"\) \{.*?\n      \}\n', "")
        self.assert_fails(self.run_check(), "views_mini_slow.lib: pins and clocks",
                          "d_in[0]: in the DEF, not in the model")

    def test_bus_narrower_than_the_ports(self):
        self.edit(FAST, r"bit_from : 1 ;", "bit_from : 0 ;")
        self.edit(FAST, r"bit_width : 2 ;", "bit_width : 1 ;")
        self.assert_fails(self.run_check(), "views_mini_fast.lib: pins and clocks",
                          "d_in[1]: in the DEF, not in the model")

    def test_clock_not_marked(self):
        self.edit(FAST, r"(pin \(clk_reg\) \{\n      direction : input ;\n)      clock : true ;\n", r"\1")
        self.assert_fails(self.run_check(), "views_mini_fast.lib: pins and clocks",
                          "clk_reg: no clock pin in the model")

    def test_model_without_arcs(self):
        self.edit(FAST, r"\n      timing \(\) \{.*?\n      \}", "", count=3)
        result = self.run_check()
        self.assert_fails(result, "views_mini_fast.lib: timing arcs: none", "no timing arcs")
        self.assertIn("pass  views_mini_slow.lib: timing arcs", result.stdout)

    def test_top_layer_obstructed(self):
        self.edit(LEF, r"  END\nEND views_mini", "    LAYER TopMetal2 ;\n     RECT  0 6 40 30 ;\n  END\nEND views_mini")
        self.assert_fails(self.run_check(), "layers left to the top", "TopMetal2 is obstructed")

    def test_model_missing(self):
        (self.folder / FAST).unlink()
        self.assert_fails(self.run_check(), "reading the views", "views_mini_fast.lib: missing or empty")

    def test_model_cut_short(self):
        text = (self.folder / SLOW).read_text()
        (self.folder / SLOW).write_text(text[:len(text) // 2])
        self.assert_fails(self.run_check(), "reading the views", "ends inside a group")

    def test_other_view_missing(self):
        self.assert_fails(self.run_check("--file", str(self.folder / "views_mini.gds")),
                          "reading the views", "views_mini.gds: missing or empty")


if __name__ == "__main__":
    unittest.main()
