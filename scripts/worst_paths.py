#!/usr/bin/env python3

import argparse
import re
import shlex
import sys
import textwrap
from pathlib import Path

SECTIONS = (                   # mode, corner, report, check, asynchronous check listed apart
    ("func", "slow_1p08V_125C", "setup.rpt", "setup", "recovery"),
    ("func", "fast_1p32V_m40C", "hold.rpt", "hold", "removal"),
    ("shift", "fast_1p32V_m40C", "hold.rpt", "hold", "removal"),
)
WORST = 3
LONGEST = 2
WIDTH = 100
TOLERANCE = 0.0006             # ns, the reports print four decimals
MACRO = "RM_IHPSG13_1P_"
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}

NUMBER = r"-?\d+\.\d+"
PIN_ROW = re.compile(rf"^\s*(?:(\d+)\s+({NUMBER})\s+)?({NUMBER})\s+({NUMBER})\s+({NUMBER})"
                     rf"\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
STEP_ROW = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+(?:[\^v]\s+)?(.+?)\s*$")
TOTAL_ROW = re.compile(rf"^\s*({NUMBER})\s+(data arrival time|data required time)\s*$")
SLACK_ROW = re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)\s*$")
STEPS = re.compile(r"^(clock \S+ \((rise|fall) edge\)|clock source latency|clock network delay \((ideal|propagated)\)"
                   r"|input external delay|output external delay|max_delay|min_delay|clock uncertainty"
                   r"|clock reconvergence pessimism|library (setup|hold|recovery|removal) time)$")


class Failure(Exception):
    pass


# TIMING REPORTS

def read_report(file):
    """Paths of an OpenSTA report_checks file, each with its header and rows."""
    paths = []
    current = None
    phase = "outside"

    def close(number):
        if current is not None and phase != "done":
            raise Failure(f"{file}:{number}: the path from line {current['line']} ends before its slack")

    lines = file.read_text().splitlines()
    for number, line in enumerate(lines, 1):
        where = f"{file}:{number}"
        text = line.strip()
        if line.startswith("Startpoint:"):
            close(number)
            parts = line.split(None, 2)
            current = {"line": number, "start": parts[1], "start_note": parts[2] if len(parts) > 2 else "",
                     "end": None, "group": None, "type": None, "launch": [], "capture": [],
                     "summary": [], "slack": None}
            paths.append(current)
            phase = "head"
            last_field = "start_note"
            continue
        if phase in ("outside", "done"):
            if text and not text.startswith("[WARNING"):
                raise Failure(f"{where}: cannot parse outside a path: {text}")
            continue

        if phase == "head":
            if not text:
                continue
            if line.startswith("Endpoint:"):
                parts = line.split(None, 2)
                current["end"], current["end_note"] = parts[1], parts[2] if len(parts) > 2 else ""
                last_field = "end_note"
            elif line.startswith("Path Group:"):
                current["group"] = line.split(":", 1)[1].strip()
            elif line.startswith("Path Type:"):
                current["type"] = line.split(":", 1)[1].strip()
            elif text.startswith("(") and text.endswith(")"):
                current[last_field] = (current[last_field] + " " + text).strip()
            elif text.split()[:1] == ["Fanout"] and "Delay" in text and "Time" in text:
                if not (current["end"] and current["group"] and current["type"] in ("max", "min")):
                    raise Failure(f"{where}: path without endpoint, group or type")
                phase = "launch"
            else:
                raise Failure(f"{where}: cannot parse in a path header: {text}")
            continue

        if not text or re.fullmatch(r"-+", text):
            continue
        row = PIN_ROW.match(line)
        if row and phase in ("launch", "capture"):
            fanout, _, _, delay, time, _, pin, cell = row.groups()
            if cell in ("in", "out"):
                instance, port = "PIN", pin
            elif "/" in pin:
                instance, port = pin.rsplit("/", 1)
            else:
                raise Failure(f"{where}: pin without cell: {text}")
            current[phase].append({"kind": "pin", "output": fanout is not None, "delay": float(delay),
                                 "time": float(time), "pin": pin, "instance": instance, "port": port,
                                 "cell": cell, "line": number})
            continue
        total = TOTAL_ROW.match(line)
        if total:
            value, name = float(total.group(1)), total.group(2)
            if phase == "launch" and name == "data arrival time":
                current["arrival"] = value
                phase = "capture"
            elif phase == "capture" and name == "data required time":
                current["required"] = value
                phase = "summary"
            elif phase == "summary":
                current["summary"].append((name, value))
            else:
                raise Failure(f"{where}: {name} out of place")
            continue
        slack = SLACK_ROW.match(line)
        if slack and phase == "summary":
            current["slack"] = float(slack.group(1))
            phase = "done"
            continue
        step = STEP_ROW.match(line)
        if step and phase in ("launch", "capture") and STEPS.match(step.group(3)):
            current[phase].append({"kind": "step", "delay": float(step.group(1)), "time": float(step.group(2)),
                                 "name": step.group(3), "line": number})
            continue
        raise Failure(f"{where}: cannot parse: {text}")

    close(len(lines))
    if not paths:
        raise Failure(f"{file}: no paths")
    return paths


