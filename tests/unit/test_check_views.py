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
SDC = "views_mini_func.sdc"
CDL = "views_mini.cdl"


class CheckViewsTest(unittest.TestCase):
    def setUp(self):
        self.folder = Path(tempfile.mkdtemp())
        self.addCleanup(shutil.rmtree, self.folder)
        shutil.copytree(CASE, self.folder, dirs_exist_ok=True)

    def edit(self, name, old, new, count=1):
        """Replaces old by new in the copy of a fixture, exactly count times."""
        path = self.folder / name
        text = path.read_text()
        self.assertEqual(len(re.findall(old, text, re.S)), count, f"{old!r} in {name}")
        path.write_text(re.sub(old, new, text, flags=re.S))

    def run_check(self, *extra, spefs=("slow", "typ", "fast")):
        return subprocess.run(
            [sys.executable, str(CHECK), str(self.folder / DEF), "--lef", str(self.folder / LEF),
             "--notch-size", "12", "8",
             "--liberty", str(self.folder / SLOW), "--liberty", str(self.folder / FAST),
             "--clock", "clk_core", "--clock", "clk_reg", "--top-layer", "TopMetal2",
             *[f"--spef={corner}={self.folder / f'views_mini_{corner}.spef'}" for corner in spefs],
             "--sdc", str(self.folder / SDC), "--spice", str(self.folder / CDL), "--kit-root", str(self.folder / "kit"),
             *extra],
            capture_output=True, text=True, timeout=60)

    def assert_fails(self, result, check, detail):
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertRegex(result.stdout, rf"(?m)^FAIL  {re.escape(check)}")
        self.assertIn(detail, result.stdout)
        self.assertRegex(result.stdout, r"(?m)^VIEWS CHECK FAILED \(\d+\)$")

    def test_views_agree(self):
        result = self.run_check("--file", str(self.folder / DEF))
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        for line in ("pass  frame at (0, 0): die from 0.000 0.000",
                     "pass  abstract size against the die: 40.000 x 24.000 um",
                     "pass  abstract pins against the DEF: 8 pins, 2 of them supplies",
                     "pass  notch in the DEF: 28.000 16.000 40.000 24.000",
                     "pass  outline of the L: 2 rectangles, 864.000 um2",
                     "pass  abstract clear of the notch: 6 obstructed layers",
                     "pass  parasitics per corner: slow 1.12 pF, typ 1 pF, fast 0.88 pF",
                     "pass  views_mini_func.sdc: plain SDC",
                     "pass  views_mini.cdl: ports and kit netlists: 8 ports, 3 instances of 3 cells, 2 included",
                     "pass  views_mini_fast.lib: pins and clocks: 8 pins, clocks clk_core clk_reg",
                     "pass  views_mini_slow.lib: timing arcs: 1 hold_rising, 1 rising_edge, 3 setup_rising"):
            self.assertIn(line, result.stdout)
        self.assertRegex(result.stdout, r"(?m)^pass  layout clear of the notch: \d+ component origins")
        self.assertTrue(result.stdout.endswith("VIEWS CHECK PASSED\n"), result.stdout)

    # FRAME

    def test_die_away_from_zero(self):
        self.edit(DEF, r"DIEAREA \( 0 0 \) \( 40000 24000 \)", "DIEAREA ( 0 6000 ) ( 40000 30000 )")
        self.assert_fails(self.run_check(), "frame at (0, 0)", "the DEF's die starts at 0.000 6.000, not at 0 0")

    def test_origin_not_zero(self):
        self.edit(LEF, r"  SIZE 40\.000", "  ORIGIN 0.000 -6.000 ;\n  SIZE 40.000")
        result = self.run_check()
        self.assert_fails(result, "frame at (0, 0)", "the abstract has ORIGIN 0.000 -6.000, not 0 0")
        self.assertIn("clk_core: at 27.200 13.900 28.000 14.100 in the abstract", result.stdout)

    def test_origin_zero_is_the_default(self):
        self.edit(LEF, r"  SIZE 40\.000", "  ORIGIN 0 0 ;\n  SIZE 40.000")
        result = self.run_check()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)

    def test_foreign_off_zero(self):
        self.edit(LEF, r"FOREIGN views_mini 0 0 ;", "FOREIGN views_mini 0 -6 ;")
        self.assert_fails(self.run_check(), "frame at (0, 0)", "the abstract has FOREIGN at 0.000 -6.000, not 0 0")

    def test_foreign_missing(self):
        self.edit(LEF, r"  FOREIGN views_mini 0 0 ;\n", "")
        self.assert_fails(self.run_check(), "frame at (0, 0)", "the abstract has no FOREIGN")

    # ABSTRACT

    def test_size_of_the_bounding_box(self):
        self.edit(LEF, r"SIZE 40\.000 BY 24\.000", "SIZE 40.000 BY 30.000")
        self.assert_fails(self.run_check(), "abstract size against the die",
                          "MACRO views_mini is 40.000 x 30.000, the DEF's die 40.000 x 24.000")

    def test_pin_missing_in_abstract(self):
        self.edit(LEF, r"  PIN q_out\n.*?  END q_out\n", "")
        self.assert_fails(self.run_check(), "abstract pins against the DEF", "q_out: in the DEF, not in the abstract")

    def test_supply_pin_missing_in_abstract(self):
        self.edit(LEF, r"  PIN VSS\n.*?  END VSS\n", "")
        self.assert_fails(self.run_check(), "abstract pins against the DEF", "VSS: in the DEF, not in the abstract")

    def test_pin_without_shapes(self):
        self.edit(LEF, r"(  PIN clk_reg\n.*?)    PORT\n.*?    END\n", r"\1")
        self.assert_fails(self.run_check(), "abstract pins against the DEF", "clk_reg: no shape in the abstract")

    def test_top_layer_obstructed(self):
        self.edit(LEF, r"  END\nEND views_mini", "    LAYER TopMetal2 ;\n     RECT  0 0 40 16 ;\n  END\nEND views_mini")
        self.assert_fails(self.run_check(), "layers left to the top", "TopMetal2 is obstructed")

    # NOTCH

    def test_outline_missing(self):
        self.edit(LEF, r"    LAYER OVERLAP ;\n      RECT [^\n]*\n      RECT [^\n]*\n", "")
        self.assert_fails(self.run_check(), "outline of the L", "no OVERLAP rectangles, so the abstract gives no outline")

    def test_outline_over_the_bounding_box(self):
        self.edit(LEF, r"(LAYER OVERLAP ;\n      RECT [^\n]*\n      RECT 0\.000 16\.000) 28\.000", r"\1 40.000")
        self.assert_fails(self.run_check(), "outline of the L", "OVERLAP 0.000 16.000 40.000 24.000 enters the notch")

    def test_outline_short_of_the_L(self):
        self.edit(LEF, r"(LAYER OVERLAP ;\n      RECT [^\n]*\n)      RECT [^\n]*\n", r"\1")
        self.assert_fails(self.run_check(), "outline of the L", "the outline covers 640.000 um2, the L 864.000 um2")

    def test_outline_beyond_the_die(self):
        self.edit(LEF, r"(LAYER OVERLAP ;\n      RECT 0\.000) 0\.000", r"\1 -2.000")
        self.assert_fails(self.run_check(), "outline of the L", "OVERLAP 0.000 -2.000 40.000 16.000 leaves the die")

    def test_obstruction_in_the_notch(self):
        self.edit(LEF, r"(LAYER Metal3 ;\n      RECT [^\n]*\n      RECT 0\.000 16\.000) 28\.000", r"\1 29.000")
        self.assert_fails(self.run_check(), "abstract clear of the notch",
                          "Metal3 0.000 16.000 29.000 24.000 enters the notch")

    def test_bounding_box_obstruction(self):
        # the writer's own obstruction, over the whole bounding box
        self.edit(LEF, r"(LAYER TopMetal1 ;\n)      RECT [^\n]*\n      RECT [^\n]*\n", r"\1      RECT 0 0 40 24 ;\n")
        self.assert_fails(self.run_check(), "abstract clear of the notch",
                          "TopMetal1 0.000 0.000 40.000 24.000 enters the notch")

    def test_notch_size_against_the_settings(self):
        result = subprocess.run(
            [sys.executable, str(CHECK), str(self.folder / DEF), "--lef", str(self.folder / LEF),
             "--notch-size", "12", "9", "--liberty", str(self.folder / SLOW), "--clock", "clk_core"],
            capture_output=True, text=True, timeout=60)
        self.assert_fails(result, "notch in the DEF", "the DEF's notch is 12.000 x 8.000, the settings' 12.000 x 9.000")

    def test_notch_blockage_missing(self):
        self.edit(DEF, r"    - PLACEMENT RECT \( 28000 16000 \) \( 40000 24000 \) ;\n", "")
        self.assert_fails(self.run_check(), "notch in the DEF",
                          "0 placement blockages reach the die's upper right corner, one is the notch")

    def test_row_in_the_notch(self):
        self.edit(DEF, r"(ROW ROW_2 CoreSite 2000 17120 N DO) 50", r"\1 70")
        self.assert_fails(self.run_check(), "notch in the DEF", "a row enters the notch at 2.000 17.120 35.120 17.120")

    def test_wire_in_the_notch(self):
        self.edit(DEF, r"\+ ROUTED Metal3 \( 20240 20000 \) \( 27600 \* \)", "+ ROUTED Metal3 ( 20240 20000 ) ( 28500 * )")
        self.assert_fails(self.run_check(), "layout clear of the notch",
                          "nets + ROUTED Metal3 ( 20240 20000 ) ( 28500 * )")

    def test_via_in_the_notch(self):
        self.edit(DEF, r"NEW Metal4 \( 20240 7600 \) \( \* 20000 \) Via3_XY",
                  "NEW Metal4 ( 20240 7600 ) ( * 20000 ) Via3_XY\n      NEW Metal3 ( 30000 20000 ) Via3_XY")
        self.assert_fails(self.run_check(), "layout clear of the notch", "nets NEW Metal3 ( 30000 20000 ) Via3_XY")

    def test_supply_stripe_in_the_notch(self):
        self.edit(DEF, r"SHAPE STRIPE \( 30000 3000 \) \( \* 14000 \)", "SHAPE STRIPE ( 30000 3000 ) ( * 21000 )")
        self.assert_fails(self.run_check(), "layout clear of the notch", "specialnets NEW TopMetal1 4000")

    def test_wire_that_cannot_be_read(self):
        self.edit(DEF, r"\+ ROUTED Metal3 \( 20240 20000 \)", "+ ROUTED Metal3 ( * 20000 )")
        self.assert_fails(self.run_check(), "layout clear of the notch", "a path that starts from the point before")

    def test_component_in_the_notch(self):
        self.edit(DEF, r"u_fill sg13g2_fill_1 \+ PLACED \( 24000 2000 \)", "u_fill sg13g2_fill_1 + PLACED ( 30000 17120 )")
        self.assert_fails(self.run_check(), "layout clear of the notch", "component at 30.000 17.120")

    # PARASITICS

    def test_corner_without_parasitics(self):
        self.assert_fails(self.run_check(spefs=("slow", "typ")), "parasitics per corner", "no SPEF for the fast corner")

    def test_parasitics_of_the_wrong_corner(self):
        self.edit("views_mini_slow.spef", r"\*C_UNIT 1\.12 PF", "*C_UNIT 0.88 PF")
        self.assert_fails(self.run_check(), "parasitics per corner", "slow must be above typ, typ above fast")

    def test_parasitics_of_another_design(self):
        self.edit("views_mini_typ.spef", r'\*DESIGN "views_mini"', '*DESIGN "other"')
        self.assert_fails(self.run_check(), "parasitics per corner", "*DESIGN other, not views_mini")

    # CONSTRAINTS

    def test_sdc_sources_a_script(self):
        self.edit(SDC, r"(current_design views_mini\n)", r"\1source /opt/signoff/sdc.tcl\n")
        result = self.run_check()
        self.assert_fails(result, "views_mini_func.sdc: plain SDC", "line 3: 'source' is no plain SDC command")
        self.assertIn("line 3: path under /opt: /opt/signoff/sdc.tcl", result.stdout)

    def test_sdc_with_the_mean_arrival(self):
        self.edit(SDC, r"(current_design views_mini\n)",
                  r"\1set_input_delay 1.0 [at_mean_arrival clk_core] [get_ports {d_in[1]}]\n")
        self.assert_fails(self.run_check(), "views_mini_func.sdc: plain SDC",
                          "line 3: 'at_mean_arrival' is no plain SDC query")

    def test_sdc_with_variables(self):
        self.edit(SDC, r"(set_load -pin_load 0\.0200 \[get_ports \{q_out\}\]\n)",
                  r"\1set_output_delay {*}$core -max 4.8 [get_ports {q_out}]\n")
        result = self.run_check()
        self.assert_fails(result, "views_mini_func.sdc: plain SDC", "line 20: argument expansion {*}")
        self.assertIn("line 20: variable $core", result.stdout)

    def test_sdc_with_tcl_commands(self):
        self.edit(SDC, r"(set_timing_derate -late 1\.0500\n)",
                  "\\1if {[info exists ::clock_tree_built]} {\n    set_propagated_clock [all_clocks]\n}\n")
        self.assert_fails(self.run_check(), "views_mini_func.sdc: plain SDC", "line 22: 'if' is no plain SDC command")

    def test_sdc_names_the_slow_library(self):
        self.edit(SDC, r"set_driving_cell -lib_cell", "set_driving_cell -library sg13g2_stdcell_slow_1p08V_125C -lib_cell")
        self.assert_fails(self.run_check(), "views_mini_func.sdc: plain SDC",
                          "line 18: set_driving_cell names the library sg13g2_stdcell_slow_1p08V_125C")

    def test_sdc_cut_short(self):
        text = (self.folder / SDC).read_text()
        (self.folder / SDC).write_text(text[:text.index("[get_cells {u_ram.req[1]")] + "[get_cells {u_ram.req[1]")
        self.assert_fails(self.run_check(), "views_mini_func.sdc: plain SDC", "unbalanced braces")

    # NETLIST

    def test_netlist_without_a_port(self):
        self.edit(CDL, r"(\.SUBCKT views_mini clk_core clk_reg d_in\[0\] d_in\[1\]) q_out", r"\1")
        self.assert_fails(self.run_check(), "views_mini.cdl: ports and kit netlists",
                          "q_out: in the abstract, not a port of the subcircuit")

    def test_netlist_without_supply_ports(self):
        self.edit(CDL, r"\n\+ VDD VSS\n", "\n")
        self.assert_fails(self.run_check(), "views_mini.cdl: ports and kit netlists",
                          "VDD: in the abstract, not a port of the subcircuit")

    def test_netlist_copies_a_kit_cell(self):
        kit = (self.folder / "kit" / "cells.cdl").read_text()
        copy = re.search(r"\.SUBCKT sg13g2_inv_1 .*?\.ENDS\n", kit, re.S).group(0)
        self.edit(CDL, r'(\.INCLUDE "kit/ram\.cdl"\n)', "\\1\n" + copy.replace("\\", "\\\\"))
        self.assert_fails(self.run_check(), "views_mini.cdl: ports and kit netlists",
                          "copies the kit's subcircuit sg13g2_inv_1")

    def test_netlist_includes_outside_the_kit(self):
        shutil.copy(self.folder / "kit" / "ram.cdl", self.folder / "ram.cdl")
        self.edit(CDL, r'\.INCLUDE "kit/ram\.cdl"', '.INCLUDE "ram.cdl"')
        self.assert_fails(self.run_check(), "views_mini.cdl: ports and kit netlists",
                          "included ram.cdl lies outside the kit")

    def test_netlist_includes_a_missing_file(self):
        self.edit(CDL, r'\.INCLUDE "kit/ram\.cdl"', '.INCLUDE "kit/sram.cdl"')
        result = self.run_check()
        self.assert_fails(result, "views_mini.cdl: ports and kit netlists", "included kit/sram.cdl does not exist")
        self.assertIn("Xu_ram: no subcircuit RM_mini in the included netlists", result.stdout)

    def test_netlist_with_a_device_of_its_own(self):
        self.edit(CDL, r"(XANTENNA_1 [^\n]*\n)", "\\1MD0 q_out clk_core VSS VSS sg13_lv_nmos w=1u l=0.13u\n")
        self.assert_fails(self.run_check(), "views_mini.cdl: ports and kit netlists",
                          "views_mini: an element that is no instance: MD0 q_out")

    def test_netlist_with_an_unread_statement(self):
        self.edit(CDL, r"(\*\.BUSDELIMITER \[\n)", "\\1.OPTION SCALE=1e-6\n")
        self.assert_fails(self.run_check(), "views_mini.cdl: ports and kit netlists",
                          "unread statement: .OPTION SCALE=1e-6")

    def test_netlist_instance_short_of_ports(self):
        self.edit(CDL, r"Xu_inv q_out clk_core VDD VSS", "Xu_inv q_out clk_core VDD")
        self.assert_fails(self.run_check(), "views_mini.cdl: ports and kit netlists",
                          "Xu_inv: 3 nodes for the 4 ports of sg13g2_inv_1")

    # TIMING MODELS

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
