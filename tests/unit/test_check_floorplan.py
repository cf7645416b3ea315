import re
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
REVISIONS = {"base": CASE / "outline.tcl", "revb": CASE / "revb.tcl"}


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


def gate_netlist(counts):
    """A flat netlist of (master, count) groups, every cell driving the next."""
    body, net = [], "d"
    for master, count in counts:
        for _ in range(count):
            out = f"n{len(body)}"
            if master.startswith("sg13g2_dfrbp"):
                body.append(f"  {master} r{len(body)}_reg (.CLK(clk_core), .RESET_B(rst_core_n), "
                            f".D({net}), .Q({out}), .Q_N());")
            else:
                body.append(f"  {master} g{len(body)} (.A({net}), .X({out}));")
            net = out
    wires = [f"  wire n{index};" for index in range(len(body))]
    return "\n".join([
        "module ova_rx (clk_core, rst_core_n, d, q);",
        "  input clk_core;", "  input rst_core_n;", "  input d;", "  output q;",
        *wires, *body, f"  assign q = {net};", "endmodule", ""])


def sized_netlist(plan, lef, utilization, flops=24):
    """Flip-flops and buffers that, with the flip-flops as their scan twins,
    fill the given share of the free core."""
    room = plan.number("core_area") - plan.number("macro_area")
    twin = lef[plan.pairs("scan_twins")["sg13g2_dfrbp_1"]]
    buffers = int(round((utilization * room - flops * twin.area) / lef["sg13g2_buf_16"].area))
    return gate_netlist([("sg13g2_dfrbp_1", flops), ("sg13g2_buf_16", buffers)])


class CheckFloorplanTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.plans = {name: data.Plan(str(path), extra=[str(CASE / "settings.tcl")])
                     for name, path in REVISIONS.items()}
        cls.plan = cls.plans["base"]
        cls.lef = data.read_lef(data.kit_lefs())
        cls.netlist = sized_netlist(cls.plan, cls.lef, 0.50)

    def run_check(self, text, netlist, revision="base"):
        """netlist None leaves the netlist file missing."""
        with tempfile.TemporaryDirectory() as folder:
            path = Path(folder) / "placed.def"
            path.write_text(text)
            netlist_path = Path(folder) / "ova_rx.v"
            if netlist is not None:
                netlist_path.write_text(netlist)
            return subprocess.run(
                [sys.executable, str(CHECK), str(path), "--netlist", str(netlist_path),
                 "--revision", str(REVISIONS[revision]), "--settings", str(CASE / "settings.tcl")],
                capture_output=True, text=True, timeout=120)

    def utilization(self, result):
        match = re.search(r"^(pass|FAIL)  utilization of the L-shaped core: (.*)$", result.stdout, re.M)
        self.assertIsNotNone(match, result.stdout + result.stderr)
        return match.group(1), match.group(2)

    def test_plan_kept(self):
        result = self.run_check(mini_def(self.plan, self.lef), self.netlist)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("FLOORPLAN CHECK PASSED", result.stdout)
        verdict, figure = self.utilization(result)
        self.assertEqual(verdict, "pass")
        self.assertRegex(figure, r"^50\.0\d % of the netlist after scan replacement "
                                 r"\(0\.\d{4} mm2 in 0\.3058 mm2\); placed 50\.\d\d %$")

    def test_second_revision_kept(self):
        plan = self.plans["revb"]
        result = self.run_check(mini_def(plan, self.lef), sized_netlist(plan, self.lef, 0.56), "revb")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("revision mini_revb", result.stdout)
        self.assertTrue(self.utilization(result)[1].startswith("56.0"), result.stdout)

    def test_cell_area_outside_band(self):
        cases = [("base", 0.45, "49-51"), ("base", 0.55, "49-51"),
                 ("revb", 0.50, "54-58"), ("revb", 0.61, "54-58")]
        for revision, share, band in cases:
            with self.subTest(revision=revision, share=share):
                plan = self.plans[revision]
                result = self.run_check(mini_def(plan, self.lef), sized_netlist(plan, self.lef, share), revision)
                self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
                self.assertEqual(self.utilization(result)[0], "FAIL", result.stdout)
                self.assertIn(f"{100 * share:.2f} % lies outside {band} %", result.stdout)
                self.assertIn("FLOORPLAN CHECK FAILED (1)", result.stdout)

    def test_flip_flops_counted_as_scan_twins(self):
        # half the free core in plain flip-flops, about two thirds once they are swapped
        room = self.plan.number("core_area") - self.plan.number("macro_area")
        count = int(round(0.50 * room / self.lef["sg13g2_dfrbp_1"].area))
        result = self.run_check(mini_def(self.plan, self.lef), gate_netlist([("sg13g2_dfrbp_1", count)]))
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertRegex(result.stdout, r"utilization 6\d\.\d\d % lies outside 49-51 %")

    def test_missing_netlist(self):
        result = self.run_check(mini_def(self.plan, self.lef), None)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertEqual(self.utilization(result)[0], "FAIL", result.stdout)
        self.assertIn("No such file or directory", result.stdout)
        self.assertIn("pass  keep-outs around macros and the notch", result.stdout)

    def test_netlist_without_cells(self):
        result = self.run_check(mini_def(self.plan, self.lef), "module ova_rx (d);\n  input d;\nendmodule\n")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertEqual(self.utilization(result)[0], "FAIL", result.stdout)
        self.assertIn("no cell instances found", result.stdout)

    def test_master_without_lef(self):
        netlist = self.netlist.replace("sg13g2_buf_16 g30 ", "sg13g2_buf_99 g30 ")
        self.assertNotEqual(netlist, self.netlist)
        result = self.run_check(mini_def(self.plan, self.lef), netlist)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertEqual(self.utilization(result)[0], "FAIL", result.stdout)
        self.assertIn("no LEF for sg13g2_buf_99", result.stdout)

    def test_bands_of_the_revisions(self):
        self.assertEqual(data.Plan("base").items("utilization_band"), ("0.49", "0.51"))
        self.assertEqual(data.Plan("revb").items("utilization_band"), ("0.54", "0.58"))

    def test_frames_of_the_revisions(self):
        pairs = [(data.Plan("base"), data.Plan("revb"), (0, 0, 2500320, 1606500)),
                 (self.plan, self.plans["revb"], (0, 0, 862080, 567000))]
        for base, revb, die in pairs:
            with self.subTest(revision=revb.revision):
                shift = dbu(revb.number("strip_height"))
                self.assertEqual(tuple(dbu(v) for v in revb.box("die_box")), die)
                self.assertEqual(dbu(base.number("die_height")) - shift, die[3])
                kept = {pin["port"]: [dbu(v) for v in pin["box"]] for pin in base.pins()}
                for pin in revb.pins():
                    x0, y0, x1, y1 = (dbu(v) for v in pin["box"])
                    if pin["edge"] != "south":
                        y0, y1 = y0 + shift, y1 + shift
                    self.assertEqual([x0, y0, x1, y1], kept[pin["port"]], pin["port"])

    def test_west_pin_in_removed_strip(self):
        text = mini_def(self.plan, self.lef)
        moved = re.sub(r"(- scan_en \+ NET .*?\+ FIXED \( \d+ )\d+( \) N ;)", r"\g<1>3780\2", text, flags=re.S)
        self.assertNotEqual(moved, text)
        result = self.run_check(moved, self.netlist)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("scan_en: stands in the strip that the second revision removes", result.stdout)
        self.assertIn("FAIL  pins on their edges", result.stdout)

    def test_rotated_macro(self):
        result = self.run_check(mini_def(self.plan, self.lef, rotate="u_rec3"), self.netlist)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("u_rec3.u_macro: orientation E, planned FS", result.stdout)
        self.assertIn("FAIL  macro places and orientations", result.stdout)

    def test_unreadable_def(self):
        result = self.run_check("VERSION 5.8 ;\n", self.netlist)
        self.assertEqual(result.returncode, 1)
        self.assertIn("FAIL  reading the inputs", result.stdout)


if __name__ == "__main__":
    unittest.main()
