import os
import shutil
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "check_reset_crossings.py"
LIBERTY = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lib" \
    / "sg13g2_stdcell_slow_1p08V_125C.lib"

HEAD = """module tiny (clk_core, clk_reg, rst_core_n, rst_reg_n, test_mode, scan_en, din, dout);
  input clk_core;
  input clk_reg;
  input rst_core_n;
  input rst_reg_n;
  input test_mode;
  input scan_en;
  input din;
  output [1:0] dout;
  wire high;
  wire copy;
  wire stage;
  wire gated;
  sg13g2_tiehi tie (.L_HI(high));
  sg13g2_dfrbpq_1 copy_reg (.CLK(clk_reg), .D(high), .RESET_B(rst_core_n), .Q(copy));
"""

# The copy is sampled by two flip-flops through a gate, as core_down was
BAD = HEAD + """  sg13g2_nand2_1 gate (.A(copy), .B(din), .Y(gated));
  sg13g2_dfrbpq_1 first (.CLK(clk_reg), .D(gated), .RESET_B(rst_reg_n), .Q(dout[0]));
  sg13g2_dfrbpq_1 second (.CLK(clk_reg), .D(gated), .RESET_B(rst_reg_n), .Q(dout[1]));
endmodule
"""

# One plain stage samples the copy, and the logic is behind that stage
GOOD = HEAD + """  sg13g2_dfrbpq_1 stage_reg (.CLK(clk_reg), .D(copy), .RESET_B(high), .Q(stage));
  sg13g2_nand2_1 gate (.A(stage), .B(din), .Y(gated));
  sg13g2_dfrbpq_1 first (.CLK(clk_reg), .D(gated), .RESET_B(rst_reg_n), .Q(dout[0]));
  sg13g2_dfrbpq_1 second (.CLK(clk_reg), .D(gated), .RESET_B(rst_reg_n), .Q(dout[1]));
endmodule
"""

# One stage samples the copy, but through a gate
LOGIC = HEAD + """  sg13g2_nand2_1 gate (.A(copy), .B(din), .Y(gated));
  sg13g2_dfrbpq_1 stage_reg (.CLK(clk_reg), .D(gated), .RESET_B(high), .Q(dout[0]));
endmodule
"""


