import re
import shutil
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASE = ROOT / "tests" / "cases" / "views_mini"
SCRIPT = ROOT / "flow" / "netlist_spice.py"
CHECK = ROOT / "scripts" / "check_views.py"
WRITTEN = "views_mini.written.cdl"


class NetlistSpiceTest(unittest.TestCase):
    def setUp(self):
        self.folder = Path(tempfile.mkdtemp())
        self.addCleanup(shutil.rmtree, self.folder)
        shutil.copytree(CASE, self.folder, dirs_exist_ok=True)
        self.out = self.folder / "out.cdl"

    def run_script(self):
        kit = self.folder / "kit"
        return subprocess.run(
            [sys.executable, str(SCRIPT), str(self.folder / WRITTEN), "--include", str(kit / "cells.cdl"),
             "--include", str(kit / "ram.cdl"), "--out", str(self.out)],
            capture_output=True, text=True, timeout=60)

    def edit(self, old, new):
        path = self.folder / WRITTEN
        text = path.read_text()
        self.assertEqual(len(re.findall(old, text)), 1, old)
        path.write_text(re.sub(old, new, text))

    def test_includes_and_leaves_out_cells_without_devices(self):
        result = self.run_script()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("3 instances of 3 cells written, 2 without devices left out (sg13g2_fill_1 2)", result.stdout)
        text = self.out.read_text()
        self.assertTrue(text.startswith("* views_mini: netlist of the routed block"), text)
        self.assertIn(f'.INCLUDE "{self.folder / "kit" / "cells.cdl"}"\n', text)
        self.assertIn(f'.INCLUDE "{self.folder / "kit" / "ram.cdl"}"\n', text)
        self.assertEqual(re.findall(r"(?m)^\.SUBCKT (\S+)", text), ["views_mini"])
        self.assertIn("XANTENNA_1 d_in[0] VDD VSS sg13g2_antennanp", text)
        self.assertNotIn("sg13g2_fill_1", text)

    def test_result_passes_the_views_check(self):
        self.assertEqual(self.run_script().returncode, 0)
        result = subprocess.run(
            [sys.executable, str(CHECK), str(self.folder / "views_mini.def"), "--lef", str(self.folder / "views_mini.lef"),
             "--liberty", str(self.folder / "views_mini_slow.lib"), "--clock", "clk_core",
             "--spice", str(self.out), "--kit-root", str(self.folder / "kit")],
            capture_output=True, text=True, timeout=60)
        self.assertIn("pass  out.cdl: ports and kit netlists: 8 ports, 3 instances of 3 cells, 2 included",
                      result.stdout)

    def test_cell_missing_from_the_kit(self):
        self.edit(r"sg13g2_inv_1\n", "sg13g2_inv_2\n")
        result = self.run_script()
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("Xu_inv: no subcircuit sg13g2_inv_2 in the kit's netlists", result.stderr)
        self.assertFalse(self.out.exists())

    def test_instance_short_of_ports(self):
        self.edit(r"Xu_ram clk_core d_in\[1\] d_in\[0\] ", "Xu_ram clk_core d_in[1] ")
        result = self.run_script()
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("Xu_ram: 6 nodes for the 7 ports of RM_mini", result.stderr)

    def test_second_subcircuit(self):
        self.edit(r"\.ENDS views_mini\n", ".ENDS views_mini\n.SUBCKT extra A\n.ENDS\n")
        result = self.run_script()
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("a second subcircuit extra after views_mini", result.stderr)


if __name__ == "__main__":
    unittest.main()
