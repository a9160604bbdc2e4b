#!/usr/bin/env python3
"""Stage stamps by content"""

import hashlib
import json
import os
import sys


def parse(folder, spec):
    outputs, _, inputs = spec.partition(":")
    outputs = [os.path.join(folder, name) for name in outputs.split("+") if name]
    inputs = [name for name in inputs.split(",") if name]
    return outputs, inputs


def digest(inputs):
    total = hashlib.sha256()
    for name in inputs:
        total.update(name.encode() + b"\0")
        with open(name, "rb") as handle:
            total.update(hashlib.sha256(handle.read()).digest())
    return total.hexdigest()


USAGE = """usage: stage_stamps.py clean|mark FOLDER STAGE...

A stage is OUTPUTS:INPUTS, outputs joined by '+' and inputs by ','. The first
output shows that the stage ran. clean removes the outputs of the first stage
whose inputs changed and of every later one; mark records the inputs of each
stage that ran."""


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in ("clean", "mark"):
        sys.exit(USAGE)
    action, folder, specs = sys.argv[1], sys.argv[2], sys.argv[3:]
    stamp_file = os.path.join(folder, "stamps.json")
    stamps = {}
    if os.path.exists(stamp_file):
        with open(stamp_file) as handle:
            stamps = json.load(handle)

    stale = False
    for spec in specs:
        outputs, inputs = parse(folder, spec)
        key = os.path.basename(outputs[0])
        current = digest(inputs)
        if action == "clean":
            if not stale and (stamps.get(key) != current or not os.path.exists(outputs[0])):
                stale = True
                print(f"stamps: {key} is out of date, rebuilding from it")
            if stale:
                stamps.pop(key, None)
                for name in outputs:
                    if os.path.exists(name):
                        os.remove(name)
        elif os.path.exists(outputs[0]):
            stamps[key] = current

    os.makedirs(folder, exist_ok=True)
    with open(stamp_file, "w") as handle:
        json.dump(stamps, handle, indent=1, sort_keys=True)


if __name__ == "__main__":
    main()
