#!/usr/bin/env python3

import argparse
import json
import sys
from pathlib import Path

CHECKS = {"setup": "max", "hold": "min"}


def read_flow(paths):
    worst = {}
    for path in paths:
        rows = 0
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            fields = line.split("\t")
            if len(fields) != 6 or fields[2] not in CHECKS:
                raise ValueError(f"{path}:{number}: not a flow timing line: {line!r}")
            mode, corner, check, slack, start, end = fields
            key = (mode, corner, check)
            if key not in worst or float(slack) < worst[key][0]:
                worst[key] = (float(slack), end)
            rows += 1
        if not rows:
            raise ValueError(f"{path}: no paths")
    return worst


def read_signoff(folder):
    figures = json.loads((folder / "report.json").read_text())["figures"]
    worst = {}
    for mode_dir in sorted((folder / "timing").iterdir()):
        for corner_dir in sorted(mode_dir.iterdir()):
            corner = corner_dir.name.split("_")[0]
            ends = {}
            for line in (corner_dir / "sta.tsv").read_text().splitlines():
                fields = line.split("\t")
                if fields[0] == "slack":
                    side, slack, end = fields[1], float(fields[4]), fields[5]
                    if side not in ends or slack < ends[side][0]:
                        ends[side] = (slack, end)
            for check, side in CHECKS.items():
                name = f"{check}_slack_{mode_dir.name}_{corner_dir.name}_ns"
                if name not in figures:
                    raise ValueError(f"{folder}: no figure {name}")
                if side not in ends:
                    raise ValueError(f"{corner_dir}/sta.tsv: no {side} paths")
                worst[(mode_dir.name, corner, check)] = (float(figures[name]), ends[side][1])
    return worst


def main():
    parser = argparse.ArgumentParser(
        description="Compares the flow's worst setup and hold slack in each mode at each corner "
                    "with a sign-off run's, and fails where they differ by more than the limit.")
    parser.add_argument("--signoff", required=True, type=Path, help="the sign-off run's folder")
    parser.add_argument("--limit", type=float, default=0.050, help="ns")
    parser.add_argument("flow", nargs="+", help="the flow's timing lines, one file for each mode and corner")
    args = parser.parse_args()
    try:
        flow = read_flow(args.flow)
        signoff = read_signoff(args.signoff)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FLOW TIMING NOT COMPARED: {error}")
        return 1

    problems = []
    for key in sorted(set(flow) ^ set(signoff)):
        problems.append(f"{' '.join(key)}: in {'the flow' if key in flow else 'sign-off'} only")
    print(f"{'mode':6} {'corner':6} {'check':6} {'flow':>8} {'sign-off':>8} {'diff':>7}  same endpoint")
    for key in sorted(set(flow) & set(signoff)):
        (ours, our_end), (theirs, their_end) = flow[key], signoff[key]
        difference = ours - theirs
        same = "yes" if our_end == their_end else f"no: {our_end} / {their_end}"
        print(f"{key[0]:6} {key[1]:6} {key[2]:6} {ours:8.3f} {theirs:8.3f} {difference:+7.3f}  {same}")
        if abs(difference) > args.limit:
            problems.append(f"{' '.join(key)}: flow {ours:.3f} ns, sign-off {theirs:.3f} ns")
    for line in problems:
        print(f"      {line}")
    if problems:
        print(f"FLOW TIMING DISAGREES: {len(problems)} of {len(signoff)} figures beyond {args.limit:.3f} ns")
        return 1
    print(f"FLOW TIMING AGREES: {len(signoff)} figures within {args.limit:.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
