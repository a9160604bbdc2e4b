#!/usr/bin/env python3
"""Print one field of a design description"""

import json
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: design_field.py DESIGN.json FIELD (files, bench.files, bench.plusargs, ...)",
              file=sys.stderr)
        return 2
    with open(sys.argv[1]) as handle:
        value = json.load(handle)
    # Macros are optional, and print as NAME=VALUE lines
    if sys.argv[2] == "defines":
        for name, text in value.get("defines", {}).items():
            print(f"{name}={text}")
        return 0
    for key in sys.argv[2].split("."):
        value = value[int(key)] if isinstance(value, list) else value[key]
    if isinstance(value, list):
        print("\n".join(str(item) for item in value))
    else:
        print(value)
    return 0


if __name__ == "__main__":
    sys.exit(main())
