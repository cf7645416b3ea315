#!/usr/bin/env python3
"""Finds the logic that a functional ECO copies into a routed netlist.

Every net of the routed netlist and of the new synthesized netlist is
simulated on the same random values of the sources (ports, register and macro
outputs, matched by name; new registers get values of their own). A register
is changed when its data or reset input differs from the routed one. The
input cones of the new and changed registers are copied from the new netlist
back to the first net that the routed netlist already carries with the same
values. Nets that are nearly constant on the random values are always
copied, since a few random values cannot tell them from a constant.
"""
import argparse
import random
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "L_HI", "L_LO", "GCLK", "A_DOUT", "SUM", "COUT"}
SCAN_TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}
REGISTER_DATA_PINS = ("D", "RESET_B")


class Netlist:
    def __init__(self, path):
        self.cells = {}          # name -> (master, {pin: net})
        self.driver = {}         # net -> (cell, pin) or ("<port>", name)
        self.inputs = set()
        self.parse(Path(path).read_text())

    @staticmethod
    def name(token):
        token = token.strip()
        if token.startswith("\\"):
            return token[1:].strip()
        return token

    def parse(self, text):
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "wire", "inout"):
                rest = statement[len(head):].strip()
                width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
                names = [self.name(part) for part in (width.group(3) if width else rest).split(",")]
                if head == "input":
                    for base in names:
                        if width:
                            high, low = int(width.group(1)), int(width.group(2))
                            for bit in range(min(high, low), max(high, low) + 1):
                                self.inputs.add(f"{base}[{bit}]")
                        else:
                            self.inputs.add(base)
                continue
            if head == "assign":
                raise SystemExit(f"eco_cones.py: assignments are not handled: {statement[:80]}")
            match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise SystemExit(f"eco_cones.py: unread statement: {statement[:80]}")
            master, cell, pins = match.group(1), self.name(match.group(2)), match.group(3)
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", pins):
                if net.startswith("{"):
                    bits = [self.name(part) for part in net.strip("{}").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        if bit:
                            connections[f"{pin}[{index}]"] = bit
                    continue
                net = self.name(net)
                if net:
                    connections[pin] = net
            self.cells[cell] = (master, connections)
        for cell, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                if is_output(pin):
                    self.driver[net] = (cell, pin)
        for port in self.inputs:
            self.driver.setdefault(port, ("<port>", port))


def is_output(pin):
    return pin.split("[")[0] in OUTPUT_PINS


def is_register(master):
    return re.match(r"sg13g2_s?df", master) is not None


def is_buffer(master):
    return re.match(r"sg13g2_buf_\d+$", master) is not None


def is_source(master):
    return is_register(master) or master.startswith("RM_") or master.startswith("sg13g2_slgcp") \
        or master.startswith("sg13g2_tie")


def base_master(master):
    return re.sub(r"_\d+$", "", master)


def liberty_functions(path):
    """Output pin functions of every combinational cell, as Python expressions."""
    functions = {}
    cell = None
    pin = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell, pin = match.group(1), None
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            text = match.group(1)
            if "IQ" in text:
                continue
            expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
            functions.setdefault(cell, {})[pin] = expression
    return functions


class Simulator:
    """Values of every net on WIDTH random source values, bit-parallel."""

    def __init__(self, netlist, functions, sources, width):
        self.netlist = netlist
        self.functions = functions
        self.sources = sources          # key -> value
        self.width = width
        self.mask = (1 << width) - 1
        self.values = {"1'b0": 0, "1'b1": self.mask}

    def source_key(self, cell, pin):
        master = self.netlist.cells[cell][0]
        if master.startswith("sg13g2_tie"):
            return None
        if is_register(master):
            return ("register", cell)
        return ("cell", cell, pin)

    def source(self, key):
        if key not in self.sources:
            self.sources[key] = random.getrandbits(self.width)
        return self.sources[key]

    def of(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(top)
            if driver is None:
                raise SystemExit(f"eco_cones.py: net {top} has no driver")
            cell, pin = driver
            if cell == "<port>":
                self.values[top] = self.source(("port", pin))
                stack.pop()
                continue
            master, connections = self.netlist.cells[cell]
            if master.startswith("sg13g2_tie"):
                self.values[top] = self.mask if pin == "L_HI" else 0
                stack.pop()
                continue
            if is_source(master) or master not in self.functions:
                value = self.source(self.source_key(cell, pin) if not is_register(master) else ("register", cell))
                self.values[top] = value ^ self.mask if pin == "Q_N" else value
                stack.pop()
                continue
            inputs = {p: n for p, n in connections.items() if not is_output(p)}
            waiting = [n for n in inputs.values() if n not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            scope = {p: self.values[n] for p, n in inputs.items()}
            value = eval(self.functions[master][pin], {}, scope)
            self.values[top] = value & self.mask
            stack.pop()
        return self.values[net]


def tcl_word(text):
    if re.search(r"[{}\\\s]", text):
        raise SystemExit(f"eco_cones.py: name {text!r} can't be written as a Tcl word")
    return "{" + text + "}"


def tcl_reference(reference):
    kind, value = next(iter(reference.items()))
    if kind == "net":
        return "net {" + " ".join(tcl_word(net) for net in value) + "}"
    return "new " + tcl_word(value)


def tcl_data(registers, rewired, cells):
    """The copy as Tcl lists: name, master and {pin kind net} for each cell."""
    lines = ["# generated by scripts/eco_cones.py", "set eco_registers {"]
    for entry in registers:
        pins = " ".join("{%s %s}" % (pin, tcl_reference(ref)) for pin, ref in entry["pins"].items())
        lines.append(f"  {{{tcl_word(entry['name'])} {entry['master']} {{{pins}}}}}")
    lines += ["}", "set eco_changed {"]
    for entry in rewired:
        lines.append(f"  {{{tcl_word(entry['name'])} {entry['pin']} {{{tcl_reference(entry['to'])}}}}}")
    lines += ["}", "set eco_cells {"]
    for entry in cells:
        pins = " ".join("{%s %s}" % (pin, tcl_reference(ref)) for pin, ref in entry["pins"].items())
        lines.append(f"  {{{tcl_word(entry['name'])} {entry['master']} {{{pins}}}}}")
    lines.append("}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="the patched synthesized netlist")
    parser.add_argument("--routed", required=True, help="the released routed netlist")
    parser.add_argument("--liberty", required=True, help="cell library with the cells' functions")
    parser.add_argument("--width", type=int, default=1 << 16, help="random values simulated")
    parser.add_argument("--rounds", type=int, default=16, help="rounds of random values")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--prefix", default="eco1_", help="prefix of the copied gates and nets")
    parser.add_argument("--fanout", type=int, default=8, help="fanout limit of every net")
    parser.add_argument("--out", required=True, help="the copy as Tcl lists")
    args = parser.parse_args()

    new, routed = Netlist(args.new), Netlist(args.routed)
    functions = liberty_functions(args.liberty)

    # SIMULATION
    # Each round draws new source values and keeps a hash of every net's
    # values, so that nets are compared over all rounds at little memory.
    new_hashes = {net: [] for net in new.driver}
    routed_hashes = {net: [] for net in routed.driver}
    ones = dict.fromkeys(new.driver, 0)
    random.seed(args.seed)
    for _ in range(args.rounds):
        sources = {}
        new_values = Simulator(new, functions, sources, args.width)
        routed_values = Simulator(routed, functions, sources, args.width)
        for net, hashes in new_hashes.items():
            value = new_values.of(net)
            hashes.append(hash(value))
            ones[net] += value.bit_count()
        for net, hashes in routed_hashes.items():
            hashes.append(hash(routed_values.of(net)))
    total = args.width * args.rounds
    few = max(16, total >> 12)

    def new_sig(net):
        return ("const", net) if net in ("1'b0", "1'b1") else tuple(new_hashes[net])

    def routed_sig(net):
        return ("const", net) if net in ("1'b0", "1'b1") else tuple(routed_hashes[net])

    # NEW AND CHANGED REGISTERS
    routed_registers = {c for c, (m, _) in routed.cells.items() if is_register(m)}
    new_registers = {c for c, (m, _) in new.cells.items() if is_register(m)}
    gone = sorted(routed_registers - new_registers)
    if gone:
        raise SystemExit(f"eco_cones.py: registers missing in the new netlist: {' '.join(gone[:10])}")
    added = sorted(new_registers - routed_registers)
    changed = []
    for cell in sorted(new_registers & routed_registers):
        for pin in REGISTER_DATA_PINS:
            if new_sig(new.cells[cell][1][pin]) != routed_sig(routed.cells[cell][1][pin]):
                changed.append(cell)
                break

    # ROUTED NETS BY VALUE
    # Only nets that a gate, port or register drives are taken. Equal nets
    # (a net and its buffered copies) are all kept, so that the layout can
    # take the nearest one with room for another load.
    by_value = {}
    for net in sorted(routed.driver):
        cell = routed.driver[net][0]
        if cell != "<port>" and routed.cells[cell][0].startswith("sg13g2_tie"):
            continue
        by_value.setdefault(routed_sig(net), []).append(net)

    # LOADS
    # The kit's fanout limit of 8 holds on every net, so a routed net is
    # taken only while it has room for the loads that the copy adds to it.
    # A net without room is copied instead, which adds a gate but leaves the
    # routed net as it is.
    routed_loads = {}
    for cell, (master, connections) in routed.cells.items():
        if master == "sg13g2_antennanp" or master.startswith("sg13g2_fill"):
            continue
        for pin, net in connections.items():
            if not is_output(pin):
                routed_loads[net] = routed_loads.get(net, 0) + 1
    forced = set()

    def carried(net):
        if net in forced or net in ("1'b0", "1'b1") or ones[net] < few or total - ones[net] < few:
            return None
        return by_value.get(new_sig(net))

    def copy_cones():
        copied = {}
        reused = {}
        work = []
        for cell in added:
            for pin in REGISTER_DATA_PINS:
                work.append(new.cells[cell][1][pin])
        for cell in changed:
            work.append(new.cells[cell][1]["D"])
        seen = set()
        while work:
            net = work.pop()
            if net in seen or net in ("1'b0", "1'b1"):
                continue
            seen.add(net)
            cell, pin = new.driver[net]
            if cell in added:
                continue
            found = carried(net)
            if found is not None:
                reused[net] = found
                continue
            if cell == "<port>" or is_source(new.cells[cell][0]):
                raise SystemExit(f"eco_cones.py: source {cell}/{pin} of net {net} has no routed net with room")
            master, connections = new.cells[cell]
            copied[cell] = {"name": args.prefix + cell.strip("_"), "master": master, "pins": connections}
            for p, n in connections.items():
                if not is_output(p):
                    work.append(n)
        return copied, reused

    # Nets whose routed copies lack room are copied, until none is left
    while True:
        copied, reused = copy_cones()
        references = {}
        pins = [(p, n) for entry in copied.values() for p, n in entry["pins"].items() if not is_output(p)]
        pins += [(pin, new.cells[cell][1][pin]) for cell in added for pin in REGISTER_DATA_PINS]
        pins += [("D", new.cells[cell][1]["D"]) for cell in changed]
        # New nets of equal values share the same routed copies and their room
        for _, n in pins:
            if n in reused:
                group = tuple(reused[n])
                references.setdefault(group, []).append(n)
        full = set()
        for group, users in references.items():
            room = sum(max(0, args.fanout - routed_loads.get(candidate, 0)) for candidate in group)
            if room < len(users):
                full.update(users)
        if not full:
            break
        forced |= full

    def reference(net):
        if net in ("1'b0", "1'b1"):
            raise SystemExit(f"eco_cones.py: a constant input is not handled ({net})")
        if net in reused:
            return {"net": reused[net]}
        driver = new.driver[net]
        if driver[0] in added:
            return {"new": net}
        return {"new": args.prefix + net.strip("_")}

    cells = []
    for cell, entry in sorted(copied.items()):
        pins = {pin: reference(net) for pin, net in entry["pins"].items()}
        cells.append({"name": entry["name"], "master": entry["master"], "pins": pins})

    registers = []
    for cell in added:
        master, connections = new.cells[cell]
        pins = {pin: reference(connections[pin]) for pin in REGISTER_DATA_PINS + ("Q",)}
        registers.append({"name": cell, "master": SCAN_TWINS.get(master, master), "pins": pins})
    rewired = [{"name": cell, "pin": "D", "to": reference(new.cells[cell][1]["D"])} for cell in changed]

    Path(args.out).write_text(tcl_data(registers, rewired, cells))
    print(f"eco cones: {len(added)} new registers, {len(changed)} changed registers, "
          f"{len(cells)} gates copied, {len(reused)} nets taken from the routed netlist")
    for cell in added:
        print(f"  new {cell}")
    for cell in changed:
        print(f"  changed {cell}")


if __name__ == "__main__":
    main()
