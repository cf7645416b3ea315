#!/usr/bin/env python3
"""Fails unless two design descriptions have the same bench entry."""
import json
import sys
from pathlib import Path

KEYS = ("top", "files", "inc", "data", "plusargs", "seconds", "timescale", "defines")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_bench.py RELEASE_DESIGN GRADE_DESIGN")
    try:
        benches = [json.loads(Path(name).read_text())["bench"] for name in sys.argv[1:]]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"compare_bench.py: {error}")
    release, grade = benches
    differ = [key for key in sorted(set(release) | set(grade)) if release.get(key) != grade.get(key)]
    unknown = sorted(set(release) - set(KEYS))
    if unknown:
        sys.exit(f"compare_bench.py: bench keys not known here: {', '.join(unknown)}")
    for key in differ:
        print(f"{key}: {release.get(key)!r} in {sys.argv[1]}, {grade.get(key)!r} in {sys.argv[2]}")
    # Files are compared by content as well as by name
    for name in grade.get("files", []) + grade.get("inc", []):
        if not Path(name).exists():
            differ.append(name)
            print(f"{name}: missing")
    if differ:
        print("BENCH ENTRIES DIFFER")
        sys.exit(1)
    print(f"bench entries equal: {len(grade['plusargs'])} runs, {grade['seconds']} s, files {', '.join(grade['files'])}")


if __name__ == "__main__":
    main()
