#!/usr/bin/env python3
"""Writes the design description of a speed grade from its release's one."""
import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="design description of the release that the grade patches")
    parser.add_argument("--release-root", required=True, help="folder of the release's sources, from the project root")
    parser.add_argument("--root", required=True, help="folder of the grade's patched copy")
    parser.add_argument("--period", type=float, required=True, help="clk_core period in ns")
    parser.add_argument("--sdc", required=True, help="the grade's functional constraints")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        design = json.loads(Path(args.release).read_text())
    except (OSError, ValueError) as error:
        sys.exit(f"grade_design.py: {args.release}: {error}")

    # RTL and model come from the grade's copy
    def moved(name):
        prefix = args.release_root.rstrip("/") + "/"
        if not name.startswith(prefix):
            sys.exit(f"grade_design.py: {name} is not under {args.release_root}")
        path = Path(args.root) / name[len(prefix):]
        if not path.exists():
            sys.exit(f"grade_design.py: {path} is not in the grade's copy")
        return str(path)

    design["files"] = [moved(name) for name in design["files"]]
    design["model"] = moved(design["model"])

    # The bench stays the release's, entry for entry
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
    if len(clocks) != 1:
        sys.exit(f"grade_design.py: {args.release} has no single clk_core")
    clocks[0]["period_ns"] = args.period
    clocks[0]["target_ns"] = args.period
    design["flow"]["sdc"] = [args.sdc]
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
