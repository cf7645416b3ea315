#!/usr/bin/env python3
import argparse
import itertools
import json
import os
import re
import subprocess
import sys
import tempfile
import traceback
from collections import deque
from pathlib import Path

MACRO_PATTERN = re.compile(r"RM_IHPSG13_1P_")
DEFAULT_DOMAINS = ("clk_core=rst_core_n", "clk_reg=rst_reg_n")
DEFAULT_HOLDS = "test_mode=0,scan_en=0"
LISTED_NAMES = 12


class CheckError(Exception):
    pass


# LIBERTY
class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+)',
                           re.S)


def liberty_tokens(text):
    tokens = []
    for match in LIBERTY_TOKEN.finditer(text):
        string, punctuation, word = match.groups()
        if string is not None:
            tokens.append(("word", string[1:-1].replace("\\\n", " ")))
        elif punctuation is not None:
            tokens.append((punctuation, punctuation))
        elif word is not None:
            tokens.append(("word", word))
    return tokens


def parse_liberty(path):
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        raise CheckError(f"cannot read Liberty {path}: {error}")
    tokens = liberty_tokens(text)
    position = 0
    root = Group("file", [])
    stack = [root]

    def expect(kind):
        nonlocal position
        if position >= len(tokens) or tokens[position][0] != kind:
            found = tokens[position][1] if position < len(tokens) else "end of file"
            raise CheckError(f"{path}: expected '{kind}' near token {position} ({found!r})")
        position += 1
        return tokens[position - 1][1]

    while position < len(tokens):
        kind = tokens[position][0]
        if kind == "}":
            if len(stack) == 1:
                raise CheckError(f"{path}: unbalanced '}}'")
            stack.pop()
            position += 1
            continue
        if kind == ";":
            position += 1
            continue
        name = expect("word")
        if position < len(tokens) and tokens[position][0] == ":":
            position += 1
            # Some macro files end a simple attribute at the line without a semicolon
            stack[-1].attributes[name] = expect("word")
            continue
        expect("(")
        arguments = []
        while position < len(tokens) and tokens[position][0] != ")":
            if tokens[position][0] != ",":
                arguments.append(tokens[position][1])
            position += 1
        expect(")")
        if position < len(tokens) and tokens[position][0] == "{":
            position += 1
            group = Group(name, arguments)
            stack[-1].groups.append(group)
            stack.append(group)
        else:
            stack[-1].attributes.setdefault(name, arguments)
    if len(stack) != 1:
        raise CheckError(f"{path}: unclosed group {stack[-1].kind}")
    return root


# BOOLEAN FUNCTIONS
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]\.]*)|([01])|(.))")


def parse_function(text):
    tokens = []
    for match in FUNCTION_TOKEN.finditer(text):
        name, constant, operator = match.groups()
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif operator and operator.strip():
            tokens.append(("op", operator))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def primary():
        nonlocal position
        kind, value = peek()
        if kind == "op" and value == "!":
            position += 1
            node = ("not", primary())
        elif kind == "op" and value == "(":
            position += 1
            node = either()
            if peek() != ("op", ")"):
                raise CheckError(f"unbalanced function {text!r}")
            position += 1
        elif kind == "name":
            position += 1
            node = ("var", value)
        elif kind == "const":
            position += 1
            node = ("const", value)
        else:
            raise CheckError(f"unreadable function {text!r}")
        while peek() == ("op", "'"):
            position += 1
            node = ("not", node)
        return node

    def exclusive():
        nonlocal position
        node = primary()
        while peek() == ("op", "^"):
            position += 1
            node = ("xor", node, primary())
        return node

    def both():
        nonlocal position
        node = exclusive()
        while True:
            kind, value = peek()
            if kind == "op" and value in "*&":
                position += 1
            elif not (kind in ("name", "const") or (kind == "op" and value in "!(")):
                return node
            node = ("and", node, exclusive())

    def either():
        nonlocal position
        node = both()
        while peek()[0] == "op" and peek()[1] in "+|":
            position += 1
            node = ("or", node, both())
        return node

    tree = either()
    if position != len(tokens):
        raise CheckError(f"unreadable function {text!r}")
    return tree


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(node) for node in tree[1:]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# CELL KINDS
class CellKind:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind                # comb, flop, latch, gate, macro, load
        self.inputs = []
        self.outputs = []
        self.tables = {}                # output -> truth table over inputs
        self.depends = {}               # output -> inputs that can change it
        self.roles = {}                 # input -> clock, async, data, scan
        self.clock_output = None


