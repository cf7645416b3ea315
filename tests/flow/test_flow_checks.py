import os
import re
import shutil
import subprocess
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = Path("tests/cases/flow_checks")
SCRATCH = Path("build/flow_checks")
THREADS = os.environ.get("FLOW_CHECKS_THREADS", "4")
NETLIST = Path("build/synth/ova_rx.v")
SDC = Path("constraints/ova_rx_func.sdc")
STAGES = ["1_floorplan", "2_pdn", "3_scan_replace", "4_global_place", "5_scan_stitch", "6_detail_place"]


def make(*words, fault=None):
    env = dict(os.environ)
    if fault:
        env["FLOW_FAULT"] = fault
    return subprocess.run(["make", "--no-print-directory", f"PNR_THREADS={THREADS}", *words],
                          cwd=ROOT, env=env, capture_output=True, text=True, timeout=900)


class FlowChecksTest(unittest.TestCase):
    """Each test puts one fault into an input or a checkpoint of the base
    revision and runs the stage after it, which must stop with its reason."""

    @classmethod
    def setUpClass(cls):
        # Good checkpoints of the first two stages, built once. Each fault
        # goes into a fresh copy of them in the same folder, so that the
        # stamps, which name their files, stay valid.
        shutil.rmtree(ROOT / SCRATCH, ignore_errors=True)
        cls.prefix = str(SCRATCH / "pnr_")
        cls.folder = ROOT / f"{cls.prefix}base"
        cls.pristine = ROOT / SCRATCH / "pristine"
        result = make(f"PNR_PREFIX={cls.prefix}", f"{cls.prefix}base/2_pdn.odb")
        if result.returncode != 0:
            raise RuntimeError("the good base checkpoints do not build:\n" + result.stdout + result.stderr)
        cls.pristine.mkdir(parents=True)
        for stage in STAGES[:2]:
            for suffix in (".sha", ".odb", ".def"):
                shutil.copy2(cls.folder / f"{stage}{suffix}", cls.pristine / f"{stage}{suffix}")

    def fresh(self):
        for stage in STAGES:
            for suffix in (".sha", ".odb", ".def", ".v"):
                (self.folder / f"{stage}{suffix}").unlink(missing_ok=True)
        # copy2 keeps the dates, by which each stamp stays older than its checkpoint
        for path in self.pristine.iterdir():
            shutil.copy2(path, self.folder / path.name)

    def put_fault(self, script, fault=None):
        self.fresh()
        result = make(f"PNR_PREFIX={self.prefix}", "pnr-script", f"PNR_SCRIPT={CASES / script}", fault=fault)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)

    def stage(self, stage, prefix=None, *words):
        prefix = prefix or self.prefix
        return make(f"PNR_PREFIX={prefix}", *words, f"{prefix}base/{stage}.odb")

    def assertStops(self, result, stage, *patterns):
        output = result.stdout + result.stderr
        self.assertNotEqual(result.returncode, 0, output)
        self.assertIn("FLOW CHECK FAILED", output)
        self.assertIn(f"pnr: {stage} of base failed", output)
        for pattern in patterns:
            self.assertRegex(output, pattern)

    # CONSTRAINTS

    def test_constraint_naming_nothing(self):
        folder = ROOT / SCRATCH / "unknown_port"
        folder.mkdir(parents=True, exist_ok=True)
        sdc = folder / SDC.name
        sdc.write_text((ROOT / SDC).read_text() + (ROOT / CASES / "unknown_port.sdc").read_text())
        result = self.stage("1_floorplan", str(SCRATCH / "unknown_port" / "pnr_"), f"PNR_SDC={sdc.relative_to(ROOT)}")
        self.assertStops(result, "1_floorplan", "warnings from the timer while reading",
                         re.escape("port 's_adc_tready' not found"))

    def test_register_without_clock(self):
        folder = ROOT / SCRATCH / "no_clock"
        folder.mkdir(parents=True, exist_ok=True)
        text = (ROOT / NETLIST).read_text()
        low = re.search(r"sg13g2_tielo\s+\S+\s*\(\s*\.L_LO\(([^)]+)\)", text)
        flop = re.search(r"sg13g2_dfrbp\w*\s+(\\\S+|\w+)\s*\([^;]*?\.CLK\(clk_core\)", text)
        self.assertTrue(low and flop, "no tie-low cell or no flip-flop on clk_core in the netlist")
        start, end = flop.span()
        tied = flop.group(0).replace(".CLK(clk_core)", f".CLK({low.group(1).strip()})")
        netlist = folder / NETLIST.name
        netlist.write_text(text[:start] + tied + text[end:])
        register = re.escape(flop.group(1).lstrip("\\").strip())
        result = self.stage("1_floorplan", str(SCRATCH / "no_clock" / "pnr_"),
                            f"PNR_NETLIST={netlist.relative_to(ROOT)}")
        self.assertStops(result, "1_floorplan", "timing faults left by the constraints",
                         f"unclocked register/latch pins?: {register}/CLK",
                         f"unconstrained endpoints?: {register}/D")

    # MACROS

    def test_illegal_macros(self):
        expected = {
            "off_grid": r"u_twiddle\.u_macro has a corner off the 0\.005 um grid",
            "notch": r"u_taper\.u_macro overlaps the notch",
            "overlap": r"u_rec[01]\.u_macro overlaps u_rec[01]\.u_macro",
            "outside_core": r"u_rec0\.u_macro reaches outside the core",
            "turned": r"u_rec3\.u_macro is turned R0, planned MX",
        }
        for fault, pattern in expected.items():
            with self.subTest(fault=fault):
                self.put_fault("move_macro.tcl", fault)
                result = self.stage("2_pdn")
                self.assertStops(result, "2_pdn", "faults in the macro placement", pattern)

    # SUPPLIES

    def test_supply_pin_off_its_net(self):
        self.put_fault("stray_supply.tcl")
        result = self.stage("3_scan_replace")
        self.assertStops(result, "3_scan_replace", "supply pins off VDD and VSS", "/VDD on VDD_stray, not VDD")

    def test_grid_in_pieces(self):
        self.put_fault("cut_grid.tcl")
        result = self.stage("3_scan_replace")
        self.assertStops(result, "3_scan_replace", "the VDD grid is not in one piece", r"PSM-0069")


if __name__ == "__main__":
    unittest.main(verbosity=2)
