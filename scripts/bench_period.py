#!/usr/bin/env python3
"""Writes a design description and a sign-off configuration that run the bench at another clk_core period."""
import argparse
import json
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description to copy")
    parser.add_argument("--config", required=True, help="sign-off configuration to copy")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--period", type=float, required=True, help="new period in ns")
    parser.add_argument("--out", required=True, help="folder for the copies, under the project root")
    args = parser.parse_args()

    try:
        design = json.loads(Path(args.design).read_text())
        config = Path(args.config).read_text()
    except (OSError, ValueError) as error:
        sys.exit(f"bench_period.py: {error}")

    clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
    if len(clocks) != 1:
        sys.exit(f"bench_period.py: {args.design} has no single clock {args.clock}")
    clocks[0]["period_ns"] = args.period
    clocks[0]["target_ns"] = args.period

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    design_copy = out / "design.json"
    design_copy.write_text(json.dumps(design, indent=2) + "\n")

    # Only the design line changes; the rest of the configuration is the level's own
    lines = config.splitlines()
    hits = [i for i, line in enumerate(lines) if re.match(r'\s*design\s*=', line)]
    if len(hits) != 1:
        sys.exit(f"bench_period.py: {args.config} has no single design line")
    lines[hits[0]] = f'design = "{design_copy}"'
    (out / Path(args.config).name).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
