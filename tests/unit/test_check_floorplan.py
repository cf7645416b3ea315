import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASE = ROOT / "tests" / "cases" / "floorplan_mini"
CHECK = ROOT / "scripts" / "check_floorplan.py"
sys.path.insert(0, str(ROOT / "flow"))
import layout_data as data  # noqa: E402

UNITS = 1000
OUTPUTS = {"m_res_tvalid"} | {f"scan_out[{i}]" for i in range(8)}


def dbu(value):
    return int(round(value * UNITS))


def box_text(box):
    return f"( {dbu(box[0])} {dbu(box[1])} ) ( {dbu(box[2])} {dbu(box[3])} )"


def mini_def(plan, lef, rotate=None):
    """A placed DEF that follows the plan: macros, pins, keep-outs, grid, chains."""
    halo = plan.number("macro_halo")
    die = plan.box("die_box")
    components, nets, blockages = [], [], []

    for macro in plan.macros():
        orient = {"R0": "N", "MX": "FS"}[macro["orient"]]
        if macro["inst"] == rotate:
            orient = "E"
        name = f"{macro['inst']}.u_macro"
        components.append(f"- {name} {macro['master']} + FIXED ( {dbu(macro['x'])} {dbu(macro['y'])} ) {orient} ;")
        box = (macro["x"] - halo, macro["y"] - halo, macro["x"] + macro["w"] + halo, macro["y"] + macro["h"] + halo)
        box = (max(box[0], die[0]), max(box[1], die[1]), min(box[2], die[2]), min(box[3], die[3]))
        blockages.append(f"- PLACEMENT RECT {box_text(box)} ;")
    blockages.append(f"- PLACEMENT RECT {box_text(plan.box('notch_box'))} ;")
    for part in ("lower", "upper"):
        box = tuple(float(v) for v in plan.tcl.splitlist(plan.tcl.eval(f"set notch_obstruction({part})")))
        for layer in plan.items(f"obstruction_layers_{part}"):
            blockages.append(f"- LAYER {layer} RECT {box_text(box)} ;")

    # eight chains of three flip-flops, the last on clk_reg, stood in the free band
    x, y = plan.number("band_x0") + 5, plan.number("jones_floor") + 5
    flops = 0
    for chain, clock in plan.pairs("scan_chains").items():
        previous = f"scan_in[{chain}]"
        conns = {previous: [f"( PIN {previous} )"]}
        for index in range(3):
            flop = f"u_chain{chain}.r{index}_reg"
            components.append(f"- {flop} sg13g2_sdfrbp_1 + PLACED ( {dbu(x)} {dbu(y)} ) N ;")
            conns[previous].append(f"( {flop} SCD )")
            previous = f"{flop}_q"
            conns[previous] = [f"( {flop} Q )"]
            nets.append(f"- {clock}_{chain}_{index} ( PIN {clock} ) ( {flop} CLK ) ;")
            flops += 1
        conns[previous].append(f"( PIN scan_out[{chain}] )")
        nets += [f"- {net} {' '.join(c)} ;" for net, c in conns.items()]

    # filler logic up to half the free core
    target = 0.5 * (plan.number("core_area") - plan.number("macro_area"))
    filler = lef["sg13g2_buf_16"]
    count = int(round((target - flops * lef["sg13g2_sdfrbp_1"].area) / filler.area))
    for index in range(count):
        components.append(f"- u_logic.b{index} sg13g2_buf_16 + PLACED ( {dbu(x)} {dbu(y)} ) N ;")

    pins = []
    for pin in plan.pins():
        box = pin["box"]
        cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        half = ((box[2] - box[0]) / 2, (box[3] - box[1]) / 2)
        direction = "OUTPUT" if pin["port"] in OUTPUTS else "INPUT"
        pins.append(f"- {pin['port']} + NET {pin['port']} + DIRECTION {direction} + USE SIGNAL\n"
                    f"  + PORT + LAYER {pin['layer']} ( {-dbu(half[0])} {-dbu(half[1])} ) "
                    f"( {dbu(half[0])} {dbu(half[1])} ) + FIXED ( {dbu(cx)} {dbu(cy)} ) N ;")

    core = plan.box("core_box")
    grid = (f"- VDD ( * VDD ) + USE POWER\n  + ROUTED Metal1 440 + SHAPE FOLLOWPIN "
            f"( {dbu(core[0])} {dbu(core[1])} ) ( {dbu(core[2])} * )\n"
            f"  NEW TopMetal1 4000 + SHAPE STRIPE ( {dbu(core[0] + 30)} {dbu(core[1])} ) ( * {dbu(core[3])} ) ;")
    return "\n".join([
        "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN ova_rx ;",
        f"UNITS DISTANCE MICRONS {UNITS} ;",
        f"DIEAREA ( {dbu(die[0])} {dbu(die[1])} ) ( {dbu(die[2])} {dbu(die[3])} ) ;",
        f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
        f"PINS {len(pins)} ;", *pins, "END PINS",
        f"BLOCKAGES {len(blockages)} ;", *blockages, "END BLOCKAGES",
        "SPECIALNETS 1 ;", grid, "END SPECIALNETS",
        f"NETS {len(nets)} ;", *nets, "END NETS",
        "END DESIGN", ""])


class CheckFloorplanTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.plan = data.Plan(str(CASE / "outline.tcl"), extra=[str(CASE / "settings.tcl")])
        cls.lef = data.read_lef(data.kit_lefs())

    def run_check(self, text):
        with tempfile.TemporaryDirectory() as folder:
            path = Path(folder) / "placed.def"
            path.write_text(text)
            return subprocess.run(
                [sys.executable, str(CHECK), str(path), "--revision", str(CASE / "outline.tcl"),
                 "--settings", str(CASE / "settings.tcl")],
                capture_output=True, text=True, timeout=120)

    def test_plan_kept(self):
        result = self.run_check(mini_def(self.plan, self.lef))
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("FLOORPLAN CHECK PASSED", result.stdout)

    def test_rotated_macro(self):
        result = self.run_check(mini_def(self.plan, self.lef, rotate="u_rec3"))
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("u_rec3.u_macro: orientation E, planned FS", result.stdout)
        self.assertIn("FAIL  macro places and orientations", result.stdout)

    def test_unreadable_def(self):
        result = self.run_check("VERSION 5.8 ;\n")
        self.assertEqual(result.returncode, 1)
        self.assertIn("FAIL  reading the inputs", result.stdout)


if __name__ == "__main__":
    unittest.main()
