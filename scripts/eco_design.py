#!/usr/bin/env python3
"""Writes the design description of a patched copy of the sources."""
import argparse
import json
import sys
from pathlib import Path


def moved(name, root):
    """The copy's path of a source, where the copy holds it."""
    path = Path(root) / name
    if not path.exists():
        sys.exit(f"eco_design.py: {path} is not in the patched copy")
    return str(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="folder of the patched copy, from the project root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    source = Path(args.root) / "design.json"
    try:
        design = json.loads(source.read_text())
    except (OSError, ValueError) as error:
        sys.exit(f"eco_design.py: {source}: {error}")

    # Sources, bench and model come from the copy; constraints, data and the
    # specification stay where the project keeps them
    design["files"] = [moved(name, args.root) for name in design["files"]]
    design["bench"]["files"] = [moved(name, args.root) for name in design["bench"]["files"]]
    design["model"] = moved(design["model"], args.root)
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
