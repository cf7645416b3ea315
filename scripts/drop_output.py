#!/usr/bin/env python3
import re
import sys
from pathlib import Path


def drop(text, top, port):
    header = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"drop_output.py: no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"drop_output.py: {top} has no port {port}")
    kept = ", ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # The port's net stays as a plain wire, so its drivers keep their connections
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda found: found.group(1) + "wire" + found.group(2) + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"drop_output.py: no output declaration of {port}")
    return text


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_output.py IN.v OUT.v TOP PORT..")
    source, target, top = sys.argv[1:4]
    text = Path(source).read_text()
    for port in sys.argv[4:]:
        text = drop(text, top, port)
    Path(target).write_text(text)


if __name__ == "__main__":
    main()
