#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
import layout_data as data  # noqa: E402
import areas  # noqa: E402

TOLERANCE = 0.0015             # um, below one database unit and a half
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
DEF_ORIENT = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, problems, figure=""):
        if problems:
            self.failures += 1
            print(f"FAIL  {name}{': ' + figure if figure else ''}")
            for line in problems[:20]:
                print(f"      {line}")
            if len(problems) > 20:
                print(f"      ... {len(problems) - 20} more")
        else:
            print(f"pass  {name}{': ' + figure if figure else ''}")


def near(a, b):
    return abs(a - b) <= TOLERANCE


def same_box(a, b):
    return all(near(x, y) for x, y in zip(a, b))


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def clip(box, outer):
    return (max(box[0], outer[0]), max(box[1], outer[1]), min(box[2], outer[2]), min(box[3], outer[3]))


def macro_instances(layout, lef):
    return {name: comp for name, comp in layout.components.items()
            if comp["master"] in lef and lef[comp["master"]].is_block}


def wrapper_macro(wrapper, macros):
    found = [name for name in macros if name.startswith(wrapper + ".") or name.startswith(wrapper + "/")]
    return found[0] if len(found) == 1 else None


# UTILIZATION

def netlist_area(path, plan, lef):
    cells = data.read_netlist_pins(path)
    if not cells:
        raise ValueError("no cell instances found")
    try:
        return sum(areas.cell_areas(cells, plan, lef).values())
    except SystemExit as error:         # cell_areas exits on a master without LEF
        raise ValueError(str(error).removeprefix("areas: ")) from None


def check_utilization(report, plan, layout, lef, netlist):
    name = "utilization of the L-shaped core"
    problems = []
    unplaced = [n for n, c in layout.components.items() if c["status"] not in ("PLACED", "FIXED", "FIRM")]
    if unplaced:
        problems.append(f"{len(unplaced)} components unplaced, such as {unplaced[0]}")
    unknown = sorted({c["master"] for c in layout.components.values() if c["master"] not in lef})
    if unknown:
        problems.append("no LEF for " + ", ".join(unknown) + " in the DEF")
    room = plan.number("core_area") - plan.number("macro_area")
    placed = sum(lef[c["master"]].area for c in layout.components.values()
                 if c["master"] in lef and lef[c["master"]].is_core)
    low, high = (float(v) for v in plan.items("utilization_band"))

    # The band holds for the synthesized cells, so the buffers and ties that
    # placement adds are shown but not judged.
    try:
        cells = netlist_area(netlist, plan, lef)
    except Exception as error:          # a netlist that cannot be read fails
        problems.append(f"netlist {netlist}: {getattr(error, 'strerror', None) or error}")
        report.result(name, problems, f"placed {100 * placed / room:.2f} %")
        return
    utilization = cells / room
    figure = (f"{100 * utilization:.2f} % of the netlist after scan replacement "
              f"({cells / 1e6:.4f} mm2 in {room / 1e6:.4f} mm2); placed {100 * placed / room:.2f} %")
    if not low <= utilization <= high:
        problems.append(f"utilization {100 * utilization:.2f} % lies outside {100 * low:.0f}-{100 * high:.0f} %")
    report.result(name, problems, figure)


# REGION DENSITY
# Placed standard-cell area over each unit region's free rows, by the cells'
# origins. A revision can bound a region's density (region_density_max,
# region and fraction pairs).

def check_region_density(report, plan, layout, lef):
    name = "placed density of the unit regions"
    problems = []
    keepouts = [tuple(float(v) for v in plan.tcl.splitlist(b)) for b in plan.items("keepout_boxes")]
    bounds = plan.pairs("region_density_max") if plan.tcl.eval("info exists region_density_max") == "1" else {}
    units = plan.items("regions")[0::2]
    regions = {r["name"]: r["boxes"] for r in plan.regions() if r["name"] in units}
    unknown = sorted(set(bounds) - set(regions))
    if unknown:
        problems.append("region_density_max names no region: " + ", ".join(unknown))
    figures = []
    for region, boxes in regions.items():
        room = sum(areas.free_area(b, keepouts) for b in boxes)
        taken = sum(lef[c["master"]].area for c in layout.components.values()
                    if c["x"] is not None and c["master"] in lef and lef[c["master"]].is_core
                    and any(b[0] <= c["x"] < b[2] and b[1] <= c["y"] < b[3] for b in boxes))
        if room <= 0:
            problems.append(f"region {region} has no free room")
            continue
        density = taken / room
        figures.append(f"{region} {100 * density:.1f} %")
        if region in bounds and density > float(bounds[region]):
            problems.append(f"region {region}: {100 * density:.1f} % placed, above {100 * float(bounds[region]):.0f} %")
    report.result(name, problems, ", ".join(figures))


