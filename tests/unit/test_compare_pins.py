import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASE = ROOT / "tests" / "cases" / "compare_pins"
COMPARE = ROOT / "scripts" / "compare_pins.py"
OFFSET = ("0", "7.56")


class ComparePinsTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.base = (CASE / "base.def").read_text()
        cls.revb = (CASE / "revb.def").read_text()

    def run_compare(self, revb=None, offset=OFFSET, base=None, same=False):
        with tempfile.TemporaryDirectory() as folder:
            paths = []
            for name, text in (("base.def", base or self.base), ("revb.def", revb or self.revb)):
                path = Path(folder) / name
                path.write_text(text)
                paths.append(str(path))
            command = [sys.executable, str(COMPARE), *paths]
            if offset is not None:
                command += ["--offset", *offset]
            if same:
                command.append("--same")
            return subprocess.run(command, capture_output=True, text=True, timeout=60)

    def edited(self, old, new, text=None):
        text = text or self.revb
        self.assertEqual(text.count(old), 1, old)
        return text.replace(old, new)

    def assert_fails(self, result, *messages):
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("PIN COMPARISON FAILED", result.stdout)
        for message in messages:
            self.assertIn(message, result.stdout)

    def test_pair_passes(self):
        result = self.run_compare()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("PIN COMPARISON PASSED: 5 pins, 2 of them on the south edge, offset (0.000, 7.560) um",
                      result.stdout)

    def test_kept_pin_off_by_one_unit(self):
        cases = [("clk_reg", "FIXED ( 400 82740 )", "FIXED ( 400 82741 )"),
                 ("scan_en", "FIXED ( 400 22680 )", "FIXED ( 400 22679 )"),
                 ("clk_core", "FIXED ( 133040 93240 )", "FIXED ( 133039 93240 )")]
        for port, old, new in cases:
            with self.subTest(port=port):
                result = self.run_compare(self.edited(old, new))
                self.assert_fails(result, f"{port}: (", "FAILED (1 differences)")

    def test_kept_pin_on_another_layer(self):
        old = "- clk_reg + NET clk_reg + DIRECTION INPUT + USE SIGNAL\n      + PORT\n        + LAYER Metal3"
        new = old.replace("Metal3", "Metal4")
        result = self.run_compare(self.edited(old, new))
        self.assert_fails(result, "clk_reg: Metal3 in the first, Metal4 in the second")

    def test_wrong_offset(self):
        for offset in (("0", "0"), ("0", "7.559"), ("0", "7.561"), ("0.001", "7.56")):
            with self.subTest(offset=offset):
                result = self.run_compare(offset=offset)
                self.assert_fails(result, "clk_reg: (", "clk_core: (", "is not the north part of the first")

    def test_offset_finer_than_a_unit(self):
        result = self.run_compare(offset=("0", "7.5605"))
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("offset 7.5605 um is not a whole number of database units", result.stdout)

    def test_offset_missing(self):
        result = self.run_compare(offset=None)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("--offset", result.stderr)

    def test_south_pin_moved(self):
        result = self.run_compare(self.edited("FIXED ( 150240 400 )", "FIXED ( 150241 400 )"))
        self.assert_fails(result, "m_res_tvalid: south pin moved from x 150.140 to 150.141")

    def test_south_pins_swapped(self):
        swapped = self.edited("FIXED ( 150240 400 )", "FIXED ( x 400 )")
        swapped = self.edited("FIXED ( 154080 400 )", "FIXED ( 150240 400 )", swapped)
        swapped = self.edited("FIXED ( x 400 )", "FIXED ( 154080 400 )", swapped)
        result = self.run_compare(swapped)
        self.assert_fails(result, "south pins change order at position 0: m_res_tvalid / m_res_tready")

    def test_south_pin_off_the_edge(self):
        result = self.run_compare(self.edited("FIXED ( 154080 400 )", "FIXED ( 154080 401 )"))
        self.assert_fails(result, "m_res_tready: south edge in the first, notch in the second")

    def test_die_not_the_north_part(self):
        result = self.run_compare(self.edited("( 200160 113400 )", "( 200640 113400 )"))
        self.assert_fails(result, "is not the north part of the first")

    def test_pin_in_one_revision_only(self):
        old = ("    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL\n      + PORT\n"
               "        + LAYER Metal3 ( -400 -100 ) ( 400 100 )\n        + FIXED ( 400 22680 ) N ;\n")
        result = self.run_compare(self.edited(old, ""))
        self.assert_fails(result, "scan_en: present in one revision only")

    def test_units_differ(self):
        result = self.run_compare(self.edited("MICRONS 1000", "MICRONS 2000"))
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("database units differ", result.stdout)

    # A change made on one revision keeps its die and every pin
    def test_same_layout_passes(self):
        result = self.run_compare(self.base, offset=None, base=self.base, same=True)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("PIN COMPARISON PASSED: 5 pins, die and pins identical", result.stdout)

    def test_same_fails_on_south_pin_moved(self):
        moved = self.edited("FIXED ( 150240 400 )", "FIXED ( 150241 400 )", self.revb)
        result = self.run_compare(moved, offset=None, base=self.revb, same=True)
        self.assert_fails(result, "m_res_tvalid: Metal", "FAILED (1 differences)")

    def test_same_fails_on_other_die(self):
        result = self.run_compare(self.revb, offset=None, base=self.base, same=True)
        self.assert_fails(result, "the die (")

    def test_same_and_offset_refused(self):
        result = self.run_compare(self.base, offset=OFFSET, base=self.base, same=True)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("either --offset or --same", result.stderr)

    def test_unreadable_def(self):
        result = self.run_compare("VERSION 5.8 ;\n")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("FAIL  reading the inputs", result.stdout)


if __name__ == "__main__":
    unittest.main()