def pin_names(group):
    return [name.strip() for name in group.arguments]


def cell_kind(cell):
    name = cell.arguments[0]
    pins = {}
    for pin in cell.children("pin"):
        for pin_name in pin_names(pin):
            pins[pin_name] = pin
    directions = {pin_name: pin.attributes.get("direction", "") for pin_name, pin in pins.items()}
    inputs = sorted(pin for pin, direction in directions.items() if direction == "input")
    outputs = sorted(pin for pin, direction in directions.items() if direction == "output")
    scan_pins = set()
    for pin_name, pin in pins.items():
        if pin.attributes.get("nextstate_type") in ("scan_in", "scan_enable"):
            scan_pins.add(pin_name)
    for test_cell in cell.children("test_cell"):
        for pin in test_cell.children("pin"):
            if pin.attributes.get("signal_type") in ("test_scan_in", "test_scan_enable"):
                scan_pins.update(pin_names(pin))

    if MACRO_PATTERN.match(name):
        kind = CellKind(name, "macro")
        kind.roles = {pin: "data" for pin in inputs}
        return kind

    if "clock_gating_integrated_cell" in cell.attributes:
        kind = CellKind(name, "gate")
        for pin_name, pin in pins.items():
            if pin.attributes.get("clock_gate_clock_pin") == "true":
                kind.roles[pin_name] = "clock"
            elif pin.attributes.get("clock_gate_enable_pin") == "true":
                kind.roles[pin_name] = "data"
            elif pin.attributes.get("clock_gate_test_pin") == "true":
                kind.roles[pin_name] = "scan"
            elif pin.attributes.get("clock_gate_out_pin") == "true":
                kind.clock_output = pin_name
        if kind.clock_output is None or "clock" not in kind.roles.values():
            raise CheckError(f"clock gate {name} has no clock or gated clock pin in the Liberty")
        kind.inputs, kind.outputs = inputs, outputs
        return kind

    storage = cell.children("ff") + cell.children("latch")
    if storage:
        if len(storage) != 1:
            raise CheckError(f"cell {name} has {len(storage)} storage groups")
        group = storage[0]
        kind = CellKind(name, "flop" if group.kind == "ff" else "latch")
        state = set(pin_names(group))
        clock_text = group.attributes.get("clocked_on" if group.kind == "ff" else "enable", "")
        data_text = group.attributes.get("next_state" if group.kind == "ff" else "data_in", "")
        if not clock_text or not data_text:
            raise CheckError(f"cell {name} has a storage group without clock or data")
        for pin in variables(parse_function(clock_text)):
            kind.roles[pin] = "clock"
        for attribute in ("clear", "preset"):
            if attribute in group.attributes:
                for pin in variables(parse_function(group.attributes[attribute])):
                    kind.roles[pin] = "async"
        for pin in variables(parse_function(data_text)) - state:
            kind.roles.setdefault(pin, "scan" if pin in scan_pins else "data")
        unknown = set(inputs) - set(kind.roles)
        if unknown:
            raise CheckError(f"cell {name} has inputs without a role: {' '.join(sorted(unknown))}")
        kind.inputs, kind.outputs = inputs, outputs
        return kind

    if cell.children("statetable"):
        raise CheckError(f"cell {name} has a state table and is no clock gate")
    if not outputs:
        kind = CellKind(name, "load")
        kind.inputs = inputs
        return kind

    kind = CellKind(name, "comb")
    kind.inputs, kind.outputs = inputs, outputs
    if len(inputs) > 10:
        raise CheckError(f"cell {name} has too many inputs for a truth table")
    for output in outputs:
        text = pins[output].attributes.get("function")
        if not text:
            raise CheckError(f"output {name}/{output} has no function")
        tree = parse_function(text)
        names = variables(tree)
        three_state = pins[output].attributes.get("three_state")
        if three_state:
            names |= variables(parse_function(three_state))
        if not names <= set(inputs):
            raise CheckError(f"output {name}/{output} depends on {' '.join(sorted(names - set(inputs)))}")
        table = 0
        for index, bits in enumerate(itertools.product((0, 1), repeat=len(inputs))):
            if evaluate(tree, dict(zip(inputs, bits))):
                table |= 1 << index
        kind.tables[output] = table
        # A three-state enable can always change the output, so it stays in the cone
        kind.depends[output] = sorted(names if three_state else sensitive(kind, output, {}))
    return kind