# KEEP-OUTS

def check_keepouts(report, plan, layout, lef):
    problems = []
    die = layout.die
    halo = plan.number("macro_halo")
    macros = macro_instances(layout, lef)
    hard = [b["box"] for b in layout.blockages if b["kind"] == "placement" and not b["soft"]]
    keepouts = []
    for name in sorted(macros):
        box = layout.placed_box(name, lef)
        want = clip(grow(box, halo), die)
        keepouts.append(want)
        if not any(data.contains(b, want) for b in hard):
            problems.append(f"{name}: no placement blockage over the macro and its {halo:g} um halo")
        for x0, y, x1, site in layout.rows:
            row = (x0, y, x1, y + plan.number("row_height"))
            if data.overlap(row, clip(grow(box, halo - TOLERANCE), die)) > 0:
                problems.append(f"{name}: a row at y {y:.2f} reaches into its halo")
                break
    notch = plan.box("notch_box")
    keepouts.append(notch)
    if not any(data.contains(b, notch) for b in hard):
        problems.append("notch: no placement blockage")
    for part in ("lower", "upper"):
        want = tuple(float(v) for v in plan.tcl.splitlist(plan.tcl.eval(f"set notch_obstruction({part})")))
        for layer in plan.items(f"obstruction_layers_{part}"):
            if not any(b["kind"] == layer and data.contains(b["box"], want) for b in layout.blockages):
                problems.append(f"notch: no routing obstruction on {layer}")
    inside = [n for n, c in layout.components.items()
              if c["master"] in lef and lef[c["master"]].is_core and c["x"] is not None
              and any(data.overlap(layout.placed_box(n, lef), k) > 1e-6 for k in keepouts)]
    if inside:
        problems.append(f"{len(inside)} cells stand in keep-outs, such as {inside[0]}")
    report.result("keep-outs around macros and the notch", problems)


# PINS

def edge_of(box, die, notch):
    if near(box[0], die[0]):
        return "west"
    if near(box[1], die[1]):
        return "south"
    if near(box[2], notch[0]) and box[1] >= notch[1] - TOLERANCE and box[3] <= notch[3] + TOLERANCE:
        return "notch"
    if near(box[2], die[2]):
        return "east"
    if near(box[3], die[3]):
        return "north"
    return "inside"


