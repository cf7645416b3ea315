#!/usr/bin/env python3

import argparse
import os
import re
import sys
from pathlib import Path

TOLERANCE = 0.0015             # um, below one database unit and a half
NON_ARCS = {"min_pulse_width", "minimum_period", "max_clock_tree_path", "min_clock_tree_path"}
OUTLINE_LAYER = "OVERLAP"

# DEF orientations as OpenDB names them
ORIENT = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x),
}

# Plain SDC: the commands of SDC 2.1, and the object queries inside brackets
SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "current_design", "current_instance", "group_path",
    "set_case_analysis", "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense",
    "set_clock_transition", "set_clock_uncertainty", "set_data_check", "set_disable_timing", "set_drive",
    "set_driving_cell", "set_false_path", "set_fanout_load", "set_hierarchy_separator", "set_ideal_latency",
    "set_ideal_network", "set_ideal_transition", "set_input_delay", "set_input_transition", "set_load",
    "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_area", "set_max_capacitance", "set_max_delay",
    "set_max_dynamic_power", "set_max_fanout", "set_max_leakage_power", "set_max_time_borrow",
    "set_max_transition", "set_min_capacitance", "set_min_delay", "set_min_pulse_width", "set_multicycle_path",
    "set_operating_conditions", "set_output_delay", "set_port_fanout_number", "set_propagated_clock",
    "set_resistance", "set_sense", "set_timing_derate", "set_units", "set_voltage", "set_wire_load_min_block_size",
    "set_wire_load_mode", "set_wire_load_model", "set_wire_load_selection_group",
}
SDC_QUERIES = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "current_design", "current_instance",
    "get_cells", "get_clocks", "get_lib_cells", "get_lib_pins", "get_libs", "get_nets", "get_pins", "get_ports",
    "list",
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


def enters(box, area):
    """Whether box overlaps the inside of area by more than the tolerance."""
    return (min(box[2], area[2]) - max(box[0], area[0]) > TOLERANCE
            and min(box[3], area[3]) - max(box[1], area[1]) > TOLERANCE)


def covered_area(boxes):
    """Area of the union of boxes."""
    xs = sorted({v for b in boxes for v in (b[0], b[2])})
    total = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= x0 and b[2] >= x1)
        covered, top = 0.0, None
        for y0, y1 in spans:
            if top is None or y0 > top:
                covered += y1 - y0
                top = y1
            elif y1 > top:
                covered += y1 - top
                top = y1
        total += covered * (x1 - x0)
    return total


def text_box(box):
    return " ".join(f"{v:.3f}" for v in box)


# DEF

def read_def(path):
    """Design name, die, rows, placement blockages and pins (name -> use, bounding box) in um.
    Reading stops at the wires."""
    text = []
    with open(path) as file:
        for line in file:
            if line.startswith(("SPECIALNETS", "NETS")):
                break
            text.append(line)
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

    rows = []
    for x, y, count_x, count_y, step_x, step_y in re.findall(
            r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?",
            text, re.M):
        x0, y0 = int(x) / scale, int(y) / scale
        x1 = x0 + (int(count_x) - 1) * int(step_x or 0) / scale
        y1 = y0 + (int(count_y) - 1) * int(step_y or 0) / scale
        rows.append((x0, y0, x1, y1))

    placement = []
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for statement in (blockages.group(1).split(";") if blockages else []):
        if re.match(r"\s*-\s+PLACEMENT\b", statement) and "SOFT" not in statement and "PARTIAL" not in statement:
            for box in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                x0, y0, x1, y1 = (int(v) / scale for v in box)
                placement.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))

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
    return {"design": design.group(1), "die": die_box, "rows": rows, "placement": placement, "pins": pins,
            "scale": scale}


def find_notch(layout):
    """The placement blockage that holds the die's upper right corner, and what is wrong with it."""
    die = layout["die"]
    found = [box for box in layout["placement"]
             if abs(box[2] - die[2]) <= TOLERANCE and abs(box[3] - die[3]) <= TOLERANCE]
    if len(found) != 1:
        return None, [f"{len(found)} placement blockages reach the die's upper right corner, one is the notch"]
    notch = found[0]
    problems = [f"a row enters the notch at {text_box(row)}" for row in layout["rows"]
                if row[2] > notch[0] + TOLERANCE and row[0] < notch[2] - TOLERANCE
                and row[3] > notch[1] + TOLERANCE and row[1] < notch[3] - TOLERANCE]
    return notch, problems


