#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

TOLERANCE = 0.0015             # um, below one database unit and a half
NON_ARCS = {"min_pulse_width", "minimum_period", "max_clock_tree_path", "min_clock_tree_path"}

# DEF orientations as OpenDB names them
ORIENT = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x),
}


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, problems, figure=""):
        label = f"{name}{': ' + figure if figure else ''}"
        if problems:
            self.failures += 1
            print(f"FAIL  {label}")
            for line in problems[:20]:
                print(f"      {line}")
            if len(problems) > 20:
                print(f"      ... {len(problems) - 20} more")
        else:
            print(f"pass  {label}")


def union(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def same_box(a, b):
    return all(abs(x - y) <= TOLERANCE for x, y in zip(a, b))


# DEF

def read_def(path):
    """Design name, die bounding box and pins (name -> use, bounding box) in um.
    Reading stops after the pins."""
    text = []
    with open(path) as file:
        for line in file:
            text.append(line)
            if line.startswith("END PINS"):
                break
    text = "".join(text)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
    design = re.search(r"^DESIGN (\S+)", text, re.M)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and design and section):
        raise ValueError(f"{path}: no DESIGN, UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    die_box = (min(p[0] for p in points), min(p[1] for p in points),
               max(p[0] for p in points), max(p[1] for p in points))

    pins = {}
    for statement in re.split(r"^\s*-\s+", section.group(2), flags=re.M)[1:]:
        name = statement.split()[0]
        use = re.search(r"\+ USE (\w+)", statement)
        ports = []
        for port in re.split(r"\+ PORT\b", statement)[1:] or [statement]:
            rects = [tuple(int(v) for v in r) for r in re.findall(
                r"\+ LAYER \S+(?: \+ \w+ \d+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)]
            place = re.search(r"\+ (?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            if not rects or not place:
                continue
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            for x0, y0, x1, y1 in rects:
                a = ORIENT[orient](x0, y0)
                b = ORIENT[orient](x1, y1)
                ports.append(((x + min(a[0], b[0])) / scale, (y + min(a[1], b[1])) / scale,
                              (x + max(a[0], b[0])) / scale, (y + max(a[1], b[1])) / scale))
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "box": union(ports) if ports else None}
    if len(pins) != int(section.group(1)):
        raise ValueError(f"{path}: PINS counts {section.group(1)} but {len(pins)} were read")
    return design.group(1), die_box, pins


# LEF

def read_lef(path, macro):
    """Size, origin, pins (name -> bounding box of the shapes) and obstruction layers of one macro."""
    text = Path(path).read_text()
    body = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$(.*?)^\s*END\s+{re.escape(macro)}\s*$", text, re.M | re.S)
    if not body:
        raise ValueError(f"{path}: no MACRO {macro}")
    body = body.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise ValueError(f"{path}: MACRO {macro} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        boxes = [tuple(float(v) for v in r) for r in
                 re.findall(r"RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", pin)]
        pins[name] = union(boxes) if boxes else None
    layers = set()
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if obstruction:
        layers = set(re.findall(r"LAYER\s+(\S+)\s*;", obstruction.group(1)))
    return {"size": (float(size.group(1)), float(size.group(2))),
            "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
            "pins": pins, "obstructions": layers}


# LIBERTY

class Group:
    def __init__(self, kind, names):
        self.kind, self.names = kind, names
        self.attributes, self.groups = {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def walk(self):
        yield self
        for group in self.groups:
            yield from group.walk()


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def read_liberty(path):
    """The library group of a Liberty file; attributes and group names only."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text).replace("\\\n", " ")
    tokens = [t[1:-1] if t.startswith('"') else t for t in TOKEN.findall(text)]
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise ValueError(f"{path}: ends inside a group")
        token = tokens[position]
        if expected is not None and token != expected:
            raise ValueError(f"{path}: '{expected}' expected, '{token}' found")
        position += 1
        return token

    def arguments():
        take("(")
        values, current = [], []
        while (token := take()) != ")":
            if token == ",":
                values.append(" ".join(current))
                current = []
            else:
                current.append(token)
        if current:
            values.append(" ".join(current))
        return values

    def body(group):
        nonlocal position
        while (token := take()) != "}":
            if token == ";":
                continue
            following = tokens[position] if position < len(tokens) else ""
            if following == ":":
                take(":")
                value = []
                while tokens[position] not in (";", "}") and not (value and tokens[position + 1:position + 2] == [":"]):
                    value.append(take())
                group.attributes[token] = " ".join(value)
            elif following == "(":
                names = arguments()
                if position < len(tokens) and tokens[position] == "{":
                    take("{")
                    child = Group(token, names)
                    body(child)
                    group.groups.append(child)
            else:
                raise ValueError(f"{path}: unread token '{token}'")

    if take() != "library":
        raise ValueError(f"{path}: no library group")
    library = Group("library", arguments())
    take("{")
    body(library)
    return library


def liberty_pins(cell, bus_types):
    """Pin names of a cell, bus bits included, and the clock pins."""
    names, clocks = set(), set()

    def add(group):
        for name in group.names:
            names.add(name)
            if group.attributes.get("clock") == "true":
                clocks.add(name)

    for group in cell.groups:
        if group.kind in ("pin", "pg_pin"):
            add(group)
        elif group.kind == "bus":
            bits = group.find("pin")
            for bit in bits:
                add(bit)
            if not bits:
                width = bus_types.get(group.attributes.get("bus_type"))
                for name in group.names:
                    names.update(f"{name}[{i}]" for i in width or [])
    return names, clocks


# CHECKS

def main():
    parser = argparse.ArgumentParser(description="Compares a block's LEF abstract and Liberty models with its DEF.")
    parser.add_argument("def_file", help="the routed DEF of the block")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="one timing model; repeat for each corner")
    parser.add_argument("--clock", action="append", required=True, help="a clock port that every model must mark")
    parser.add_argument("--top-layer", action="append", default=[],
                        help="a layer left to the top, without obstructions")
    parser.add_argument("--file", action="append", default=[], help="another view that must exist and not be empty")
    args = parser.parse_args()
    report = Report()

    problems = []
    for path in [args.def_file, args.lef, *args.liberty, *args.file]:
        if not Path(path).is_file() or Path(path).stat().st_size == 0:
            problems.append(f"{path}: missing or empty")
    try:
        design, die, def_pins = read_def(args.def_file)
        lef = read_lef(args.lef, design)
        libraries = {path: read_liberty(path) for path in args.liberty}
    except (OSError, ValueError, UnicodeDecodeError, IndexError) as error:
        problems.append(str(error))
    report.result("reading the views", problems, f"{len(args.liberty)} timing models")
    if problems:
        print(f"VIEWS CHECK FAILED ({report.failures})")
        return 1

    # ABSTRACT
    width, height = die[2] - die[0], die[3] - die[1]
    size = lef["size"]
    problems = []
    if abs(size[0] - width) > TOLERANCE or abs(size[1] - height) > TOLERANCE:
        problems.append(f"MACRO {design} is {size[0]:.3f} x {size[1]:.3f}, the DEF's die {width:.3f} x {height:.3f}")
    report.result("abstract size against the die", problems, f"{size[0]:.3f} x {size[1]:.3f} um")

    problems = []
    missing = sorted(set(def_pins) - set(lef["pins"]))
    extra = sorted(set(lef["pins"]) - set(def_pins))
    problems += [f"{name}: in the DEF, not in the abstract" for name in missing]
    problems += [f"{name}: in the abstract, not in the DEF" for name in extra]
    ox, oy = lef["origin"]
    for name in sorted(set(def_pins) & set(lef["pins"])):
        wanted, found = def_pins[name]["box"], lef["pins"][name]
        if wanted is None or found is None:
            problems.append(f"{name}: no shape in the {'DEF' if wanted is None else 'abstract'}")
            continue
        wanted = (wanted[0] - die[0], wanted[1] - die[1], wanted[2] - die[0], wanted[3] - die[1])
        found = (found[0] + ox, found[1] + oy, found[2] + ox, found[3] + oy)
        if not same_box(wanted, found):
            problems.append(f"{name}: at {' '.join(f'{v:.3f}' for v in found)} in the abstract, "
                            f"{' '.join(f'{v:.3f}' for v in wanted)} from the die's corner in the DEF")
    supplies = sum(1 for pin in def_pins.values() if pin["use"] in ("POWER", "GROUND"))
    report.result("abstract pins against the DEF", problems, f"{len(def_pins)} pins, {supplies} of them supplies")

    if args.top_layer:
        problems = [f"{layer} is obstructed" for layer in args.top_layer if layer in lef["obstructions"]]
        report.result("layers left to the top", problems, ", ".join(args.top_layer))

    # TIMING MODELS
    signals = {name for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for path, library in libraries.items():
        label = Path(path).name
        cells = [cell for cell in library.find("cell") if design in cell.names]
        if len(cells) != 1:
            report.result(f"{label}: cell {design}", [f"{len(cells)} cells named {design}"])
            continue
        cell = cells[0]
        bus_types = {}
        for group in library.find("type"):
            low, high = int(group.attributes.get("bit_to", 0)), int(group.attributes.get("bit_from", 0))
            bus_types[group.names[0]] = range(min(low, high), max(low, high) + 1)
        names, clocks = liberty_pins(cell, bus_types)

        # supply pins may be left out of a model, signals never
        problems = [f"{name}: in the DEF, not in the model" for name in sorted(signals - names)]
        problems += [f"{name}: in the model, not in the DEF" for name in sorted(names - set(def_pins))]
        problems += [f"{name}: no clock pin in the model" for name in args.clock if name not in clocks]
        report.result(f"{label}: pins and clocks", problems, f"{len(names)} pins, clocks {' '.join(sorted(clocks))}")

        arcs = [group for group in cell.walk() if group.kind == "timing"
                and group.attributes.get("timing_type", "combinational") not in NON_ARCS]
        kinds = {}
        for arc in arcs:
            kind = arc.attributes.get("timing_type", "combinational")
            kinds[kind] = kinds.get(kind, 0) + 1
        problems = [] if arcs else ["no timing arcs"]
        report.result(f"{label}: timing arcs", problems,
                      ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) or "none")

    if report.failures:
        print(f"VIEWS CHECK FAILED ({report.failures})")
        return 1
    print("VIEWS CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