def sensitive(kind, output, known):
    table = kind.tables[output]
    count = len(kind.inputs)
    free = [index for index, pin in enumerate(kind.inputs) if pin not in known]
    result = []
    for position in free:
        weight = 1 << (count - 1 - position)
        for bits in itertools.product((0, 1), repeat=count):
            if bits[position]:
                continue
            if any(bits[index] != known[pin] for index, pin in enumerate(kind.inputs) if pin in known):
                continue
            index = int("".join(map(str, bits)), 2) if count else 0
            if (table >> index & 1) != (table >> (index + weight) & 1):
                result.append(kind.inputs[position])
                break
    return result


def constant_output(kind, output, known):
    table = kind.tables[output]
    count = len(kind.inputs)
    seen = set()
    for bits in itertools.product((0, 1), repeat=count):
        if any(bits[index] != known[pin] for index, pin in enumerate(kind.inputs) if pin in known):
            continue
        index = int("".join(map(str, bits)), 2) if count else 0
        seen.add(table >> index & 1)
        if len(seen) > 1:
            return None
    return seen.pop() if seen else None


def read_kinds(paths):
    kinds = {}
    for path in paths:
        library = parse_liberty(path)
        for top in library.children("library"):
            for cell in top.children("cell"):
                kinds[cell.arguments[0]] = cell_kind(cell)
    if not kinds:
        raise CheckError("no cells in the Liberty files")
    return kinds


# NETLIST
def read_netlist(path, liberty, top, yosys, timeout):
    if not Path(path).is_file():
        raise CheckError(f"netlist {path} does not exist")
    with tempfile.TemporaryDirectory(prefix="reset_crossings_") as folder:
        output = Path(folder) / "netlist.json"
        script = [f'read_liberty -lib "{library}"' for library in liberty]
        script += [f'read_verilog "{path}"',
                   f"hierarchy -check -top {top}" if top else "hierarchy -check -auto-top",
                   f'write_json "{output}"']
        (Path(folder) / "read.ys").write_text("\n".join(script) + "\n")
        try:
            run = subprocess.run([yosys, "-q", "-s", str(Path(folder) / "read.ys")], capture_output=True,
                                 text=True, timeout=timeout)
        except FileNotFoundError:
            raise CheckError(f"netlist reader {yosys} is not installed")
        except subprocess.TimeoutExpired:
            raise CheckError(f"netlist reader took more than {timeout} s on {path}")
        if run.returncode != 0 or not output.is_file():
            message = (run.stderr.strip() or run.stdout.strip()).splitlines()[-3:]
            raise CheckError(f"netlist reader failed on {path}: {' / '.join(message)}")
        design = json.loads(output.read_text())
    modules = {name: module for name, module in design["modules"].items()
               if not module.get("attributes", {}).get("blackbox")}
    tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
    if len(modules) != 1 or len(tops) != 1:
        raise CheckError(f"{path} must hold one flat module, found {' '.join(sorted(modules)) or 'none'}")
    return tops[0], modules[tops[0]]


class Design:
    def __init__(self, module, kinds):
        self.cells = {}                 # name -> (kind, {pin: bit})
        self.driver = {}                # bit -> (cell, pin) or (None, port)
        self.loads = {}                 # bit -> [(cell, pin)]
        self.ports = {}                 # port -> [bits]
        self.names = {}                 # bit -> net name
        for port, entry in module["ports"].items():
            self.ports[port] = entry["bits"]
            if entry["direction"] == "input":
                for bit in entry["bits"]:
                    self.driver[bit] = (None, port)
        for name, entry in module.get("netnames", {}).items():
            for bit in entry["bits"]:
                if isinstance(bit, int) and (bit not in self.names or not entry.get("hide_name")):
                    self.names.setdefault(bit, name)
        unknown = set()
        for name, entry in module["cells"].items():
            kind = kinds.get(entry["type"])
            if kind is None:
                unknown.add(entry["type"])
                continue
            pins = {}
            for pin, bits in entry["connections"].items():
                for index, bit in enumerate(bits):
                    pins[pin if len(bits) == 1 else f"{pin}[{index}]"] = bit
            self.cells[name] = (kind, pins)
            for pin, bit in pins.items():
                if not isinstance(bit, int):
                    continue
                if base_pin(pin) in kind.outputs:
                    if bit in self.driver:
                        raise CheckError(f"net {self.net(bit)} has two drivers")
                    self.driver[bit] = (name, pin)
                else:
                    self.loads.setdefault(bit, []).append((name, pin))
        if unknown:
            raise CheckError(f"cells not described by the Liberty: {' '.join(sorted(unknown))}")

    def net(self, bit):
        return self.names.get(bit, f"#{bit}")


