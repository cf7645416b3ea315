#!/usr/bin/env python3
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: scan_lengths.py SCAN_CHAINS_RPT")
    lengths = {}
    with open(sys.argv[1]) as report:
        header = report.readline().split()
        if header[:3] != ["chain", "clock", "length"]:
            sys.exit(f"scan_lengths.py: {sys.argv[1]}: unexpected header {header}")
        for line in report:
            fields = line.split()
            if not fields:
                continue
            try:
                lengths[int(fields[0])] = int(fields[2])
            except (IndexError, ValueError):
                sys.exit(f"scan_lengths.py: cannot read line: {line.rstrip()}")
    if sorted(lengths) != list(range(8)):
        sys.exit(f"scan_lengths.py: chains {sorted(lengths)} in the report, 0 to 7 expected")
    print(" ".join(f"+length{chain}={length}" for chain, length in sorted(lengths.items())))


if __name__ == "__main__":
    main()