class CheckResetCrossingsTest(unittest.TestCase):
    def setUp(self):
        self.assertTrue(LIBERTY.is_file(), f"cell Liberty {LIBERTY} is missing")
        self.assertIsNotNone(shutil.which(os.environ.get("YOSYS", "yosys")), "the netlist reader is not installed")
        self.folder = Path(tempfile.mkdtemp())
        self.addCleanup(shutil.rmtree, self.folder)

    def run_check(self, text, *options):
        netlist = self.folder / "tiny.v"
        netlist.write_text(text)
        result = subprocess.run([sys.executable, str(SCRIPT), str(netlist), "--liberty", str(LIBERTY), *options],
                                capture_output=True, text=True, timeout=60)
        lines = result.stdout.strip().splitlines()
        self.assertTrue(lines, result.stderr)
        return result.returncode, lines, result.stdout

    def assert_fails(self, text, message, *options):
        code, lines, output = self.run_check(text, *options)
        self.assertEqual(lines[-1], "RESET CROSSINGS FAIL", output)
        self.assertNotEqual(code, 0)
        self.assertIn(message, output)

    def test_copy_behind_a_gate_fails(self):
        self.assert_fails(BAD, "copy copy_reg domain clk_reg cleared by rst_core_n: "
                               "2 flip-flops behind it, VIOLATION\n    first (clk_reg)\n    second (clk_reg)\n")

    def test_copy_with_one_stage_passes(self):
        code, lines, output = self.run_check(GOOD)
        self.assertEqual((code, lines[-1]), (0, "RESET CROSSINGS PASS"), output)
        self.assertIn("flip-flops clk_core 0 clk_reg 4, clock gates 0, macros 0", output)
        self.assertIn("copy copy_reg domain clk_reg cleared by rst_core_n: 1 flip-flop behind it, ok\n"
                      "    stage_reg (clk_reg)\n", output)

    def test_one_stage_through_logic_fails(self):
        self.assert_fails(LOGIC, "1 flip-flop behind it, VIOLATION (sampled through logic)\n    stage_reg (clk_reg)\n")

    def test_test_mode_path_is_cut(self):
        text = BAD.replace("sg13g2_nand2_1 gate (.A(copy), .B(din), .Y(gated));",
                           "sg13g2_mux2_1 gate (.A0(din), .A1(copy), .S(test_mode), .X(gated));")
        code, lines, output = self.run_check(text)
        self.assertEqual((code, lines[-1]), (0, "RESET CROSSINGS PASS"), output)
        self.assertIn("0 flip-flops behind it, ok", output)
        self.assert_fails(text, "2 flip-flops behind it, VIOLATION", "--hold", "")

    def test_clock_gate_enable_samples(self):
        text = BAD.replace(".CLK(clk_reg), .D(gated), .RESET_B(rst_reg_n), .Q(dout[1])",
                           ".CLK(gated_clock), .D(din), .RESET_B(rst_reg_n), .Q(dout[1])")
        text = text.replace("  sg13g2_nand2_1 gate",
                            "  wire gated_clock;\n  wire buffered;\n"
                            "  sg13g2_buf_4 tree (.A(clk_reg), .X(buffered));\n"
                            "  sg13g2_slgcp_1 icg (.CLK(buffered), .GATE(copy), .SCE(scan_en), .GCLK(gated_clock));\n"
                            "  sg13g2_nand2_1 gate")
        self.assert_fails(text, "2 flip-flops behind it, VIOLATION\n    first (clk_reg)\n    icg (clk_reg)\n")

    def test_expected_copies(self):
        self.assert_fails(GOOD, "expected 2 foreign reset copies, found 1", "--expect-copies", "2")

    def test_unknown_cell(self):
        self.assert_fails(GOOD.replace("sg13g2_nand2_1 gate", "sg13g2_nand7_1 gate"), "error: netlist reader failed")

    def test_flip_flop_without_clock(self):
        self.assert_fails(GOOD.replace(".CLK(clk_reg), .D(gated), .RESET_B(rst_reg_n), .Q(dout[0])",
                                       ".CLK(din), .D(gated), .RESET_B(rst_reg_n), .Q(dout[0])"),
                          "first/CLK is clocked from port din, which is no clock")

    def test_clock_through_logic(self):
        self.assert_fails(GOOD.replace(".CLK(clk_reg), .D(gated), .RESET_B(rst_reg_n), .Q(dout[0])",
                                       ".CLK(gated), .D(din), .RESET_B(rst_reg_n), .Q(dout[0])"),
                          "first/CLK is clocked through sg13g2_nand2_1 gate")

    def test_no_flip_flops(self):
        text = HEAD.split("  sg13g2_dfrbpq_1")[0]
        text += "  sg13g2_nand2_1 gate (.A(din), .B(high), .Y(dout[0]));\nendmodule\n"
        self.assert_fails(text, "error: no flip-flops")

    def test_unreadable_netlist(self):
        self.assert_fails(GOOD.replace("endmodule", ""), "error: netlist reader failed")

    def test_missing_netlist(self):
        result = subprocess.run([sys.executable, str(SCRIPT), str(self.folder / "none.v"), "--liberty", str(LIBERTY)],
                                capture_output=True, text=True, timeout=60)
        self.assertNotEqual(result.returncode, 0)
        self.assertEqual(result.stdout.strip().splitlines()[-1], "RESET CROSSINGS FAIL")

    def test_missing_liberty(self):
        self.assert_fails(GOOD, "cannot read Liberty", "--liberty", str(self.folder / "none.lib"))


if __name__ == "__main__":
    unittest.main()
