#!/usr/bin/env python3
# ============================================================================
# pins_equal.py : PIN sections of two LEF views compared
# ============================================================================
#
# Usage: tests/views/pins_equal.py REFERENCE.lef BUILT.lef [--damage]
# Every PIN ... END name section (direction, use, layers, rectangles) of the
# two files must be equal, pin for pin, with the same set of pins. Prints
# PINS EQUAL and exits 0, or names each difference, prints PINS DIFFER and
# exits 1. A file without a MACRO or without any PIN section fails.
# --damage moves the first rectangle of the built file's first pin by
# 0.1 um in memory, which must fail.

import re
import sys


def pin_sections(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not any(re.match(r"\s*MACRO\s+\S+", line) for line in lines):
        raise SystemExit(f"{path}: no MACRO section")
    pins = {}
    name = None
    body = []
    for line in lines:
        start = re.match(r"\s*PIN\s+(\S+)\s*$", line)
        if name is None and start:
            name = start.group(1)
            body = []
            continue
        if name is not None:
            if re.match(r"\s*END\s+" + re.escape(name) + r"\s*$", line):
                if name in pins:
                    raise SystemExit(f"{path}: pin {name} appears twice")
                pins[name] = [" ".join(entry.split()) for entry in body if entry.strip()]
                name = None
            else:
                body.append(line)
    if name is not None:
        raise SystemExit(f"{path}: pin {name} has no END")
    if not pins:
        raise SystemExit(f"{path}: no PIN section")
    return pins


def main():
    arguments = [argument for argument in sys.argv[1:] if argument != "--damage"]
    damage = "--damage" in sys.argv[1:]
    if len(arguments) != 2:
        raise SystemExit("usage: pins_equal.py REFERENCE.lef BUILT.lef [--damage]")
    sys.argv[1:] = arguments
    reference = pin_sections(sys.argv[1])
    built = pin_sections(sys.argv[2])
    if damage:
        first = sorted(built)[0]
        for index, entry in enumerate(built[first]):
            fields = entry.split()
            if fields[0] == "RECT":
                fields[1] = f"{float(fields[1]) + 0.1:.3f}"
                built[first][index] = " ".join(fields)
                print(f"damage: first rectangle of pin {first} moved by 0.1 um")
                break
        else:
            raise SystemExit(f"damage: pin {first} has no rectangle")
    differences = []
    for name in sorted(set(reference) - set(built)):
        differences.append(f"pin {name} is missing from {sys.argv[2]}")
    for name in sorted(set(built) - set(reference)):
        differences.append(f"pin {name} is not in {sys.argv[1]}")
    for name in sorted(set(reference) & set(built)):
        if reference[name] != built[name]:
            differences.append(f"pin {name} differs: {reference[name]} against {built[name]}")
    print(f"{len(reference)} pins in {sys.argv[1]}, {len(built)} in {sys.argv[2]}")
    for line in differences[:20]:
        print(f"FAIL  {line[:300]}")
    if differences:
        print(f"{len(differences)} differences")
        print("PINS DIFFER")
        return 1
    print("PINS EQUAL")
    return 0


if __name__ == "__main__":
    sys.exit(main())