def layout_in(path, area, scale):
    """Component origins, wire segments and vias of the DEF inside area, and how many were read."""
    found = []
    counted = 0
    section = None
    points = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    with open(path) as file:
        for line in file:
            if line.startswith(("COMPONENTS", "SPECIALNETS", "NETS")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            if section == "COMPONENTS":
                place = re.search(r"\+ (?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if place:
                    counted += 1
                    x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
                    if area[0] < x < area[2] and area[1] < y < area[3]:
                        found.append(f"component at {x:.3f} {y:.3f}: {line.strip()[:80]}")
                continue
            # A routed net's RECT holds four offsets, which the point pattern passes over
            previous = None
            for x, y in points.findall(line):
                if previous is None and "*" in (x, y):
                    raise ValueError(f"{path}: a path that starts from the point before: {line.strip()[:80]}")
                x = previous[0] if x == "*" else int(x) / scale
                y = previous[1] if y == "*" else int(y) / scale
                counted += 1
                box = (x, y, x, y) if previous is None else (min(x, previous[0]), min(y, previous[1]),
                                                             max(x, previous[0]), max(y, previous[1]))
                if box[2] > area[0] and box[0] < area[2] and box[3] > area[1] and box[1] < area[3]:
                    found.append(f"{section.lower()} {line.strip()[:80]}")
                previous = (x, y)
    return found, counted


# LEF

def read_lef(path, macro):
    """Size, origin, FOREIGN point, pins (name -> shapes) and obstructions (layer -> boxes) of one macro."""
    text = Path(path).read_text()
    body = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$(.*?)^\s*END\s+{re.escape(macro)}\s*$", text, re.M | re.S)
    if not body:
        raise ValueError(f"{path}: no MACRO {macro}")
    body = body.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise ValueError(f"{path}: MACRO {macro} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    foreign = re.search(r"^\s*FOREIGN\s+\S+(?:\s+(-?[\d.]+)\s+(-?[\d.]+))?[^;]*;", body, re.M)
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        pins[name] = [tuple(float(v) for v in r) for r in
                      re.findall(r"RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", pin)]
    obstructions = {}
    section = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if section:
        layer = None
        for statement in section.group(1).split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
                obstructions.setdefault(layer, [])
            elif words[0] == "RECT" and layer:
                values = [float(v) for v in words[1:] if v != "MASK"][-4:]
                obstructions[layer].append((min(values[0], values[2]), min(values[1], values[3]),
                                            max(values[0], values[2]), max(values[1], values[3])))
            elif words[0] == "POLYGON" and layer:
                values = [float(v) for v in words[1:] if v != "MASK"]
                xs, ys = values[0::2], values[1::2]
                obstructions[layer].append((min(xs), min(ys), max(xs), max(ys)))
            elif words[0] not in ("SPACING", "DESIGNRULEWIDTH", "WIDTH"):
                raise ValueError(f"{path}: unread statement in the obstructions of {macro}: {' '.join(words)}")
    return {"size": (float(size.group(1)), float(size.group(2))),
            "origin": (float(origin.group(1)), float(origin.group(2))) if origin else None,
            "foreign": (None if not foreign else
                        (float(foreign.group(1)), float(foreign.group(2))) if foreign.group(1) else (0.0, 0.0)),
            "pins": pins, "obstructions": obstructions}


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


# SDC

def sdc_problems(text):
    """What in an SDC file is more than plain SDC commands."""
    problems = []
    position = 0
    line = 1

    def problem(message, at=None):
        problems.append(f"line {at or line}: {message}")

    def braced(start):
        nonlocal line
        depth, index = 0, start
        while index < len(text):
            char = text[index]
            if char == "\\":
                index += 2
                continue
            if char == "\n":
                line += 1
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
                if depth == 0:
                    return index + 1
            index += 1
        raise ValueError(f"line {line}: unbalanced braces")

    def script(start, nested):
        """Commands from start to the end of the text or, when nested, to the closing bracket."""
        nonlocal line
        index = start
        while index < len(text):
            while index < len(text) and (text[index] in " \t;\n" or text.startswith("\\\n", index)):
                if text[index] == "\n" or text.startswith("\\\n", index):
                    line += 1
                    index += 2 if text[index] == "\\" else 1
                else:
                    index += 1
            if index >= len(text):
                break
            if text[index] == "]" and nested:
                return index + 1
            if text[index] == "#" and not nested:
                while index < len(text) and text[index] != "\n":
                    if text.startswith("\\\n", index):
                        line += 1
                    index += 2 if text[index] == "\\" else 1
                continue
            words = []
            first = line
            while index < len(text) and text[index] not in ";\n" and not (nested and text[index] == "]"):
                if text[index] in " \t":
                    index += 1
                    continue
                if text.startswith("\\\n", index):
                    line += 1
                    index += 2
                    continue
                word, index = parse_word(index, nested)
                words.append(word)
            if words:
                allowed = SDC_QUERIES if nested else SDC_COMMANDS
                name = words[0]
                if name == "set" and not nested and len(words) == 3 and words[1] == "sdc_version":
                    pass
                elif name not in allowed:
                    problem(f"'{name}' is no plain SDC {'query' if nested else 'command'}", first)
                for word in words:
                    if "/opt/" in word or word.startswith("/opt"):
                        problem(f"path under /opt: {word}", first)
                if name == "set_driving_cell" and "-library" in words[:-1]:
                    library = words[words.index("-library") + 1]
                    problem(f"set_driving_cell names the library {library}, "
                            "which a timer that loads another corner's library lacks", first)
        if nested:
            raise ValueError(f"line {line}: unbalanced brackets")
        return index

    def parse_word(index, nested):
        nonlocal line
        if text.startswith("{*}", index) and index + 3 < len(text) and text[index + 3] not in " \t\n;":
            problem("argument expansion {*}")
            index += 3
        if text[index] == "{":
            end = braced(index)
            return text[index + 1:end - 1], end
        quoted = text[index] == '"'
        if quoted:
            index += 1
        start = index
        while index < len(text):
            char = text[index]
            if quoted and char == '"':
                return text[start:index], index + 1
            if not quoted and (char in " \t;\n" or (nested and char == "]")):
                break
            if char == "\\":
                if text.startswith("\\\n", index):
                    if not quoted:
                        break
                    line += 1
                index += 2
                continue
            if char == "[":
                index = script(index + 1, True)
                continue
            if char == "$":
                name = re.match(r"\$(\{[^}]*\}|[\w:]+)", text[index:])
                problem(f"variable {name.group(0) if name else '$'}")
            if char == "\n":
                line += 1
            index += 1
        if quoted:
            raise ValueError(f"line {line}: unclosed quote")
        return text[start:index], index

    try:
        script(position, False)
    except ValueError as error:
        problems.append(str(error))
    return problems


# SPICE

def spice_statements(path):
    """Statements of a SPICE file with their '+' continuations joined, comments left out."""
    joined = []
    for line in Path(path).read_text(errors="replace").splitlines():
        if line.startswith("+") and joined:
            joined[-1] += " " + line[1:].strip()
        elif line.strip() and not line.lstrip().startswith("*"):
            joined.append(line.strip())
    return joined


def spice_subcircuits(statements):
    """Subcircuit name -> ports, the instances (name, master, node count) of each, and the
    statements of the file outside subcircuits other than includes."""
    ports, instances, others = {}, {}, []
    current = None
    for statement in statements:
        words = statement.split()
        keyword = words[0].upper()
        if keyword == ".SUBCKT":
            current = words[1]
            ports[current] = [word for word in words[2:] if "=" not in word]
            instances[current] = []
        elif keyword == ".ENDS":
            current = None
        elif current and keyword.startswith("X"):
            if "/" in words:
                master, nodes = words[words.index("/") + 1], words[1:words.index("/")]
            else:
                cut = len(words)
                while cut > 1 and "=" in words[cut - 1]:
                    cut -= 1
                master, nodes = words[cut - 1], words[1:cut - 1]
            instances[current].append((words[0], master, len(nodes)))
        elif current is None and keyword not in (".INCLUDE", ".GLOBAL", ".END"):
            others.append(statement)
    return ports, instances, others


def spice_problems(path, design, pins, kit_root):
    """The block's SPICE netlist against the abstract's pins and the kit's netlists."""
    problems = []
    statements = spice_statements(path)
    ports, instances, others = spice_subcircuits(statements)
    if design not in ports:
        return [f"no subcircuit {design}"], ""
    problems += [f"unread statement: {statement[:80]}" for statement in others]
    problems += [f"{design}: an element that is no instance: {statement[:80]}" for statement in statements
                 if statement.split()[0][0].upper() in "CDMQR"]
    found = ports[design]
    problems += [f"{name}: in the abstract, not a port of the subcircuit" for name in sorted(set(pins) - set(found))]
    problems += [f"{name}: a port of the subcircuit, not in the abstract" for name in sorted(set(found) - set(pins))]
    if len(found) != len(set(found)):
        problems.append("the subcircuit names a port twice")

    kit = {}
    includes = [re.sub(r"^\.include\s+", "", s, flags=re.I).strip().strip("'\"") for s in statements
                if s.lower().startswith(".include")]
    root = os.path.realpath(kit_root)
    for include in includes:
        target = Path(include) if os.path.isabs(include) else Path(path).parent / include
        if not target.is_file():
            problems.append(f"included {include} does not exist")
            continue
        if os.path.commonpath([os.path.realpath(target), root]) != root:
            problems.append(f"included {include} lies outside the kit {kit_root}")
        kit_ports, _, _ = spice_subcircuits(spice_statements(target))
        for name, names in kit_ports.items():
            kit.setdefault(name, names)
    if not includes:
        problems.append("no .INCLUDE of the kit's netlists")

    for name in ports:
        if name == design:
            continue
        if name in kit:
            problems.append(f"copies the kit's subcircuit {name}")
        else:
            problems.append(f"defines the subcircuit {name} besides {design}")
    masters = set()
    for instance, master, count in instances[design]:
        masters.add(master)
        if master not in kit:
            problems.append(f"{instance}: no subcircuit {master} in the included netlists")
        elif count != len(kit[master]):
            problems.append(f"{instance}: {count} nodes for the {len(kit[master])} ports of {master}")
    figure = f"{len(found)} ports, {len(instances[design])} instances of {len(masters)} cells, {len(includes)} included"
    return problems, figure


# SPEF

def spef_header(path):
    """Design name and capacitance unit in pF from the header of a SPEF file."""
    design, unit = None, None
    with open(path) as file:
        for line in file:
            if line.startswith(("*NAME_MAP", "*PORTS", "*D_NET")):
                break
            words = line.split()
            if words[:1] == ["*DESIGN"] and len(words) > 1:
                design = words[1].strip('"')
            elif words[:1] == ["*C_UNIT"] and len(words) == 3:
                scale = {"PF": 1.0, "FF": 1e-3}.get(words[2].upper())
                unit = float(words[1]) * scale if scale else None
    return design, unit


# CHECKS

def main():
    parser = argparse.ArgumentParser(description="Compares a block's hand-off views with its routed DEF.")
    parser.add_argument("def_file", help="the routed DEF of the block")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--notch-size", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="the notch as the flow settings give it, in um")
    parser.add_argument("--liberty", action="append", required=True, help="one timing model; repeat for each")
    parser.add_argument("--clock", action="append", required=True, help="a clock port that every model must mark")
    parser.add_argument("--top-layer", action="append", default=[],
                        help="a layer left to the top, without obstructions")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=PATH",
                        help="the parasitics of one corner (slow, typ, fast)")
    parser.add_argument("--sdc", action="append", default=[], help="a delivered SDC that must be plain SDC")
    parser.add_argument("--spice", help="the SPICE netlist for the top's LVS")
    parser.add_argument("--kit-root", help="the folder under which the SPICE netlist's includes must lie")
    parser.add_argument("--file", action="append", default=[], help="another view that must exist and not be empty")
    args = parser.parse_args()
    if args.spice and not args.kit_root:
        parser.error("--spice needs --kit-root")
    report = Report()

    problems = []
    spefs = {}
    for entry in args.spef:
        corner, _, path = entry.partition("=")
        if not path:
            problems.append(f"--spef {entry}: CORNER=PATH expected")
        spefs[corner] = path
    extra = [*spefs.values(), *args.sdc, *([args.spice] if args.spice else [])]
    for path in [args.def_file, args.lef, *args.liberty, *extra, *args.file]:
        if not Path(path).is_file() or Path(path).stat().st_size == 0:
            problems.append(f"{path}: missing or empty")
    try:
        layout = read_def(args.def_file)
        design, die, def_pins = layout["design"], layout["die"], layout["pins"]
        lef = read_lef(args.lef, design)
        libraries = {path: read_liberty(path) for path in args.liberty}
    except (OSError, ValueError, UnicodeDecodeError, IndexError) as error:
        problems.append(str(error))
    report.result("reading the views", problems, f"{len(args.liberty)} timing models")
    if problems:
        print(f"VIEWS CHECK FAILED ({report.failures})")
        return 1

    # FRAME
    # The DEF, the GDS and the abstract share one frame with the block's
    # lower-left corner at (0, 0), and the abstract has no ORIGIN but 0 0.
    problems = []
    if abs(die[0]) > TOLERANCE or abs(die[1]) > TOLERANCE:
        problems.append(f"the DEF's die starts at {die[0]:.3f} {die[1]:.3f}, not at 0 0")
    if lef["origin"] and any(abs(v) > TOLERANCE for v in lef["origin"]):
        problems.append(f"the abstract has ORIGIN {lef['origin'][0]:.3f} {lef['origin'][1]:.3f}, not 0 0")
    if lef["foreign"] is None:
        problems.append("the abstract has no FOREIGN")
    elif any(abs(v) > TOLERANCE for v in lef["foreign"]):
        problems.append(f"the abstract has FOREIGN at {lef['foreign'][0]:.3f} {lef['foreign'][1]:.3f}, not 0 0")
    report.result("frame at (0, 0)", problems, f"die from {die[0]:.3f} {die[1]:.3f}")

    # ABSTRACT
    width, height = die[2] - die[0], die[3] - die[1]
    size = lef["size"]
    problems = []
    if abs(size[0] - width) > TOLERANCE or abs(size[1] - height) > TOLERANCE:
        problems.append(f"MACRO {design} is {size[0]:.3f} x {size[1]:.3f}, the DEF's die {width:.3f} x {height:.3f}")
    report.result("abstract size against the die", problems, f"{size[0]:.3f} x {size[1]:.3f} um")

    # Shapes of the abstract in the die's frame, counted from its lower-left corner
    ox, oy = lef["origin"] or (0.0, 0.0)

    def placed(box):
        return (box[0] + ox, box[1] + oy, box[2] + ox, box[3] + oy)

    problems = []
    missing = sorted(set(def_pins) - set(lef["pins"]))
    extra = sorted(set(lef["pins"]) - set(def_pins))
    problems += [f"{name}: in the DEF, not in the abstract" for name in missing]
    problems += [f"{name}: in the abstract, not in the DEF" for name in extra]
    for name in sorted(set(def_pins) & set(lef["pins"])):
        wanted, shapes = def_pins[name]["box"], lef["pins"][name]
        if wanted is None or not shapes:
            problems.append(f"{name}: no shape in the {'DEF' if wanted is None else 'abstract'}")
            continue
        wanted = (wanted[0] - die[0], wanted[1] - die[1], wanted[2] - die[0], wanted[3] - die[1])
        found = placed(union(shapes))
        if not same_box(wanted, found):
            problems.append(f"{name}: at {text_box(found)} in the abstract, "
                            f"{text_box(wanted)} from the die's corner in the DEF")
    supplies = sum(1 for pin in def_pins.values() if pin["use"] in ("POWER", "GROUND"))
    report.result("abstract pins against the DEF", problems, f"{len(def_pins)} pins, {supplies} of them supplies")

    if args.top_layer:
        problems = [f"{layer} is obstructed" for layer in args.top_layer if lef["obstructions"].get(layer)]
        report.result("layers left to the top", problems, ", ".join(args.top_layer))

    # NOTCH
    # The notch is the placement blockage at the die's upper right corner,
    # with no row in it, and as large as the flow settings make it.
    notch, problems = find_notch(layout)
    if notch and args.notch_size:
        found = (notch[2] - notch[0], notch[3] - notch[1])
        if any(abs(a - b) > TOLERANCE for a, b in zip(found, args.notch_size)):
            problems.append(f"the DEF's notch is {found[0]:.3f} x {found[1]:.3f}, "
                            f"the settings' {args.notch_size[0]:.3f} x {args.notch_size[1]:.3f}")
    report.result("notch in the DEF", problems, text_box(notch) if notch else "not found")

    if notch:
        local = (notch[0] - die[0], notch[1] - die[1], notch[2] - die[0], notch[3] - die[1])
        frame = (0.0, 0.0, width, height)
        outline = [placed(box) for box in lef["obstructions"].get(OUTLINE_LAYER, [])]
        problems = []
        if not outline:
            problems.append(f"no {OUTLINE_LAYER} rectangles, so the abstract gives no outline")
        problems += [f"{OUTLINE_LAYER} {text_box(box)} enters the notch" for box in outline if enters(box, local)]
        problems += [f"{OUTLINE_LAYER} {text_box(box)} leaves the die" for box in outline
                     if not same_box(union([box, frame]), frame)]
        expected = width * height - (local[2] - local[0]) * (local[3] - local[1])
        covered = covered_area(outline) if outline else 0.0
        if outline and abs(covered - expected) > TOLERANCE * (width + height):
            problems.append(f"the outline covers {covered:.3f} um2, the L {expected:.3f} um2")
        report.result("outline of the L", problems, f"{len(outline)} rectangles, {covered:.3f} um2")

        problems = []
        for layer, boxes in sorted(lef["obstructions"].items()):
            if layer == OUTLINE_LAYER:
                continue
            problems += [f"{layer} {text_box(placed(box))} enters the notch" for box in boxes
                         if enters(placed(box), local)]
        for name, shapes in sorted(lef["pins"].items()):
            problems += [f"pin {name} {text_box(placed(box))} enters the notch" for box in shapes
                         if enters(placed(box), local)]
        layers = sorted(layer for layer in lef["obstructions"] if layer != OUTLINE_LAYER)
        report.result("abstract clear of the notch", problems, f"{len(layers)} obstructed layers")

        inside = (notch[0] + TOLERANCE, notch[1] + TOLERANCE, notch[2] + 1.0, notch[3] + 1.0)
        try:
            problems, counted = layout_in(args.def_file, inside, layout["scale"])
        except (OSError, ValueError) as error:
            problems, counted = [str(error)], 0
        report.result("layout clear of the notch", problems,
                      f"{counted} component origins, wire points and vias read")

    # PARASITICS
    if spefs:
        problems = []
        units = {}
        for corner in ("slow", "typ", "fast"):
            if corner not in spefs:
                problems.append(f"no SPEF for the {corner} corner")
                continue
            name, unit = spef_header(spefs[corner])
            if name != design:
                problems.append(f"{spefs[corner]}: *DESIGN {name}, not {design}")
            if unit is None:
                problems.append(f"{spefs[corner]}: no capacitance unit in pF or fF")
            else:
                units[corner] = unit
        if len(units) == 3 and not units["slow"] > units["typ"] > units["fast"]:
            problems.append("capacitance units " + ", ".join(f"{c} {u:g} pF" for c, u in units.items())
                            + ": slow must be above typ, typ above fast")
        report.result("parasitics per corner", problems,
                      ", ".join(f"{c} {u:g} pF" for c, u in units.items()) or "none read")

    # CONSTRAINTS
    for path in args.sdc:
        problems = sdc_problems(Path(path).read_text())
        report.result(f"{Path(path).name}: plain SDC", problems)

    # NETLIST
    if args.spice:
        problems, figure = spice_problems(args.spice, design, set(lef["pins"]), args.kit_root)
        report.result(f"{Path(args.spice).name}: ports and kit netlists", problems, figure)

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
