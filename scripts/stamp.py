#!/usr/bin/env python3
import hashlib
import sys
from pathlib import Path


def digest(files, words):
    total = hashlib.sha256()
    for name in files:
        total.update(name.encode() + b"\0")
        total.update(hashlib.sha256(Path(name).read_bytes()).digest())
    for word in words:
        total.update(b"\1" + word.encode() + b"\0")
    return total.hexdigest()


def main():
    args = sys.argv[1:]
    if not args or args[0].startswith("-"):
        sys.exit("usage: stamp.py STAMP FILE.. [-- WORD..]")
    stamp = Path(args[0])
    rest = args[1:]
    words = []
    if "--" in rest:
        cut = rest.index("--")
        rest, words = rest[:cut], rest[cut + 1:]

    missing = [name for name in rest if not Path(name).is_file()]
    if missing:
        sys.exit("stamp.py: missing " + " ".join(missing))

    # Rewrite only on a change of content, so that make sees the old date otherwise
    line = digest(rest, words) + "\n"
    if stamp.is_file() and stamp.read_text() == line:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(line)


if __name__ == "__main__":
    main()