def base_pin(pin):
    return pin.split("[")[0]


# CONSTANTS
def propagate(design, holds):
    values = {}
    for port, value in holds.items():
        if port not in design.ports:
            raise CheckError(f"held port {port} is not a port of the netlist")
        for bit in design.ports[port]:
            values[bit] = value
    live = {}
    queue = deque(name for name, (kind, pins) in design.cells.items()
                  if kind.kind == "comb" and not kind.inputs)
    for bit in list(values):
        queue.extend(name for name, _ in design.loads.get(bit, []))
    for name, (kind, pins) in design.cells.items():
        if kind.kind == "comb" and any(not isinstance(pins.get(pin), int) for pin in kind.inputs):
            queue.append(name)
    while queue:
        name = queue.popleft()
        kind, pins = design.cells[name]
        if kind.kind != "comb":
            continue
        known = {}
        for pin in kind.inputs:
            bit = pins.get(pin)
            value = net_value(bit, values)
            if value is not None:
                known[pin] = value
        live[name] = {output: sensitive(kind, output, known) for output in kind.outputs}
        for output in kind.outputs:
            bit = pins.get(output)
            if not isinstance(bit, int) or bit in values:
                continue
            value = constant_output(kind, output, known)
            if value is not None:
                values[bit] = value
                queue.extend(load for load, _ in design.loads.get(bit, []))
    return values, live


def net_value(bit, values):
    if bit == "0" or bit == "1":
        return int(bit)
    if bit is None or bit in ("x", "z"):
        return None
    return values.get(bit)