def check_sums(path, file):
    """Every time is the one before it plus the delay, and the slack is the difference of the totals."""
    for section in ("launch", "capture"):
        time = 0.0
        for row in path[section]:
            if abs(time + row["delay"] - row["time"]) > TOLERANCE:
                raise Failure(f"{file}:{row['line']}: time {row['time']:.4f} is not "
                              f"{time:.4f} + {row['delay']:.4f}")
            time = row["time"]
        if not path[section]:
            raise Failure(f"{file}:{path['line']}: path has no {section} rows")
    if abs(path["launch"][-1]["time"] - path["arrival"]) > TOLERANCE:
        raise Failure(f"{file}:{path['line']}: data arrival time is not the last launch time")
    if abs(path["capture"][-1]["time"] - path["required"]) > TOLERANCE:
        raise Failure(f"{file}:{path['line']}: data required time is not the last capture time")
    totals = sorted((name, abs(value)) for name, value in path["summary"])
    expected = [("data arrival time", path["arrival"]), ("data required time", path["required"])]
    if len(totals) != 2 or any(abs(a[1] - b[1]) > TOLERANCE for a, b in zip(totals, expected)):
        raise Failure(f"{file}:{path['line']}: the totals above the slack are not the arrival and required times")
    slack = path["required"] - path["arrival"]
    if path["type"] == "min":
        slack = -slack
    if abs(slack - path["slack"]) > TOLERANCE:
        raise Failure(f"{file}:{path['line']}: slack {path['slack']:.4f} is not {slack:.4f}")


def analyse(path, file):
    """Check kind, latencies, data path delay and stages of one path."""
    check_sums(path, file)
    launch, capture = path["launch"], path["capture"]
    kinds = [re.match(r"library (\w+) time", row["name"]) for row in capture if row["kind"] == "step"]
    kinds = [kind.group(1) for kind in kinds if kind]
    if kinds:
        path["check"] = kinds[-1]
    elif any(row["kind"] == "step" and row["name"] == "output external delay" for row in capture):
        path["check"] = "setup" if path["type"] == "max" else "hold"
    else:
        raise Failure(f"{file}:{path['line']}: no setup, hold, recovery or removal check in the path")

    edges = [row["time"] for row in launch if row["kind"] == "step" and row["name"].startswith("clock ")
             and row["name"].endswith("edge)")]
    edge = edges[0] if edges else 0.0
    start = next((i for i, row in enumerate(launch)
                  if row["kind"] == "step" and row["name"] == "input external delay"), None)
    if start is not None:
        path["launch_latency"] = launch[start]["time"] - launch[start]["delay"] - edge
    else:
        start = next((i for i, row in enumerate(launch)
                      if row["kind"] == "pin" and row["instance"] == path["start"]), None)
        if start is None:
            raise Failure(f"{file}:{path['line']}: no row of startpoint {path['start']}")
        path["launch_latency"] = launch[start]["time"] - edge
    path["data_delay"] = path["arrival"] - launch[start]["time"]
    path["data"] = [row for row in launch[start + 1:] if row["kind"] == "pin"]
    if not path["data"]:
        raise Failure(f"{file}:{path['line']}: no data path rows")
    path["stages"] = [row for row in path["data"] if row["output"]]
    if path["data"][-1]["output"] and path["data"][-1]["cell"] != "out":
        raise Failure(f"{file}:{path['data'][-1]['line']}: the path ends on an output pin")

    capture_edges = [row["time"] for row in capture if row["kind"] == "step" and row["name"].startswith("clock ")
                     and row["name"].endswith("edge)")]
    capture_pins = [row for row in capture if row["kind"] == "pin"]
    path["capture_latency"] = (capture_pins[-1]["time"] - capture_edges[0]
                               if capture_edges and capture_pins else None)
    return path


