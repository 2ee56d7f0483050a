#!/usr/bin/env python3
"""Compare the outline and pin shapes of two LEF abstracts of the block.

The chip places either release in the same place, so the macro's class, origin, size and symmetry
and every pin's direction, use and port shapes (layer and rectangles) must be equal. Antenna
figures and obstructions follow the layout and are only counted, not compared.
Usage: compare_lef_pins.py REFERENCE_LEF NEW_LEF
"""

import re
import sys


def fail(message):
    print(f"LEF PINS FAIL: {message}")
    sys.exit(1)


def read_macro(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    macros = [index for index, line in enumerate(lines) if re.match(r"^MACRO\s+\S+", line)]
    if len(macros) != 1:
        fail(f"{path} holds {len(macros)} macros, expected one")
    name = lines[macros[0]].split()[1]
    header = {}
    pins = {}
    antenna_lines = 0
    index = macros[0] + 1
    while index < len(lines):
        line = lines[index].strip()
        if line == f"END {name}":
            break
        words = line.rstrip(";").split()
        if not words:
            index += 1
            continue
        if words[0] in ("CLASS", "ORIGIN", "SIZE", "SYMMETRY", "FOREIGN"):
            header[words[0]] = " ".join(words[1:])
        elif words[0] == "PIN":
            pin = words[1]
            shape = []
            index += 1
            while lines[index].strip() != f"END {pin}":
                text = lines[index].strip().rstrip(";").split()
                if text and text[0].startswith("ANTENNA"):
                    antenna_lines += 1
                elif text and text[0] in ("DIRECTION", "USE", "SHAPE", "LAYER", "RECT", "POLYGON", "PORT", "END"):
                    shape.append(" ".join(text))
                elif text:
                    fail(f"{path}: unread line in pin {pin}: {lines[index].strip()}")
                index += 1
                if index >= len(lines):
                    fail(f"{path}: pin {pin} has no end")
            pins[pin] = shape
        elif words[0] == "OBS":
            while lines[index].strip() != "END":
                index += 1
                if index >= len(lines):
                    fail(f"{path}: obstruction has no end")
        index += 1
    else:
        fail(f"{path}: macro {name} has no end")
    for key in ("CLASS", "SIZE"):
        if key not in header:
            fail(f"{path} gives no {key}")
    return name, header, pins, antenna_lines


def main():
    if len(sys.argv) != 3:
        fail("usage: compare_lef_pins.py REFERENCE_LEF NEW_LEF")
    reference, new = read_macro(sys.argv[1]), read_macro(sys.argv[2])
    misses = []
    if reference[0] != new[0]:
        misses.append(f"macro {new[0]} against {reference[0]}")
    for key in sorted(set(reference[1]) | set(new[1])):
        if reference[1].get(key) != new[1].get(key):
            misses.append(f"{key} {new[1].get(key)} against {reference[1].get(key)}")
    only_reference = sorted(set(reference[2]) - set(new[2]))
    only_new = sorted(set(new[2]) - set(reference[2]))
    if only_reference:
        misses.append(f"{len(only_reference)} pins missing, first {only_reference[0]}")
    if only_new:
        misses.append(f"{len(only_new)} new pins, first {only_new[0]}")
    changed = [pin for pin in sorted(set(reference[2]) & set(new[2])) if reference[2][pin] != new[2][pin]]
    if changed:
        misses.append(f"{len(changed)} pins with other shapes, first {changed[0]}: "
                      f"{' | '.join(new[2][changed[0]])} against {' | '.join(reference[2][changed[0]])}")
    print(f"reference {sys.argv[1]}: {len(reference[2])} pins, {reference[3]} antenna lines")
    print(f"new       {sys.argv[2]}: {len(new[2])} pins, {new[3]} antenna lines")
    if misses:
        fail("; ".join(misses))
    print(f"LEF PINS PASS: {reference[0]} {new[1]['CLASS']}, size {new[1]['SIZE']}, origin {new[1].get('ORIGIN', 'none')}, "
          f"and the direction, use and shapes of all {len(new[2])} pins equal")


if __name__ == "__main__":
    main()
