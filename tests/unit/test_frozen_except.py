import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "frozen_except.py"

REMOVED = "_042867_ sg13g2_inv_1\n_043011_ sg13g2_nand2_1\n"
LEAVES = """register                                     leaf                         loads  reach um
u_adc_input.clipped$_DFF_PN0_                clknet_leaf_153_clk_core      7->8       37.1
u_cfg_bridge.count_clipped[1]$_DFFE_PN0P_    eco1_clknet_leaf_0            0->1       84.9
new leaf buffer eco1_clkbuf_leaf_0 (sg13g2_buf_2) on clknet_6_46__f_clk_core, beside clkbuf_leaf_299_clk_core, 126.3 um from its flops' centre
"""


class FrozenExceptTest(unittest.TestCase):
    def run_script(self, removed=REMOVED, leaves=LEAVES, committed=None):
        with tempfile.TemporaryDirectory() as folder:
            folder = Path(folder)
            (folder / "removed.txt").write_text(removed)
            (folder / "leaves.txt").write_text(leaves)
            args = [sys.executable, str(SCRIPT), "--level", "ova_rx_eco1",
                    "--removed", str(folder / "removed.txt"), "--leaves", str(folder / "leaves.txt")]
            out = folder / "frozen.toml"
            first = subprocess.run(args + ["--out", str(out)], capture_output=True, text=True)
            if committed is not None:
                out.write_text(committed(out.read_text()) if first.returncode == 0 else "")
            check = subprocess.run(args + ["--check", str(out)], capture_output=True, text=True)
            return first, check, out.read_text() if out.exists() else ""

    def test_writes_and_matches(self):
        first, check, text = self.run_script()
        self.assertEqual(first.returncode, 0, first.stdout)
        self.assertEqual(check.returncode, 0, check.stdout)
        for name in ("eco1_clkbuf_leaf_0", "u_cfg_bridge.count_clipped[1]$_DFFE_PN0P_", "_042867_"):
            self.assertIn(f'"{name}",', text)
        self.assertNotIn("clknet_leaf_153_clk_core", text)

    def test_stale_file_fails(self):
        first, check, _ = self.run_script(committed=lambda text: text.replace('"_043011_",\n', ""))
        self.assertEqual(check.returncode, 1)
        self.assertIn("does not match", check.stdout)

    def test_unparsed_line_fails(self):
        first, _, _ = self.run_script(removed=REMOVED + "garbage\n")
        self.assertEqual(first.returncode, 1)
        self.assertIn("not a removed cell", first.stdout)

    def test_missing_header_fails(self):
        first, _, _ = self.run_script(leaves=LEAVES.split("\n", 1)[1])
        self.assertEqual(first.returncode, 1)

    def test_two_leaf_buffers_fail(self):
        extra = LEAVES.splitlines()[-1].replace("leaf_0", "leaf_1") + "\n"
        first, _, _ = self.run_script(leaves=LEAVES + extra)
        self.assertEqual(first.returncode, 1)
        self.assertIn("allows one", first.stdout)

    def test_no_removed_cells_fail(self):
        first, _, _ = self.run_script(removed="")
        self.assertEqual(first.returncode, 1)


if __name__ == "__main__":
    unittest.main()