def worst(paths, check):
    chosen = [path for path in paths if path["check"] == check]
    return sorted(chosen, key=lambda path: path["slack"])[:WORST]


def read_endpoint_slacks(file):
    """Every endpoint's slack in sta.tsv, by check (setup, hold, recovery, removal)."""
    slacks = {}
    with open(file) as rows:
        for number, row in enumerate(rows, 1):
            if not row.startswith("slack\t"):
                continue
            fields = row.rstrip("\n").split("\t")
            try:
                check, value, endpoint = fields[2].split()[-1], float(fields[4]), fields[5]
            except (IndexError, ValueError):
                raise Failure(f"{file}:{number}: cannot parse: {row.strip()}")
            slacks.setdefault(check, []).append((value, endpoint))
    return slacks


def confirm(chosen, slacks, check, file):
    """The report's picks must be the worst endpoints of the whole design, not only of their groups."""
    expected = sorted(slacks.get(check, []))[:WORST]
    found = [path["slack"] for path in chosen]
    if len(expected) != len(found) or any(abs(a - b[0]) > TOLERANCE for a, b in zip(found, expected)):
        listed = ", ".join(f"{value:.4f} ({pin})" for value, pin in expected) or "none"
        raise Failure(f"{file}: worst {check} slacks in the report are "
                      f"{', '.join(f'{value:.4f}' for value in found) or 'none'}, in sta.tsv {listed}")


# DEF

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def statements(lines, end):
    """Statements of a DEF section, each joined over its lines, up to the END line."""
    current = []
    for line in lines:
        if line.startswith(end):
            if current:
                raise Failure(f"{end} before the end of a statement")
            return
        text = line.strip()
        if not text:
            continue
        current.append(text)
        if text.endswith(";"):
            yield " ".join(current)
            current = []
    raise Failure(f"no {end}")


def header_end(statement):
    """Index of the first '+' outside parentheses, where a net's connections end."""
    depth = 0
    for index, char in enumerate(statement):
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
        elif char == "+" and depth == 0:
            return index
    return len(statement)


def routed_length(tokens):
    """Sum of the routed segments' lengths in database units. Patches (RECT) and vias add nothing."""
    total = 0
    index = 0
    wiring = False
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            wiring = index + 1 < len(tokens) and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            index += 3 if wiring else 1
            last = None
        elif not wiring:
            index += 1
        elif token == "NEW":
            index += 2
            last = None
        elif token == "RECT":
            index = tokens.index(")", index) + 1
        elif token in ("(", "VIRTUAL"):
            virtual = token == "VIRTUAL"
            if virtual:
                index += 1
            close = tokens.index(")", index)
            x, y = tokens[index + 1:index + 3]
            if "*" in (x, y) and last is None:
                raise Failure("routed point '*' without a point before it")
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            if last is not None and not virtual:
                total += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
            index = close + 1
        else:
            index += 1
    return total


