#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

FLAT_SCRIPT = Path(__file__).resolve().parent / "flat_ports.tcl"
TOLERANCE_PS = 15.0
SESSION_LIMIT_S = 3600

# Liberty names of the standard cells and the SRAMs at each corner
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}

# timing types as the flat session names the figures
CHECKS = {
    "setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
    "recovery_rising": ("setup", "rise"), "recovery_falling": ("setup", "fall"),
    "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall"),
    "removal_rising": ("hold", "rise"), "removal_falling": ("hold", "fall"),
}
DELAYS = {"rising_edge": "rise", "falling_edge": "fall"}
NON_ARCS = {"min_pulse_width", "minimum_period", "max_clock_tree_path", "min_clock_tree_path"}
TRANSITIONS = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}


# LIBERTY

class Group:
    def __init__(self, kind, names):
        self.kind, self.names = kind, names
        self.attributes, self.complex, self.groups = {}, {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def read_liberty(path):
    return read_liberty_text(Path(path).read_text(), path)


def read_liberty_text(text, path="liberty"):
    """The library group of a Liberty text, with simple and complex attributes."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    tokens = TOKEN.findall(text)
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
                current.append(token.strip('"'))
        if current:
            values.append(" ".join(current))
        return values

    def body(group):
        while (token := take()) != "}":
            if token == ";":
                continue
            following = tokens[position] if position < len(tokens) else ""
            if following == ":":
                take(":")
                value = []
                while tokens[position] not in (";", "}"):
                    value.append(take().strip('"'))
                group.attributes[token] = " ".join(value)
            elif following == "(":
                names = arguments()
                if position < len(tokens) and tokens[position] == "{":
                    take("{")
                    child = Group(token, names)
                    body(child)
                    group.groups.append(child)
                else:
                    group.complex[token] = names
            else:
                raise ValueError(f"{path}: unread token '{token}'")

    if take() != "library":
        raise ValueError(f"{path}: no library group")
    library = Group("library", arguments())
    take("{")
    body(library)
    return library


def numbers(values):
    return [float(v) for v in ",".join(values).replace(" ", "").split(",") if v]


class Table:
    """A lookup table with its variables, indices and values, read as a timer does."""

    def __init__(self, group, templates):
        variables, indices = templates.get(group.names[0] if group.names else "scalar", ([], []))
        self.variables = list(variables)
        self.indices = [list(index) for index in indices]
        for number in (1, 2, 3):
            if f"index_{number}" in group.complex:
                while len(self.indices) < number:
                    self.indices.append([])
                self.indices[number - 1] = numbers(group.complex[f"index_{number}"])
        values = group.complex.get("values")
        if values is None:
            raise ValueError(f"table {group.kind} has no values")
        rows = [numbers([row]) for row in values]
        self.values = [value for row in rows for value in row]
        expected = 1
        for index in self.indices:
            expected *= len(index)
        if len(self.values) != expected or len(self.indices) != len(self.variables):
            raise ValueError(f"table {group.kind} has {len(self.values)} values for indices of "
                             f"{'x'.join(str(len(i)) for i in self.indices) or 'one'}")

    def lookup(self, point):
        """The value at point (variable -> number), linear between and beyond the index points."""
        if not self.variables:
            return self.values[0]
        weights = []
        for variable, index in zip(self.variables, self.indices):
            if variable not in point:
                raise ValueError(f"no value for the table variable {variable}")
            x = point[variable]
            if len(index) == 1:
                weights.append([(0, 1.0)])
                continue
            upper = next((i for i in range(1, len(index)) if x <= index[i]), len(index) - 1)
            lower = upper - 1
            fraction = (x - index[lower]) / (index[upper] - index[lower])
            weights.append([(lower, 1.0 - fraction), (upper, fraction)])
        strides = [1] * len(self.indices)
        for number in range(len(self.indices) - 2, -1, -1):
            strides[number] = strides[number + 1] * len(self.indices[number + 1])
        total = 0.0

        def add(level, offset, weight):
            nonlocal total
            if level == len(weights):
                total += weight * self.values[offset]
                return
            for position, part in weights[level]:
                add(level + 1, offset + position * strides[level], weight * part)

        add(0, 0, 1.0)
        return total


def expand_bus(name, bus):
    """Bit names of a pin group inside a bus: full names, bare indices or ranges."""
    match = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", name)
    if match:
        stem, high, low = match.group(1) or bus, int(match.group(2)), int(match.group(3))
        step = 1 if low >= high else -1
        return [f"{stem}[{i}]" for i in range(high, low + step, step)]
    if re.fullmatch(r"\d+", name):
        return [f"{bus}[{name}]"]
    return [name]


def model_arcs(path, top):
    """Pins (name -> direction) and arcs of the model's cell: key -> (value, timing type).

    Keys are (port, kind, clock, clock edge, port transition), as in the flat
    results. Tables are read at zero slew and, for delays, at the pin's own
    capacitance, which is a load of zero beyond the pin. Where several groups
    give one key, setup, hold and max take the largest and min the smallest,
    as a timer does with parallel arcs.
    """
    library = read_liberty(path)
    templates = {}
    for group in library.find("lu_table_template"):
        variables = [group.attributes[f"variable_{n}"] for n in (1, 2, 3) if f"variable_{n}" in group.attributes]
        indices = [numbers(group.complex[f"index_{n}"]) for n in (1, 2, 3) if f"index_{n}" in group.complex]
        templates[group.names[0]] = (variables, indices)
    cells = [cell for cell in library.find("cell") if top in cell.names]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells named {top}")

    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins += [(name, group) for name in group.names]
        elif group.kind == "bus":
            for member in group.find("pin"):
                for name in member.names:
                    pins += [(bit, member) for bit in expand_bus(name, group.names[0])]

    directions, arcs, skipped = {}, {}, []
    for name, pin in pins:
        directions[name] = pin.attributes.get("direction", "")
        load = {"rise": float(pin.attributes.get("rise_capacitance", pin.attributes.get("capacitance", 0.0))),
                "fall": float(pin.attributes.get("fall_capacitance", pin.attributes.get("capacitance", 0.0)))}
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            if kind in NON_ARCS:
                continue
            if kind not in CHECKS and kind not in DELAYS:
                skipped.append(f"{name}: a {kind} arc, which this check does not compare")
                continue
            for clock in timing.attributes.get("related_pin", "").split():
                for table in timing.groups:
                    if table.kind not in TRANSITIONS:
                        continue
                    transition = TRANSITIONS[table.kind]
                    lookup = Table(table, templates)
                    if kind in CHECKS:
                        check, edge = CHECKS[kind]
                        value = lookup.lookup({"related_pin_transition": 0.0, "constrained_pin_transition": 0.0})
                        merge(arcs, (name, check, clock, edge, transition), value, kind, max)
                    else:
                        edge = DELAYS[kind]
                        value = lookup.lookup({"input_net_transition": 0.0,
                                               "total_output_net_capacitance": load[transition]})
                        merge(arcs, (name, "max", clock, edge, transition), value, kind, max)
                        merge(arcs, (name, "min", clock, edge, transition), value, kind, min)
    return directions, arcs, skipped


def merge(arcs, key, value, kind, pick):
    if key in arcs:
        value = pick(value, arcs[key][0])
    arcs[key] = (value, kind)


# FLAT TIMING

def read_flat(path):
    """Ports (name -> direction), arcs (key -> (value, endpoint)), SDC commands left out and problems."""
    ports, arcs, lifted, problems = {}, {}, [], []
    lines = Path(path).read_text().splitlines() if Path(path).is_file() else []
    if not lines or lines[-1] != "end":
        return ports, arcs, lifted, [f"{path}: the flat session ended early (see its log)"]
    for line in lines[:-1]:
        words = line.split()
        if words[0] == "port" and len(words) == 3:
            ports[words[1]] = words[2]
        elif words[0] == "arc" and len(words) == 8:
            arcs[tuple(words[1:6])] = (float(words[6]), words[7])
        elif words[0] == "lifted" and len(words) >= 3:
            lifted.append(f"{words[1]} on {' '.join(words[2:])} left out and timed as a plain check")
        elif words[0] == "dropped" and len(words) == 3:
            count = int(words[2])
            lifted.append(f"the SDC's {words[1]} left out ({count} command{'s' if count != 1 else ''})")
        elif words[0] == "uncovered" and len(words) == 4:
            problems.append(f"{words[1]}: a {words[2]} path to {words[3]}, which the model's arcs can't hold")
        elif words[0] == "message":
            problems.append(f"while loading: {' '.join(words[1:])}")
        else:
            problems.append(f"{path}: unread line '{line}'")
    return ports, arcs, lifted, problems


def macro_masters(netlist):
    """Cell types of the netlist that are not standard cells."""
    text = Path(netlist).read_text()
    types = set(re.findall(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", text, re.M))
    return sorted(t for t in types if not t.startswith("sg13g2_") and t not in ("module", "input", "output", "wire"))


def corner_libraries(corner, args, masters):
    if args.liberty:
        chosen = [path for name, path in args.liberty if name == corner]
        if chosen:
            return chosen
    cells, srams = CORNERS[corner]
    return [str(Path(args.cell_liberty_dir) / f"sg13g2_stdcell_{cells}.lib")] + \
           [str(Path(args.macro_liberty_dir) / f"{master}_{srams}.lib") for master in masters]


def run_flat(job, args, threads):
    mode, corner, model, libraries, spef, sdc = job
    name = f"{mode}_{corner}"
    result = Path(args.out) / f"flat_{name}.txt"
    log = Path(args.out) / "logs" / f"flat_{name}.log"
    result.unlink(missing_ok=True)
    environment = dict(os.environ, FLAT_LIBERTY=" ".join(libraries), FLAT_NETLIST=args.netlist,
                       FLAT_TOP=args.top, FLAT_SPEF=spef, FLAT_SDC=sdc, FLAT_RESULT=str(result))
    command = [args.sta, "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(FLAT_SCRIPT)]
    try:
        with open(log, "w") as output:
            finished = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                      timeout=args.time_limit)
        code = finished.returncode
    except FileNotFoundError:
        return result, [f"no timer '{args.sta}'"]
    except subprocess.TimeoutExpired:
        return result, [f"the flat session of {name} ran past {args.time_limit} s (see {log})"]
    return result, [] if code == 0 else [f"the flat session of {name} exited with {code} (see {log})"]


# COMPARISON

def arc_label(key):
    port, kind, clock, edge, transition = key
    mark = "^" if edge == "rise" else "v"
    return f"{port} {kind} {transition} from {clock} {mark}"


def compare(model_pins, model, flat_ports, flat, tolerance):
    """Rows of every arc, the problems, the worst difference (ps, key), the number of arcs
    beyond the tolerance, the number of ports with arcs, and the ports without any."""
    problems, rows = [], []
    signals = {name for name, direction in flat_ports.items() if direction != "clock"}
    problems += [f"{name}: in the netlist, not in the model" for name in sorted(set(flat_ports) - set(model_pins))]
    problems += [f"{name}: in the model, not in the netlist" for name in sorted(set(model_pins) - set(flat_ports))]
    for name in sorted(set(flat_ports) & set(model_pins)):
        wanted = "input" if flat_ports[name] == "clock" else flat_ports[name]
        if model_pins[name] != wanted:
            problems.append(f"{name}: {model_pins[name] or 'no direction'} in the model, {wanted} in the netlist")
    worst = (0.0, None)
    for key in sorted(set(model) | set(flat)):
        if key not in model:
            problems.append(f"{arc_label(key)}: missing in the model, flat {flat[key][0]:.4f} ns")
            rows.append((key, None, flat[key][0], None, flat[key][1]))
            continue
        if key not in flat:
            problems.append(f"{arc_label(key)}: in the model only, {model[key][0]:.4f} ns")
            rows.append((key, model[key][0], None, None, ""))
            continue
        difference = (model[key][0] - flat[key][0]) * 1000.0
        rows.append((key, model[key][0], flat[key][0], difference, flat[key][1]))
        if abs(difference) > abs(worst[0]) or worst[1] is None:
            worst = (difference, key)
        if abs(difference) > tolerance:
            problems.append(f"{arc_label(key)}: model {model[key][0]:.4f} ns, flat {flat[key][0]:.4f} ns, "
                            f"{difference:+.1f} ps")
    timed = {key[0] for key in set(model) | set(flat)}
    idle = sorted(signals - timed)
    over = sum(1 for row in rows if row[3] is not None and abs(row[3]) > tolerance)
    return rows, problems, worst, over, len(timed & signals), idle


def main():
    parser = argparse.ArgumentParser(
        description="Compares a block's Liberty timing models with flat timing of its routed netlist.")
    parser.add_argument("--netlist", required=True, help="the routed netlist of the views")
    parser.add_argument("--top", required=True)
    parser.add_argument("--spef", help="the parasitics for every corner")
    parser.add_argument("--corner-spef", nargs=2, action="append", default=[], metavar=("CORNER", "SPEF"),
                        help="the parasitics of one corner, before --spef")
    parser.add_argument("--sdc", nargs=2, action="append", default=[], metavar=("MODE", "SDC"),
                        help="the model SDC of a mode")
    parser.add_argument("--model", nargs=3, action="append", default=[], metavar=("MODE", "CORNER", "LIB"),
                        help="one timing model; repeat for each mode and corner")
    parser.add_argument("--liberty", nargs=2, action="append", default=[], metavar=("CORNER", "LIB"),
                        help="a library of the corner, instead of the default cells and macros")
    parser.add_argument("--cell-liberty-dir", default=f"{os.environ.get('FLOW_HOME', '')}/platforms/ihp-sg13g2/lib")
    parser.add_argument("--macro-liberty-dir",
                        default=f"{os.environ.get('PDK_ROOT', '')}/ihp-sg13g2/libs.ref/sg13g2_sram/lib")
    parser.add_argument("--every-model-in", metavar="DIR",
                        help="fail on a Liberty file of this folder that no --model names")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS, help="ps, default %(default)s")
    parser.add_argument("--sta", default=os.environ.get("STA_EXE", "sta"))
    parser.add_argument("--threads", type=int, default=4, help="for all sessions together")
    parser.add_argument("--time-limit", type=int, default=SESSION_LIMIT_S, help="s for one session")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    (out / "logs").mkdir(parents=True, exist_ok=True)

    # JOBS
    problems = []
    sdcs = dict(args.sdc)
    spefs = dict(args.corner_spef)
    masters = macro_masters(args.netlist) if Path(args.netlist).is_file() else []
    jobs = []
    if not args.model:
        problems.append("no timing model given")
    if args.every_model_in:
        given = {Path(model).resolve() for _, _, model in args.model}
        for path in sorted(Path(args.every_model_in).glob("*.lib")):
            if path.resolve() not in given:
                problems.append(f"{path}: a model in the views that is not compared")
    for mode, corner, model in args.model:
        if corner not in CORNERS:
            problems.append(f"{model}: no corner {corner}, only {' '.join(CORNERS)}")
            continue
        spef = spefs.get(corner, args.spef)
        libraries = corner_libraries(corner, args, masters)
        needed = [args.netlist, model, *libraries]
        needed += [spef] if spef else []
        needed += [sdcs[mode]] if mode in sdcs else []
        missing = [path for path in needed if not Path(path).is_file() or Path(path).stat().st_size == 0]
        problems += [f"{path}: missing or empty" for path in missing]
        if not spef:
            problems.append(f"no parasitics for the {corner} corner")
        if mode not in sdcs:
            problems.append(f"no SDC for the mode {mode}")
        if not missing and spef and mode in sdcs:
            jobs.append((mode, corner, model, libraries, spef, sdcs[mode]))
    if problems:
        report = ["Models against flat timing, not run", "", "Problems", *[f"  {line}" for line in problems],
                  "", "MODELS CHECK FAILED"]
        (out / "compare.txt").write_text("\n".join(report) + "\n")
        print("\n".join(report))
        return 1

    # FLAT TIMING
    # Each session has one corner and one mode, since a model is written that way.
    parallel = max(1, min(args.threads, len(jobs)))
    per_session = max(1, args.threads // parallel)
    with ThreadPoolExecutor(max_workers=parallel) as pool:
        results = list(pool.map(lambda job: run_flat(job, args, per_session), jobs))

    # COMPARISON
    table, details, notes = [], [], []
    worst_by_corner = {}
    for (mode, corner, model_path, *_), (result, session_problems) in zip(jobs, results):
        label = f"{mode} {corner}"
        found = list(session_problems)
        flat_ports, flat, lifted, flat_problems = read_flat(result)
        found += flat_problems
        try:
            model_pins, model, skipped = model_arcs(model_path, args.top)
        except (OSError, ValueError, IndexError, KeyError) as error:
            model_pins, model, skipped = {}, {}, []
            found.append(f"{model_path}: {error}")
        found += skipped
        rows, compared, worst, over, ports, idle = compare(model_pins, model, flat_ports, flat, args.tolerance)
        if flat_ports and model_pins:
            found += compared
        elif not found:
            found.append("no ports to compare")
        with open(out / f"arcs_{mode}_{corner}.csv", "w") as file:
            file.write("port,arc,clock,edge,transition,model_ns,flat_ns,difference_ps,flat_endpoint\n")
            for key, model_value, flat_value, difference, endpoint in rows:
                cells = [f"{v:.5f}" if isinstance(v, float) else "" for v in (model_value, flat_value)]
                file.write(",".join([*key, *cells, f"{difference:+.2f}" if difference is not None else "",
                                     endpoint]) + "\n")
        worst_text = f"{worst[0]:+.1f}" if worst[1] else "-"
        arc_text = arc_label(worst[1]) if worst[1] else "-"
        table.append((mode, corner, f"{ports}/{len([p for p in flat_ports.values() if p != 'clock'])}",
                      str(len(rows)), str(over), worst_text, arc_text, "FAIL" if found else "pass"))
        if worst[1] and (corner not in worst_by_corner or abs(worst[0]) > abs(worst_by_corner[corner][0])):
            worst_by_corner[corner] = (worst[0], f"{mode}: {arc_text}")
        details += [f"{label}: {line}" for line in found]
        notes += [f"{label}: {line}" for line in lifted]
        if idle:
            notes.append(f"{label}: no arcs on either side for {len(idle)} ports: {' '.join(idle)}")

    # REPORT
    header = ("mode", "corner", "ports", "arcs", "over", "worst (ps)", "worst arc", "result")
    widths = [max(len(row[i]) for row in [header, *table]) for i in range(len(header))]
    lines = [f"Models against flat timing, tolerance {args.tolerance:g} ps (model minus flat)", ""]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header, *table]]
    lines += ["", "Worst difference per corner"]
    lines += [f"  {corner:<5} {value:+.1f} ps  {where}" for corner, (value, where) in worst_by_corner.items()]
    if not worst_by_corner:
        lines.append("  none, no arc was compared")
    if notes:
        lines += ["", "Notes", *[f"  {line}" for line in notes]]
    if details:
        lines += ["", "Problems", *[f"  {line}" for line in details]]
    lines += ["", f"MODELS CHECK {'FAILED' if details else 'PASSED'}"]
    (out / "compare.txt").write_text("\n".join(lines) + "\n")

    # the whole list stays in compare.txt
    if len(details) > 60:
        cut = lines.index("Problems") + 61
        lines[cut:-2] = [f"  ... {len(details) - 60} more, see {out / 'compare.txt'}"]
    print("\n".join(lines))
    return 1 if details else 0


if __name__ == "__main__":
    sys.exit(main())