# TRACES
class Tracer:
    def __init__(self, design, values, live, clocks):
        self.design = design
        self.values = values
        self.live = live
        self.clocks = clocks
        self.clock_of = {}
        self.sources_of = {}

    def inputs_behind(self, name, output):
        kind, _ = self.design.cells[name]
        if name in self.live:
            return self.live[name][output]
        return kind.depends[output]

    def clock(self, bit, pin_label):
        path = []
        while True:
            if bit in self.clock_of:
                result = self.clock_of[bit]
                break
            if not isinstance(bit, int):
                raise CheckError(f"{pin_label} is tied to a constant, no clock")
            if bit in self.values:
                raise CheckError(f"{pin_label} is held at {self.values[bit]} in functional mode, no clock")
            if len(path) > 10000:
                raise CheckError(f"{pin_label} sits on a loop of buffers")
            path.append(bit)
            if bit not in self.design.driver:
                raise CheckError(f"{pin_label} has an undriven net {self.design.net(bit)} in its clock path")
            name, pin = self.design.driver[bit]
            if name is None:
                if pin not in self.clocks:
                    raise CheckError(f"{pin_label} is clocked from port {pin}, which is no clock")
                result = pin
                break
            kind, pins = self.design.cells[name]
            if kind.kind == "gate" and pin == kind.clock_output:
                clock_pin = next(role_pin for role_pin, role in kind.roles.items() if role == "clock")
                bit = pins.get(clock_pin)
                continue
            if kind.kind == "comb":
                inputs = self.inputs_behind(name, pin)
                if len(inputs) != 1:
                    raise CheckError(f"{pin_label} is clocked through {kind.name} {name}, "
                                     "which is no buffer, inverter or clock gate")
                bit = pins.get(inputs[0])
                continue
            raise CheckError(f"{pin_label} is clocked from {kind.name} {name}/{pin}")
        for step in path:
            self.clock_of[step] = result
        return result

    def upstream(self, bit, pin_label):
        if bit not in self.design.driver:
            raise CheckError(f"{pin_label} reaches the undriven net {self.design.net(bit)}")
        name, pin = self.design.driver[bit]
        if name is None or self.design.cells[name][0].kind != "comb":
            return []
        pins = self.design.cells[name][1]
        return [pins[input_pin] for input_pin in self.inputs_behind(name, pin)
                if isinstance(pins.get(input_pin), int) and pins[input_pin] not in self.values]

    def sources(self, bit, pin_label):
        if not isinstance(bit, int) or bit in self.values:
            return frozenset()
        entered = {bit}
        stack = [(bit, iter(self.upstream(bit, pin_label)))]
        while stack:
            current, children = stack[-1]
            for child in children:
                if child not in self.sources_of and child not in entered:
                    entered.add(child)
                    stack.append((child, iter(self.upstream(child, pin_label))))
                    break
            else:
                stack.pop()
                name, pin = self.design.driver[current]
                if name is None:
                    self.sources_of[current] = frozenset([pin])
                    continue
                # A net on a combinational loop counts the ports found so far
                ports = set()
                for child in self.upstream(current, pin_label):
                    ports |= self.sources_of.get(child, frozenset())
                self.sources_of[current] = frozenset(ports)
        return self.sources_of[bit]

    def fanout(self, start_bits):
        # Each pin reached is marked direct when a path of buffers and
        # inverters alone leads to it
        reached = {}
        best = {}
        queue = deque((bit, True) for bit in start_bits if isinstance(bit, int))
        for bit, _ in queue:
            best[bit] = True
        while queue:
            bit, direct = queue.popleft()
            if best.get(bit) is not direct:
                continue
            for name, pin in self.design.loads.get(bit, []):
                kind, pins = self.design.cells[name]
                if kind.kind != "comb":
                    reached[(name, pin)] = reached.get((name, pin), False) or direct
                    continue
                for output in kind.outputs:
                    inputs = self.inputs_behind(name, output)
                    if pin not in inputs:
                        continue
                    out_bit = pins.get(output)
                    if not isinstance(out_bit, int) or out_bit in self.values:
                        continue
                    out_direct = direct and len(inputs) == 1
                    if out_bit not in best or (out_direct and not best[out_bit]):
                        best[out_bit] = out_direct
                        queue.append((out_bit, out_direct))
        return reached


# CHECK
def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def pairs(text, what):
    result = {}
    for item in filter(None, (part.strip() for part in text)):
        if "=" not in item:
            raise CheckError(f"{what} {item!r} is not NAME=VALUE")
        name, value = item.split("=", 1)
        result[name.strip()] = value.strip()
    return result


