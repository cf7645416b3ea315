#!/usr/bin/env python3

import argparse
import os
import re
import sys
from pathlib import Path


def statements(text):
    """Lines of a SPICE or CDL file with their '+' continuations joined."""
    joined = []
    for line in text.splitlines():
        if line.startswith("+") and joined:
            joined[-1] += " " + line[1:].strip()
        else:
            joined.append(line.rstrip())
    return joined


def read_subcircuits(path):
    """Ports and element count of every subcircuit of a netlist."""
    found = {}
    name = None
    for line in statements(Path(path).read_text(errors="replace")):
        words = line.split()
        if not words or words[0].startswith("*"):
            continue
        keyword = words[0].upper()
        if keyword == ".SUBCKT":
            name = words[1]
            ports = [word for word in words[2:] if "=" not in word]
            found[name] = {"ports": ports, "elements": 0}
        elif keyword == ".ENDS":
            name = None
        elif name and not keyword.startswith("."):
            found[name]["elements"] += 1
    return found


def instance_master(words):
    """Master of an instance statement, in either of CDL's forms."""
    if "/" in words:
        return words[words.index("/") + 1], words[1:words.index("/")]
    cut = len(words)
    while cut > 1 and "=" in words[cut - 1]:
        cut -= 1
    return words[cut - 1], words[1:cut - 1]


def main():
    parser = argparse.ArgumentParser(description="Finishes the block's SPICE netlist for LVS at the top level.")
    parser.add_argument("written", help="the netlist as the layout tool wrote it, every cell included")
    parser.add_argument("--include", action="append", required=True,
                        help="a netlist of the kit that defines cells of the block; repeat for each")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # KIT NETLISTS
    kit = {}
    for path in args.include:
        if not Path(path).is_file():
            sys.exit(f"netlist_spice: no kit netlist {path}")
        for name, subcircuit in read_subcircuits(path).items():
            kit.setdefault(name, subcircuit)

    # WRITTEN NETLIST
    lines = statements(Path(args.written).read_text())
    top = None
    header = []
    kept = []
    left_out = {}
    problems = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        keyword = words[0].upper()
        if keyword.startswith("*"):
            if top is None and words[0].startswith("*."):
                header.append(line)
            continue
        if keyword == ".SUBCKT":
            if top is not None:
                problems.append(f"a second subcircuit {words[1]} after {top[0]}")
            top = (words[1], words[2:])
        elif keyword == ".ENDS":
            continue
        elif keyword.startswith("X") and top is not None:
            master, nodes = instance_master(words)
            if master not in kit:
                problems.append(f"{words[0]}: no subcircuit {master} in the kit's netlists")
            elif len(nodes) != len(kit[master]["ports"]):
                problems.append(f"{words[0]}: {len(nodes)} nodes for the {len(kit[master]['ports'])} ports of {master}")
            elif kit[master]["elements"] == 0:
                left_out[master] = left_out.get(master, 0) + 1
            else:
                kept.append(words)
        else:
            problems.append(f"unread statement: {line[:80]}")
    if top is None:
        problems.append("no subcircuit")
    if problems:
        for line in problems[:20]:
            print(f"netlist_spice: {line}", file=sys.stderr)
        sys.exit(f"netlist_spice: {len(problems)} problems in {args.written}")

    # OUTPUT
    name, ports = top
    out = [f"* {name}: netlist of the routed block for LVS at the top level", *header]
    out += [f'.INCLUDE "{os.path.abspath(path)}"' for path in args.include]
    out.append("")
    out += wrap([".SUBCKT", name, *ports])
    for words in kept:
        out += wrap(words)
    out.append(f".ENDS {name}")
    Path(args.out).write_text("\n".join(out) + "\n")

    masters = {instance_master(words)[0] for words in kept}
    print(f"netlist_spice: {len(kept)} instances of {len(masters)} cells written, "
          f"{sum(left_out.values())} without devices left out "
          f"({', '.join(f'{master} {count}' for master, count in sorted(left_out.items())) or 'none'})")
    return 0


def wrap(words, width=100):
    lines = [words[0]]
    for word in words[1:]:
        if len(lines[-1]) + 1 + len(word) > width:
            lines.append("+ " + word)
        else:
            lines[-1] += " " + word
    return lines


if __name__ == "__main__":
    sys.exit(main())
