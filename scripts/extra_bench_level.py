#!/usr/bin/env python3
"""Writes copies of a level's design description and configuration in which the added bench is the design's bench."""
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="the level's design description")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--seconds", type=int, default=10, help="bench time budget of the copy")
    parser.add_argument("--out", required=True, help="folder for the copies, under the project root")
    args = parser.parse_args()

    try:
        design = json.loads(Path(args.design).read_text())
        text = Path(args.config).read_text()
        benches = tomllib.loads(text).get("extra_bench", [])
    except (OSError, ValueError) as error:
        sys.exit(f"extra_bench_level.py: {error}")
    if len(benches) != 1:
        sys.exit(f"extra_bench_level.py: {args.config} has {len(benches)} added benches, not one")
    bench = dict(benches[0])
    bench.setdefault("inc", [])
    bench.setdefault("data", [])
    bench["seconds"] = args.seconds
    design["bench"] = bench

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    design_copy = out / "design.json"
    design_copy.write_text(json.dumps(design, indent=2) + "\n")

    # The copy runs the added bench as its own, so it names no added bench
    lines = text.splitlines()
    hits = [i for i, line in enumerate(lines) if re.match(r'\s*design\s*=', line)]
    if len(hits) != 1:
        sys.exit(f"extra_bench_level.py: {args.config} has no single design line")
    lines[hits[0]] = f'design = "{design_copy}"'
    start = [i for i, line in enumerate(lines) if line.strip() == "[[extra_bench]]"]
    if len(start) != 1:
        sys.exit(f"extra_bench_level.py: {args.config} has no single [[extra_bench]] table")
    end = start[0] + 1
    while end < len(lines) and not lines[end].lstrip().startswith(("[", "#")) and lines[end].strip():
        end += 1
    del lines[start[0]:end]
    (out / Path(args.config).name).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