def read_def(file, wanted):
    """Placements, masters, pin-to-net map and connections of a DEF, and the routed length of the
    nets that hold one of the wanted (instance, pin) pairs."""
    layout = {"scale": None, "cells": {}, "pins": {}, "net_of": {}, "nets": {}, "length": {}}
    placed = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    sections = set()
    with open(file) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                layout["scale"] = float(line.split()[3])
            elif line.startswith("COMPONENTS "):
                sections.add("COMPONENTS")
                for statement in statements(lines, "END COMPONENTS"):
                    parts = statement.split()
                    spot = placed.search(statement)
                    layout["cells"][unescape(parts[1])] = {
                        "master": parts[2], "at": (int(spot.group(1)), int(spot.group(2))) if spot else None}
            elif line.startswith("PINS "):
                sections.add("PINS")
                for statement in statements(lines, "END PINS"):
                    spot = placed.search(statement)
                    layout["pins"][unescape(statement.split()[1])] = (
                        (int(spot.group(1)), int(spot.group(2))) if spot else None)
            elif line.startswith("NETS "):
                sections.add("NETS")
                for statement in statements(lines, "END NETS"):
                    split = header_end(statement)
                    name = unescape(statement.split()[1])
                    connections = [(unescape(instance), unescape(pin)) for instance, pin in
                                   re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement[:split])]
                    layout["nets"][name] = connections
                    for connection in connections:
                        layout["net_of"][connection] = name
                    if wanted.intersection(connections):
                        layout["length"][name] = routed_length(statement[split:].split())
    missing = {"COMPONENTS", "PINS", "NETS"} - sections
    if missing or not layout["scale"]:
        raise Failure(f"{file}: no {', '.join(sorted(missing)) or 'UNITS DISTANCE MICRONS'} section")
    layout["pins_of"] = {}
    for (instance, pin), net in layout["net_of"].items():
        layout["pins_of"].setdefault(instance, {})[pin] = net
    return layout


# PATHS ON THE LAYOUT

def key(row):
    return (row["instance"], row["port"])


def place(layout, name):
    """Placement origin of a cell, or the location of a port, in um."""
    spot = layout["cells"][name]["at"] if name in layout["cells"] else layout["pins"].get(name)
    if spot is None:
        raise Failure(f"no placement for {name} in the DEF")
    return spot[0] / layout["scale"], spot[1] / layout["scale"]


def is_macro(layout, instance):
    return instance in layout["cells"] and layout["cells"][instance]["master"].startswith(MACRO)


def macro_beside(layout, instance, pin, forward):
    """A macro pin reached from a register's pin through repeaters alone, downstream or upstream."""
    frontier = [layout["pins_of"].get(instance, {}).get(pin)]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for cell, port in layout["nets"][net]:
            if cell == instance:
                continue
            if is_macro(layout, cell):
                return cell, port
            if cell in layout["cells"] and REPEATER.match(layout["cells"][cell]["master"]) \
                    and (port in OUTPUT_PINS) != forward:
                frontier += [other for name, other in layout["pins_of"][cell].items()
                             if (name in OUTPUT_PINS) == forward]
    return None