def check_pins(report, plan, layout):
    problems = []
    die = layout.die
    notch = plan.box("notch_box")
    kept_y0 = plan.number("kept_y0")
    planned = {p["port"]: p for p in plan.pins()}
    for port, pin in sorted(layout.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        want = planned.get(port)
        if want is None:
            problems.append(f"{port}: not in the pin plan")
            continue
        if pin["box"] is None:
            problems.append(f"{port}: not placed")
            continue
        edge = edge_of(pin["box"], die, notch)
        if edge != want["edge"]:
            problems.append(f"{port}: on the {edge} edge, planned {want['edge']}")
        elif pin["layer"] != want["layer"] or not same_box(pin["box"], want["box"]):
            problems.append(f"{port}: {pin['layer']} {pin['box']} differs from the plan "
                            f"{want['layer']} {want['box']}")
        if edge == "west" and pin["box"][1] < kept_y0 - TOLERANCE:
            problems.append(f"{port}: stands in the strip that the second revision removes")
    missing = sorted(set(planned) - set(layout.pins))
    if missing:
        problems.append("ports of the plan missing from the DEF: " + ", ".join(missing[:5]))
    report.result("pins on their edges", problems, f"{len(planned)} planned")


# MACROS

def check_macros(report, plan, layout, lef):
    problems = []
    macros = macro_instances(layout, lef)
    planned = plan.macros()
    for macro in planned:
        name = wrapper_macro(macro["inst"], macros)
        if name is None:
            problems.append(f"{macro['inst']}: no single macro found")
            continue
        comp = macros[name]
        want = DEF_ORIENT.get(macro["orient"], macro["orient"])
        if comp["orient"] != want:
            problems.append(f"{name}: orientation {comp['orient']}, planned {want}")
        if not (near(comp["x"], macro["x"]) and near(comp["y"], macro["y"])):
            problems.append(f"{name}: at ({comp['x']}, {comp['y']}), planned ({macro['x']}, {macro['y']})")
        facing = data.facing(lef[comp["master"]], comp["orient"])
        if facing != macro["facing"]:
            problems.append(f"{name}: pins face {facing}, planned {macro['facing']}")
    if len(macros) != len(planned):
        problems.append(f"{len(macros)} macros in the DEF, {len(planned)} planned")
    report.result("macro places and orientations", problems, f"{len(planned)} macros")


# SCAN CHAINS

class Netlist:
    def __init__(self, layout, lef):
        self.layout = layout
        self.lef = lef
        self.nets = layout.nets()
        self.pins_of = defaultdict(dict)
        for net, conns in self.nets.items():
            for inst, pin in conns:
                self.pins_of[inst][pin] = net
        self._clock = {}

    def direction(self, inst, pin):
        if inst == "PIN":
            return "INPUT" if self.layout.pins[pin]["direction"] == "OUTPUT" else "OUTPUT"
        master = self.lef.get(self.layout.components[inst]["master"])
        return master.pins.get(pin, {}).get("direction", "") if master else ""

    def passthrough(self, inst):
        """A buffer, inverter or delay cell: one signal input, one output."""
        master = self.lef.get(self.layout.components[inst]["master"])
        if master is None:
            return None
        inputs = [p for p, v in master.pins.items() if v["use"] == "SIGNAL" and v["direction"] == "INPUT"]
        outputs = [p for p, v in master.pins.items() if v["use"] == "SIGNAL" and v["direction"] == "OUTPUT"]
        return (inputs[0], outputs[0]) if len(inputs) == 1 and len(outputs) == 1 else None

    def reach(self, net, wanted):
        """Pins of the kind wanted (a set of pin names, or PIN for ports) that a
        net reaches directly or through buffers and inverters."""
        found, stack, seen = [], [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.nets.get(current, []):
                if inst == "PIN" or pin in wanted:
                    found.append((inst, pin))
                    continue
                through = self.passthrough(inst)
                if through and pin == through[0] and through[1] in self.pins_of[inst]:
                    stack.append(self.pins_of[inst][through[1]])
        return found

    def driver(self, net):
        for inst, pin in self.nets.get(net, []):
            if self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def clock(self, net, depth=0):
        """Clock port behind a net, through buffers, inverters and clock gates."""
        if net in self._clock:
            return self._clock[net]
        found = None
        source = self.driver(net)
        if source and depth < 64:
            inst, pin = source
            if inst == "PIN":
                found = pin
            else:
                for input_pin in ("CLK", "A"):
                    upstream = self.pins_of[inst].get(input_pin)
                    if upstream:
                        found = self.clock(upstream, depth + 1)
                        break
        self._clock[net] = found
        return found


def check_scan(report, plan, layout, lef):
    problems = []
    net = Netlist(layout, lef)
    twins = plan.pairs("scan_twins")
    scan_masters = set(twins.values())
    chains_planned = plan.pairs("scan_chains")
    patterns = list(plan.items("sync_first_stage_patterns"))
    flops = {n for n, c in layout.components.items() if c["master"] in scan_masters}
    plain = [n for n, c in layout.components.items() if c["master"] in twins]
    if plain:
        problems.append(f"{len(plain)} flip-flops were not swapped, such as {plain[0]}")
    clock_of = {f: net.clock(net.pins_of[f].get("CLK", "")) for f in flops}

    def first_stage(flop):
        if any(fnmatch.fnmatchcase(flop, p) for p in patterns):
            return True
        source = net.driver(net.pins_of[flop].get("D", ""))
        return bool(source and source[0] in clock_of and clock_of[source[0]] != clock_of[flop])

    seen = set()
    lengths = {}
    for chain, clock in sorted(chains_planned.items()):
        start = net.pins_of["PIN"].get(f"scan_in[{chain}]")
        end_port = f"scan_out[{chain}]"
        if start is None:
            problems.append(f"chain {chain}: scan_in[{chain}] drives nothing")
            continue
        walk, current = [], start
        while True:
            reached = net.reach(current, {"SCD"})
            loads = [inst for inst, pin in reached if pin == "SCD" and inst in flops]
            if len(loads) > 1:
                problems.append(f"chain {chain}: net {current} feeds {len(loads)} scan inputs")
                break
            if not loads:
                if ("PIN", end_port) not in reached:
                    problems.append(f"chain {chain}: ends at net {current}, not at {end_port}")
                break
            flop = loads[0]
            if flop in seen:
                problems.append(f"chain {chain}: {flop} stands in two chains or a loop")
                break
            seen.add(flop)
            walk.append(flop)
            current = net.pins_of[flop].get("Q")
            if current is None:
                problems.append(f"chain {chain}: {flop} has no Q net")
                break
        lengths[chain] = len(walk)
        wrong = [f for f in walk if clock_of[f] != clock]
        if wrong:
            problems.append(f"chain {chain}: {len(wrong)} flip-flops not on {clock}, such as {wrong[0]} "
                            f"({clock_of[wrong[0]]})")
        for end in (walk[:1] + walk[-1:]) if walk else []:
            if first_stage(end):
                problems.append(f"chain {chain}: ends on the first synchronizer stage {end}")
    stray = flops - seen
    if stray:
        problems.append(f"{len(stray)} scan flip-flops on no chain, such as {sorted(stray)[0]}")
    by_clock = defaultdict(list)
    for chain, clock in chains_planned.items():
        by_clock[clock].append(lengths.get(chain, 0))
    balance = plan.number("scan_balance")
    for clock, counts in by_clock.items():
        if len(counts) > 1 and max(counts) > (1 + balance) * min(counts):
            problems.append(f"{clock} chains unbalanced: {counts}")
    figure = " ".join(f"{c}:{lengths.get(c, 0)}" for c in sorted(chains_planned))
    report.result("scan chains", problems, figure)


# ROUTING LAYERS

def check_layers(report, plan, layout):
    problems = []
    low, high = plan.text("signal_layer_min"), plan.text("signal_layer_max")
    if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
        problems.append(f"signal layers {low}-{high} reach beyond Metal1-Metal5")
    elif high != "Metal5":
        problems.append(f"signal layers end at {high}, not Metal5")
    if plan.text("supply_pin_layer") != "TopMetal1":
        problems.append(f"supply pins on {plan.text('supply_pin_layer')}, not TopMetal1")
    if "TopMetal2" in layout.special_layers:
        problems.append("the power grid uses TopMetal2")
    if not layout.special_layers:
        problems.append("the DEF has no power grid")
    high_pins = [p for p, pin in layout.pins.items() if pin["layer"] and pin["layer"] not in SIGNAL_LAYERS
                 and pin["use"] not in ("POWER", "GROUND")]
    if high_pins:
        problems.append(f"signal pins above Metal5, such as {high_pins[0]}")
    routed = {layer for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", layout.net_text)}
    if routed - set(SIGNAL_LAYERS):
        problems.append("signal wires on " + ", ".join(sorted(routed - set(SIGNAL_LAYERS))))
    report.result("routing layers", problems, f"signals {low}-{high}")


def main():
    parser = argparse.ArgumentParser(
        description="Checks a placed DEF of ova_rx, and its synthesized netlist, against the floorplan "
                    "settings of its revision. Exit status 0 only if every check passes; an input that "
                    "cannot be read, or a check that cannot run, fails.")
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--netlist", required=True,
                        help="synthesized gate netlist, whose cells set the utilization")
    parser.add_argument("--revision", default="base", help="flow/<revision>.tcl, or a path to a revision file")
    parser.add_argument("--settings", action="append", default=[],
                        help="further Tcl settings, read after the flow's own")
    args = parser.parse_args()

    try:
        plan = data.Plan(args.revision, extra=args.settings)
        lef = data.read_lef(data.kit_lefs())
        layout = data.Def(args.def_file)
    except Exception as error:          # every reading fault fails the check
        print(f"FAIL  reading the inputs: {error}")
        return 1

    print(f"floorplan check of {args.def_file}, revision {plan.revision}")
    report = Report()
    checks = [lambda: check_utilization(report, plan, layout, lef, args.netlist),
              lambda: check_region_density(report, plan, layout, lef),
              lambda: check_keepouts(report, plan, layout, lef),
              lambda: check_pins(report, plan, layout),
              lambda: check_macros(report, plan, layout, lef),
              lambda: check_scan(report, plan, layout, lef),
              lambda: check_layers(report, plan, layout)]
    for check in checks:
        try:
            check()
        except Exception as error:      # a check that cannot run fails
            report.result("a check could not run", [repr(error)])
    print("FLOORPLAN CHECK " + ("PASSED" if report.failures == 0 else f"FAILED ({report.failures})"))
    return 0 if report.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
