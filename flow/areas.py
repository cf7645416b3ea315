#!/usr/bin/env python3

import argparse
import math
import sys
from collections import defaultdict

import layout_data as data


def cell_areas(cells, plan, lef):
    """Standard-cell area per instance, with every flip-flop as its scan twin."""
    twins = plan.pairs("scan_twins")
    areas = {}
    unknown = set()
    for name, (master, pins) in cells.items():
        macro = lef.get(twins.get(master, master))
        if macro is None:
            unknown.add(master)
        elif macro.is_core:
            areas[name] = macro.area
    if unknown:
        sys.exit("areas: no LEF for " + ", ".join(sorted(unknown)))
    return areas


def sequential(plan):
    twins = plan.pairs("scan_twins")
    return set(twins) | set(twins.values()) | set(plan.items("clock_gate_cells"))


def union_area(boxes, clip):
    """Area of the union of boxes within clip."""
    boxes = [(max(b[0], clip[0]), max(b[1], clip[1]), min(b[2], clip[2]), min(b[3], clip[3])) for b in boxes]
    boxes = [b for b in boxes if b[2] > b[0] and b[3] > b[1]]
    xs = sorted({v for b in boxes for v in (b[0], b[2])})
    total = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= x0 and b[2] >= x1)
        covered, top = 0.0, -math.inf
        for y0, y1 in spans:
            if y1 > top:
                covered += y1 - max(y0, top)
                top = y1
        total += covered * (x1 - x0)
    return total


def free_area(box, keepouts):
    return (box[2] - box[0]) * (box[3] - box[1]) - union_area(keepouts, box)


def size(args):
    plan = data.Plan("base")
    lef = data.read_lef(data.kit_lefs())
    cells = sum(cell_areas(data.read_netlist_pins(args.netlist), plan, lef).values())
    print(f"standard cells after scan replacement  {cells / 1e6:.4f} mm2")
    if args.placed:
        # the layout adds ties and design-rule buffers, which the outline must hold too
        layout = data.Def(args.placed)
        placed = sum(lef[c["master"]].area for c in layout.components.values()
                     if c["master"] in lef and lef[c["master"]].is_core)
        print(f"placed standard cells                   {placed / 1e6:.4f} mm2 ({100 * (placed / cells - 1):+.1f} %)")
        cells = placed
    macros = plan.number("macro_area")
    target = plan.number("utilization_target")
    mx, my = plan.number("core_margin_x"), plan.number("core_margin_y")
    row, site = plan.number("row_height"), plan.number("site_width")
    big_h = float(plan.tcl.splitlist(plan.tcl.eval("set sram_size($sram_large)"))[1])
    gap = plan.number("back_to_back_gap")

    best = None
    for rows in range(200, 800):
        height = 2 * my + rows * row
        width = 2 * mx + round((1.5 * height - 2 * mx) / site) * site
        notch_w = round(width / 3 / site) * site
        notch_h = my + round((height / 3 - my) / row) * row
        core = (width - 2 * mx) * (height - 2 * my) - notch_w * notch_h
        util = cells / (core - macros)
        if best is None or abs(util - target) < abs(best[0] - target):
            best = (util, width, height, notch_w, notch_h, core)
    util, width, height, notch_w, notch_h, core = best
    between = height - 2 * my - 4 * big_h - gap
    record = between * plan.number("record_share")
    print(f"macros                                  {macros / 1e6:.4f} mm2")
    print(f"L-shaped core                           {core / 1e6:.4f} mm2")
    print(f"utilization                             {100 * util:.2f} %")
    print(f"record and south channels               {record:.2f} um, {between - record:.2f} um")
    print(f"set die_width      {width:.2f}")
    print(f"set die_height     {height:.2f}")
    print(f"set notch_width    {notch_w:.2f}")
    print(f"set notch_height   {notch_h:.2f}")


def regions(args):
    lef = data.read_lef(data.kit_lefs())
    plans = {rev: data.Plan(rev) for rev in args.revisions}
    base = plans[args.revisions[0]]
    cells = data.read_netlist_pins(args.netlist)
    areas = cell_areas(cells, base, lef)
    region_rows = base.regions()
    owner = data.assign_regions(cells, region_rows, lef, sequential(base))
    by_region = defaultdict(float)
    for name, area in areas.items():
        by_region[owner[name]] += area

    table = []
    for region in region_rows:
        row = [region["name"], f"{by_region[region['name']] / 1e6:.3f}"]
        for rev, plan in plans.items():
            keepouts = [tuple(float(v) for v in plan.tcl.splitlist(b)) for b in plan.items("keepout_boxes")]
            boxes = next(r["boxes"] for r in plan.regions() if r["name"] == region["name"])
            room = sum(free_area(b, keepouts) for b in boxes)
            row += [f"{room / 1e6:.3f}", f"{100 * by_region[region['name']] / room:.0f}"]
        table.append(row)
    row = ["outside regions", f"{by_region[None] / 1e6:.3f}"]
    for rev, plan in plans.items():
        keepouts = [tuple(float(v) for v in plan.tcl.splitlist(b)) for b in plan.items("keepout_boxes")]
        taken = sum(free_area(b, keepouts) for r in plan.regions() for b in r["boxes"])
        room = plan.number("core_area") - plan.number("macro_area") - taken
        row += [f"{room / 1e6:.3f}", f"{100 * by_region[None] / room:.0f}"]
    table.append(row)
    row = ["whole core", f"{sum(areas.values()) / 1e6:.3f}"]
    for rev, plan in plans.items():
        room = plan.number("core_area") - plan.number("macro_area")
        row += [f"{room / 1e6:.3f}", f"{100 * sum(areas.values()) / room:.1f}"]
    table.append(row)

    head = ["region", "cells (mm2)", "base area (mm2)", "base util. (%)",
            "revb area (mm2)", "revb util. (%)"]
    widths = [max(len(r[i]) for r in table + [head]) for i in range(len(head))]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(head, widths)).rstrip())
    print(rule)
    for r in table:
        print("  ".join(v.ljust(w) for v, w in zip(r, widths)).rstrip())
    print(rule)


def assign(args):
    plan = data.Plan(args.revision)
    lef = data.read_lef(data.kit_lefs())
    cells = data.read_netlist_pins(args.netlist)
    owner = data.assign_regions(cells, plan.regions(), lef, sequential(plan))
    with open(args.output, "w") as out:
        for name in sorted(owner):
            if owner[name]:
                out.write(f"{name} {owner[name]}\n")


def main():
    parser = argparse.ArgumentParser(
        description="size: the outline for the target utilization; regions: the region table of both "
                    "revisions in reStructuredText; assign: the region of each cell, one "
                    "'instance region' a line.")
    parser.add_argument("command", choices=("size", "regions", "assign"))
    parser.add_argument("netlist")
    parser.add_argument("output", nargs="?", help="region of each cell, for assign")
    parser.add_argument("--placed", help="placed DEF whose cell area sizes the outline, for size")
    parser.add_argument("--revision", default="base", help="revision whose regions assign reads")
    parser.add_argument("--revisions", nargs=2, default=("base", "revb"), metavar=("BASE", "REVB"),
                        help="the two revisions that regions compares")
    args = parser.parse_args()
    if args.command == "assign" and not args.output:
        parser.error("assign needs an output file")
    {"size": size, "regions": regions, "assign": assign}[args.command](args)


if __name__ == "__main__":
    main()