def place_on_layout(path, layout, file):
    """Nets, wire lengths, units, macros and stretch of one path."""
    for row, following in zip(path["data"], path["data"][1:]):
        if not row["output"]:
            continue
        net = layout["net_of"].get(key(row))
        if net is None:
            raise Failure(f"{file}:{row['line']}: no net on {row['pin']} in the DEF")
        reached = key(following) if following["instance"] == "PIN" or not following["output"] else None
        if not any(connection == reached or (reached is None and connection[0] == following["instance"])
                   for connection in layout["nets"][net]):
            raise Failure(f"{file}:{following['line']}: {following['pin']} is not reached by net {net} "
                          f"of {row['pin']} in the DEF")
        row["net"] = net
        row["length"] = layout["length"][net] / layout["scale"]

    names = [row["port"] if row["instance"] == "PIN" else row["instance"] for row in path["data"]]
    units = []
    for name in [path["start"]] + names + [path["end"]]:
        unit = name.split(".")[0] if "." in name else None
        if unit and unit not in units:
            units.append(unit)
    path["units"] = units

    macros = [row for row in path["data"] if row["cell"].startswith(MACRO)]
    if macros:
        path["macro"] = f"on the path, ``{macros[0]['instance']}`` ({macros[0]['cell']}) at {macros[0]['port']}"
    else:
        before = macro_beside(layout, path["start"], "D", forward=False) if path["start"] in layout["cells"] else None
        after = macro_beside(layout, path["end"], "Q", forward=True) if path["end"] in layout["cells"] else None
        notes = []
        if before:
            notes.append(f"the startpoint registers the read data of ``{before[0]}`` "
                         f"({layout['cells'][before[0]]['master']}, {before[1]})")
        if after:
            notes.append(f"the endpoint drives ``{after[0]}`` "
                         f"({layout['cells'][after[0]]['master']}, {after[1]})")
        path["macro"] = " and ".join(notes) if notes else "none"

    start, end = place(layout, path["start"]), place(layout, path["end"])
    spots = [place(layout, name) for name in dict.fromkeys([path["start"]] + names + [path["end"]])
             if not is_macro(layout, name)]
    path["from"], path["to"] = start, end
    path["origins"] = [side for side, name in (("start", path["start"]), ("end", path["end"]))
                       if is_macro(layout, name)]
    path["distance"] = abs(end[0] - start[0]) + abs(end[1] - start[1])
    path["box"] = (max(x for x, _ in spots) - min(x for x, _ in spots),
                   max(y for _, y in spots) - min(y for _, y in spots))


# RESTRUCTUREDTEXT

def literal(name):
    return f"``{name}``"


def latency(value):
    return "n/a" if value is None else f"{value:.3f}"


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def describe(number, path):
    stages = sorted(path["stages"], key=lambda row: -row["delay"])[:3]
    wires = sorted(path["stages"], key=lambda row: -row["length"])[:LONGEST]
    total = sum(row["length"] for row in path["stages"])
    unit_text = " to ".join(literal(unit) for unit in path["units"]) or "top level only"
    stage_text = ", ".join(
        f"{literal(row['port'] if row['instance'] == 'PIN' else row['instance'])} "
        f"({'input port' if row['cell'] == 'in' else row['cell']}) {row['delay']:.3f}" for row in stages)
    wire_text = " and ".join(f"{literal(row['net'])} {row['length']:,.0f} um" for row in wires)
    (x0, y0), (x1, y1) = path["from"], path["to"]
    origin = f" (the {' and '.join(path['origins'])} at the macro's origin)" if path["origins"] else ""
    text = (f"{number}. Units {unit_text}. Start at ({x0:.1f}, {y0:.1f}), end at ({x1:.1f}, {y1:.1f}) um, "
            f"{path['distance']:,.0f} um apart{origin}, standard cells within "
            f"{path['box'][0]:,.0f} x {path['box'][1]:,.0f} um. "
            f"Largest stages {stage_text} ns. Longest wires {wire_text} of {total:,.0f} um on the path. "
            f"Macro: {path['macro']}.")
    return textwrap.wrap(text, WIDTH, subsequent_indent="   ", break_on_hyphens=False, break_long_words=False)


