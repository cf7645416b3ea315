#!/usr/bin/env python3

import argparse
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
import layout_data as data  # noqa: E402


# The reader gives micrometres as the database units over UNITS, and
# rounding them back recovers those integers exactly.
def to_units(values, units):
    return tuple(round(v * units) for v in values)


def offset_units(text, units):
    try:
        value = Decimal(text) * units
    except InvalidOperation:
        raise ValueError(f"offset {text!r} is not a number") from None
    if value != value.to_integral_value():
        raise ValueError(f"offset {text} um is not a whole number of database units (1/{units} um)")
    return int(value)


def edge(box, die):
    if box[1] == die[1]:
        return "south"
    if box[0] == die[0]:
        return "west"
    if box[3] == die[3]:
        return "north"
    if box[2] == die[2]:
        return "east"
    return "notch"


def shifted(box, dx, dy):
    return (box[0] + dx, box[1] + dy, box[2] + dx, box[3] + dy)


def in_um(box, units):
    return "(" + " ".join(f"{v / units:.3f}" for v in box) + ")"


def signal_pins(layout):
    return {name: pin for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND")}


def compare_same(base, other):
    """Every signal pin and the die of the second layout equal the first's."""
    units = base.units
    problems = []
    die_a, die_b = to_units(base.die, units), to_units(other.die, units)
    if die_a != die_b:
        problems.append(f"the die {in_um(die_b, units)} is not {in_um(die_a, units)}")
    pins_a, pins_b = signal_pins(base), signal_pins(other)
    for name in sorted(set(pins_a) ^ set(pins_b)):
        problems.append(f"{name}: present in one layout only")
    common = sorted(set(pins_a) & set(pins_b))
    for name in common:
        a, b = pins_a[name], pins_b[name]
        if a["box"] is None or b["box"] is None:
            problems.append(f"{name}: not placed")
            continue
        if a["layer"] != b["layer"] or to_units(a["box"], units) != to_units(b["box"], units):
            problems.append(f"{name}: {b['layer']} {in_um(to_units(b['box'], units), units)} is not "
                            f"{a['layer']} {in_um(to_units(a['box'], units), units)}")
    if not common:
        problems.append("no signal pins to compare")
    return problems, len(common)


def compare(base, other, offset):
    units = base.units
    dx, dy = offset
    problems = []

    # FRAMES
    die_a = to_units(base.die, units)
    die_b = to_units(other.die, units)
    moved = shifted(die_b, dx, dy)
    if (moved[0], moved[2], moved[3]) != (die_a[0], die_a[2], die_a[3]) or moved[1] < die_a[1]:
        problems.append(f"the second die {in_um(die_b, units)}, moved by the offset, is not the north part "
                        f"of the first {in_um(die_a, units)}")

    # PINS
    pins_a, pins_b = signal_pins(base), signal_pins(other)
    for name in sorted(set(pins_a) ^ set(pins_b)):
        problems.append(f"{name}: present in one revision only")
    unplaced = [n for n in set(pins_a) | set(pins_b)
                if (n in pins_a and pins_a[n]["box"] is None) or (n in pins_b and pins_b[n]["box"] is None)]
    for name in sorted(unplaced):
        problems.append(f"{name}: not placed")
    common = sorted(n for n in set(pins_a) & set(pins_b) if n not in unplaced)

    south = []
    box_a, box_b = {}, {}
    for name in common:
        a, b = pins_a[name], pins_b[name]
        box_a[name], box_b[name] = to_units(a["box"], units), to_units(b["box"], units)
        side_a, side_b = edge(box_a[name], die_a), edge(box_b[name], die_b)
        if side_a != side_b:
            problems.append(f"{name}: {side_a} edge in the first, {side_b} in the second")
            continue
        if a["layer"] != b["layer"]:
            problems.append(f"{name}: {a['layer']} in the first, {b['layer']} in the second")
        if side_a == "south":
            south.append(name)
            x0, y0, x1, y1 = shifted(box_b[name], dx, 0)
            if (x0, x1) != (box_a[name][0], box_a[name][2]):
                problems.append(f"{name}: south pin moved from x {box_a[name][0] / units:.3f} "
                                f"to {x0 / units:.3f}")
            if y1 - y0 != box_a[name][3] - box_a[name][1]:
                problems.append(f"{name}: south pin shape changed")
        elif shifted(box_b[name], dx, dy) != box_a[name]:
            problems.append(f"{name}: {in_um(box_b[name], units)} moved by the offset is "
                            f"{in_um(shifted(box_b[name], dx, dy), units)}, not {in_um(box_a[name], units)}")

    if not common:
        problems.append("no placed signal pins to compare")
    order_a = sorted(south, key=lambda n: box_a[n][0])
    order_b = sorted(south, key=lambda n: box_b[n][0])
    if order_a != order_b:
        first = next(i for i, (p, q) in enumerate(zip(order_a, order_b)) if p != q)
        problems.append(f"south pins change order at position {first}: {order_a[first]} / {order_b[first]}")
    return problems, len(common), len(south)


def main():
    parser = argparse.ArgumentParser(
        description="Compares the pins of two outline revisions of ova_rx from their DEFs. Every west, "
                    "north and notch-edge pin of the second, moved by the offset, must equal the first's "
                    "in layer and box, in database units. South pins keep their x extent, layer, shape "
                    "and order on each die's south edge. Any other difference fails.")
    parser.add_argument("base_def")
    parser.add_argument("other_def")
    parser.add_argument("--offset", nargs=2, metavar=("DX", "DY"),
                        help="um that take the second revision's coordinates into the first's")
    parser.add_argument("--same", action="store_true",
                        help="a change of one revision: die and every pin must be identical")
    args = parser.parse_args()
    if args.same == (args.offset is not None):
        parser.error("give either --offset or --same")
    try:
        base, other = data.Def(args.base_def), data.Def(args.other_def)
        if base.units != other.units:
            raise ValueError(f"database units differ: {base.units} and {other.units} per um")
        offset = tuple(offset_units(v, base.units) for v in args.offset) if args.offset else (0, 0)
    except Exception as error:          # a DEF that cannot be read, or a bad offset, fails
        print(f"FAIL  reading the inputs: {error}")
        return 1
    if args.same:
        problems, count = compare_same(base, other)
        for line in problems:
            print(f"      {line}")
        verdict = "PASSED" if not problems else f"FAILED ({len(problems)} differences)"
        print(f"PIN COMPARISON {verdict}: {count} pins, die and pins identical")
        return 0 if not problems else 1
    problems, count, south = compare(base, other, offset)
    for line in problems:
        print(f"      {line}")
    verdict = "PASSED" if not problems else f"FAILED ({len(problems)} differences)"
    print(f"PIN COMPARISON {verdict}: {count} pins, {south} of them on the south edge, "
          f"offset ({offset[0] / base.units:.3f}, {offset[1] / base.units:.3f}) um")
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