def check(arguments):
    domains = pairs(arguments.domain or DEFAULT_DOMAINS, "domain")
    holds = {port: int(value) for port, value in pairs(arguments.hold.split(","), "hold").items()
             if value in ("0", "1")}
    if len(holds) != len([part for part in arguments.hold.split(",") if part.strip()]):
        raise CheckError(f"held values must be 0 or 1: {arguments.hold}")

    kinds = read_kinds(arguments.liberty)
    top, module = read_netlist(arguments.netlist, arguments.liberty, arguments.top, arguments.yosys,
                               arguments.timeout)
    design = Design(module, kinds)
    for port in list(domains) + list(domains.values()):
        if port not in design.ports:
            raise CheckError(f"port {port} is not a port of {top}")
    values, live = propagate(design, holds)
    tracer = Tracer(design, values, live, set(domains))

    # Clock of every register
    registers = {}
    problems = []
    for name, (kind, pins) in sorted(design.cells.items()):
        if kind.kind not in ("flop", "latch", "gate", "macro"):
            continue
        clock_pins = [pin for pin in pins if kind.roles.get(base_pin(pin)) == "clock"]
        if kind.kind == "macro":
            registers[name] = None
            continue
        if not clock_pins:
            problems.append(f"{kind.name} {name} has no clock pin connected")
            continue
        try:
            found = {tracer.clock(pins[pin], f"{name}/{pin}") for pin in clock_pins}
        except CheckError as error:
            problems.append(str(error))
            continue
        if len(found) != 1:
            problems.append(f"{name} is clocked from {' and '.join(sorted(found))}")
            continue
        registers[name] = found.pop()
    if problems:
        raise CheckError(f"{len(problems)} registers without a clock, first: " + "; ".join(problems[:5]))
    flops = {name: domain for name, domain in registers.items()
             if design.cells[name][0].kind in ("flop", "latch")}
    if not flops:
        raise CheckError(f"no flip-flops in {arguments.netlist}")

    # Foreign copies
    copies = []
    for name, domain in sorted(flops.items()):
        kind, pins = design.cells[name]
        ports = set()
        for pin, bit in pins.items():
            if kind.roles.get(base_pin(pin)) == "async":
                ports |= tracer.sources(bit, f"{name}/{pin}")
        foreign = sorted(port for port in ports
                         if port in domains.values() and port != domains[domain])
        if foreign:
            copies.append((name, domain, foreign))

    # Samplers behind each copy
    lines = []
    failed = False
    for name, domain, foreign in copies:
        kind, pins = design.cells[name]
        outputs = [bit for pin, bit in pins.items() if base_pin(pin) in kind.outputs]
        reached = tracer.fanout(outputs)
        samplers = {}
        async_loads = set()
        clock_loads = set()
        for (cell, pin), direct in reached.items():
            role = design.cells[cell][0].roles.get(base_pin(pin))
            if role == "data":
                samplers[cell] = samplers.get(cell, False) or direct
            elif role == "async":
                async_loads.add(cell)
            elif role == "clock":
                clock_loads.add(cell)
        if len(samplers) > 1:
            verdict = "VIOLATION"
        elif samplers and not next(iter(samplers.values())):
            verdict = "VIOLATION (sampled through logic)"
        else:
            verdict = "ok"
        failed |= verdict != "ok"
        lines.append(f"copy {name} domain {domain} cleared by {' '.join(foreign)}: "
                     f"{len(samplers)} {'flip-flop' if len(samplers) == 1 else 'flip-flops'} behind it, {verdict}")
        shown = len(samplers) if verdict == "ok" or arguments.all else LISTED_NAMES
        for cell in sorted(samplers, key=natural)[:shown]:
            lines.append(f"    {cell} ({registers[cell] or 'macro'})")
        if len(samplers) > shown:
            lines.append(f"    and {len(samplers) - shown} more")
        if async_loads or clock_loads:
            lines.append(f"    also {len(async_loads)} asynchronous and {len(clock_loads)} clock pins")

    # Report
    counts = {}
    for domain in flops.values():
        counts[domain] = counts.get(domain, 0) + 1
    gates = sum(1 for kind, _ in design.cells.values() if kind.kind == "gate")
    macros = sum(1 for kind, _ in design.cells.values() if kind.kind == "macro")
    print(f"netlist {arguments.netlist} (top {top})")
    print("held " + (" ".join(f"{port}={value}" for port, value in sorted(holds.items())) or "nothing"))
    print("flip-flops " + " ".join(f"{domain} {counts.get(domain, 0)}" for domain in sorted(domains))
          + f", clock gates {gates}, macros {macros}")
    print(f"foreign reset copies {len(copies)}")
    for line in lines:
        print(line)
    if arguments.expect_copies is not None and len(copies) != arguments.expect_copies:
        print(f"expected {arguments.expect_copies} foreign reset copies, found {len(copies)}")
        failed = True
    return not failed


def main():
    parser = argparse.ArgumentParser(description="Checks that a reset copied from the other clock domain "
                                                 "is sampled by one flip-flop only.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True,
                        help="cell Liberty; repeat for the macros")
    parser.add_argument("--domain", action="append",
                        help="CLOCK=RESET, a clock port and its own reset port "
                             f"(default {' '.join(DEFAULT_DOMAINS)})")
    parser.add_argument("--hold", default=DEFAULT_HOLDS,
                        help=f"ports held in functional mode, PORT=0|1 separated by commas (default {DEFAULT_HOLDS})")
    parser.add_argument("--expect-copies", type=int, help="number of foreign reset copies the design has")
    parser.add_argument("--all", action="store_true", help="list every flip-flop behind a copy")
    parser.add_argument("--top")
    parser.add_argument("--yosys", default=os.environ.get("YOSYS", "yosys"))
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the netlist reader")
    arguments = parser.parse_args()
    try:
        passed = check(arguments)
    except CheckError as error:
        print(f"error: {error}")
        passed = False
    except Exception as error:
        traceback.print_exc()
        print(f"error: {type(error).__name__}: {error}")
        passed = False
    print("RESET CROSSINGS PASS" if passed else "RESET CROSSINGS FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
