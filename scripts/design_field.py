#!/usr/bin/env python3
import json
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: design_field.py DESIGN_JSON top|files|inc|defines|macros")
    try:
        design = json.loads(Path(sys.argv[1]).read_text())
    except (OSError, ValueError) as error:
        sys.exit(f"design_field.py: {sys.argv[1]}: {error}")
    field = sys.argv[2]
    if field not in design:
        sys.exit(f"design_field.py: {sys.argv[1]} has no '{field}'")
    value = design[field] or []
    if field == "top":
        print(value)
        return
    if field == "defines" and isinstance(value, dict):
        value = [f"{name}={text}" for name, text in value.items()]

    # Listed sources must exist, so that make never stamps a partial design
    if field == "files":
        missing = [name for name in value if not Path(name).is_file()]
        if missing:
            sys.exit("design_field.py: missing " + " ".join(missing))
    print("\n".join(str(item) for item in value))


if __name__ == "__main__":
    main()
