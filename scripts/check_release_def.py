#!/usr/bin/env python3
"""Compares a rebuilt final DEF with the checksum that a release record keeps."""
import argparse
import hashlib
import re
import sys
from pathlib import Path

HEADING = "Final DEF checksums"
LINE = re.compile(r"^    (\w+)  ([0-9a-f]{64})$")


def recorded(record):
    lines = Path(record).read_text().splitlines()
    if HEADING not in lines:
        raise ValueError(f"{record} has no section '{HEADING}'")
    sums = {}
    in_block = False
    for line in lines[lines.index(HEADING) + 2:]:
        if line == "::":
            in_block = True
            continue
        if not in_block or not line.strip():
            if sums:
                break
            continue
        match = LINE.match(line)
        if not match:
            raise ValueError(f"{record}: unparsed checksum line {line!r}")
        sums[match.group(1)] = match.group(2)
    if not sums:
        raise ValueError(f"{record}: the section '{HEADING}' holds no checksums")
    return sums


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--record", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("def_file")
    args = parser.parse_args()
    try:
        sums = recorded(args.record)
        if args.revision not in sums:
            raise ValueError(f"{args.record} keeps no checksum for {args.revision}")
        actual = hashlib.sha256(Path(args.def_file).read_bytes()).hexdigest()
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1
    if actual != sums[args.revision]:
        print(f"FAIL  {args.def_file} is {actual}, the release's {args.revision} is {sums[args.revision]}")
        return 1
    print(f"RELEASE DEF MATCHES: {args.revision} {actual}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
