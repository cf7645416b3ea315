#!/usr/bin/env python3

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
import layout_data as data  # noqa: E402

TOLERANCE = 0.0015


def edge(box, die):
    if abs(box[1] - die[1]) <= TOLERANCE:
        return "south"
    if abs(box[0] - die[0]) <= TOLERANCE:
        return "west"
    if abs(box[3] - die[3]) <= TOLERANCE:
        return "north"
    if abs(box[2] - die[2]) <= TOLERANCE:
        return "east"
    return "notch"


def signal_pins(layout):
    return {name: pin for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND")}


def compare(base, other):
    problems = []
    pins_a, pins_b = signal_pins(base), signal_pins(other)
    for name in sorted(set(pins_a) ^ set(pins_b)):
        problems.append(f"{name}: present in one revision only")
    unplaced = [n for n in set(pins_a) | set(pins_b)
                if (n in pins_a and pins_a[n]["box"] is None) or (n in pins_b and pins_b[n]["box"] is None)]
    for name in sorted(unplaced):
        problems.append(f"{name}: not placed")
    common = sorted(n for n in set(pins_a) & set(pins_b) if n not in unplaced)

    south = []
    for name in common:
        a, b = pins_a[name], pins_b[name]
        side_a, side_b = edge(a["box"], base.die), edge(b["box"], other.die)
        if side_a != side_b:
            problems.append(f"{name}: {side_a} edge in the first, {side_b} in the second")
        elif side_a == "south":
            south.append(name)
            if a["layer"] != b["layer"] or any(abs(a["box"][i] - b["box"][i]) > TOLERANCE for i in (0, 2)):
                problems.append(f"{name}: south pin moved from x {a['box'][0]:.3f} to {b['box'][0]:.3f}")
            height_a, height_b = a["box"][3] - a["box"][1], b["box"][3] - b["box"][1]
            if abs(height_a - height_b) > TOLERANCE:
                problems.append(f"{name}: south pin shape changed")
        elif a["layer"] != b["layer"] or any(abs(p - q) > TOLERANCE for p, q in zip(a["box"], b["box"])):
            problems.append(f"{name}: {a['layer']} {a['box']} became {b['layer']} {b['box']}")

    if not common:
        problems.append("no placed signal pins to compare")
    order_a = sorted(south, key=lambda n: pins_a[n]["box"][0])
    order_b = sorted(south, key=lambda n: pins_b[n]["box"][0])
    if order_a != order_b:
        first = next(i for i, (p, q) in enumerate(zip(order_a, order_b)) if p != q)
        problems.append(f"south pins change order at position {first}: {order_a[first]} / {order_b[first]}")
    return problems, len(common), len(south)


def main():
    parser = argparse.ArgumentParser(
        description="Compares the pins of two outline revisions of ova_rx from their DEFs. West, "
                    "north and notch-edge pins keep exactly their place, layer and shape; south pins "
                    "keep their order and x extent. Any other difference fails.")
    parser.add_argument("base_def")
    parser.add_argument("other_def")
    args = parser.parse_args()
    try:
        base, other = data.Def(args.base_def), data.Def(args.other_def)
    except Exception as error:          # a DEF that cannot be read fails
        print(f"FAIL  reading the DEFs: {error}")
        return 1
    problems, count, south = compare(base, other)
    for line in problems:
        print(f"      {line}")
    verdict = "PASSED" if not problems else f"FAILED ({len(problems)} differences)"
    print(f"PIN COMPARISON {verdict}: {count} pins, {south} of them on the south edge")
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