def section_text(title, chosen, apart, apart_check):
    lines = [title, "-" * len(title), ""]
    rows = [[str(number), literal(path["start"]), literal(path["end"]), path["group"], f"{path['slack']:.3f}",
             latency(path["launch_latency"]), latency(path["capture_latency"]), f"{path['data_delay']:.3f}"]
            for number, path in enumerate(chosen, 1)]
    lines += list_table(["rank", "startpoint", "endpoint", "group", "slack", "launch", "capture", "data path"],
                        rows, [5, 30, 30, 10, 7, 7, 7, 7])
    for number, path in enumerate(chosen, 1):
        lines += describe(number, path)
    lines.append("")
    if apart:
        lines += [f"Worst {apart_check} checks at this corner, listed apart:", ""]
        rows = [[str(number), literal(path["start"]), literal(path["end"]), path["group"], f"{path['slack']:.3f}",
                 f"{path['data_delay']:.3f}"] for number, path in enumerate(apart, 1)]
        lines += list_table(["rank", "startpoint", "endpoint", "group", "slack", "data path"], rows,
                            [5, 36, 36, 12, 8, 8])
    return lines


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold paths of a sign-off run, "
                                                 "with wire lengths and places from the routed DEF.")
    parser.add_argument("signoff", type=Path, help="sign-off output folder (build/signoff_base)")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="routed DEF of the same layout")
    parser.add_argument("-o", "--output", type=Path, required=True, help="reStructuredText file to write")
    args = parser.parse_args()
    command = shlex.join(["scripts/worst_paths.py"] + sys.argv[1:])

    try:
        if not args.signoff.is_dir():
            raise Failure(f"{args.signoff}: no such folder")
        if not args.def_file.is_file():
            raise Failure(f"{args.def_file}: no such file")

        reports = {}
        for mode, corner, report, check, apart_check in SECTIONS:
            folder = args.signoff / "timing" / mode / corner
            for name in (report, "sta.tsv"):
                if not (folder / name).is_file():
                    raise Failure(f"{folder / name}: missing")
            file = folder / report
            paths = [analyse(path, file) for path in read_report(file)]
            expected = "max" if check == "setup" else "min"
            for path in paths:
                if path["type"] != expected:
                    raise Failure(f"{file}:{path['line']}: path type {path['type']} in a {check} report")
            slacks = read_endpoint_slacks(folder / "sta.tsv")
            chosen, apart = worst(paths, check), worst(paths, apart_check)
            confirm(chosen, slacks, check, file)
            confirm(apart, slacks, apart_check, file)
            if not chosen:
                raise Failure(f"{file}: no {check} paths")
            reports[(mode, corner, check)] = (file, chosen, apart, apart_check)

        wanted = {key(row) for file, chosen, _, _ in reports.values() for path in chosen
                  for row in path["data"] if row["output"]}
        layout = read_def(args.def_file, wanted)
        for file, chosen, _, _ in reports.values():
            for path in chosen:
                place_on_layout(path, layout, file)
    except Failure as error:
        print(f"worst_paths: {error}", file=sys.stderr)
        return 1

    title = f"Worst paths of {args.signoff}"
    lines = [f".. generated by {command}; do not edit", "", title, "=" * len(title), ""]
    for paragraph in (
            f"These are the worst timing paths of the sign-off run in ``{args.signoff}``, with wire lengths "
            f"and places from ``{args.def_file}``. Times are in ns and lengths in um. Launch and capture are "
            "the clock latencies from the clock edge to the register's clock pin, or to the reference pin "
            "of an input or output delay, and n/a where a path delay replaces the capture clock. The data "
            "path runs from the launch clock pin, or from the input delay, to the endpoint. A wire is the "
            "routed length of the net that a stage drives, and a place is a cell's placement origin.",
            "The reports hold only the worst paths of each path group, so the worst three of a check are "
            "taken over all groups and confirmed against the endpoint slacks in ``sta.tsv``. Recovery and "
            "removal checks are listed apart, after the paths of their corner."):
        lines += textwrap.wrap(paragraph, WIDTH, break_on_hyphens=False, break_long_words=False) + [""]
    for mode, corner, check in reports:
        file, chosen, apart, apart_check = reports[(mode, corner, check)]
        title = f"{check.capitalize()}, {mode}, {corner}"
        lines += section_text(title, chosen, apart, apart_check)
    args.output.write_text("\n".join(lines).rstrip("\n") + "\n")
    print(f"wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
