#!/usr/bin/env python3
"""Design description of a patched source copy."""

import json
import pathlib
import sys

# --clock PORT=NS gives that clock another period and target, for example the 150 MHz grade's
# clk=6.667, and --name another file name than design.json, so that one copy can be described at
# each clock. The bench's runs are those of DESIGN_JSON. DESIGN_JSON can be a description that
# this script wrote for the same copy, since names that point into the copy already are kept.
arguments = sys.argv[1:]
clocks = {}
out_name = "design.json"
while len(arguments) > 2 and arguments[-2] in ("--clock", "--name"):
    option, value = arguments[-2:]
    arguments = arguments[:-2]
    if option == "--name":
        out_name = value
    else:
        port, _, period = value.partition("=")
        try:
            clocks[port] = float(period)
        except ValueError:
            sys.exit(f"CHANGE FAIL: --clock {value} is no PORT=NS")
if len(arguments) != 2:
    sys.exit("usage: write_change_design.py DESIGN_JSON COPY_DIR [--clock PORT=NS] [--name FILE]")
design_file, copy_dir = pathlib.Path(arguments[0]), pathlib.Path(arguments[1])
design = json.loads(design_file.read_text())
for port, period in clocks.items():
    entries = [clock for clock in design["clocks"] if clock["port"] == port]
    if len(entries) != 1:
        sys.exit(f"CHANGE FAIL: {design_file} has {len(entries)} clocks on {port}")
    entries[0]["period_ns"] = period
    entries[0]["target_ns"] = period


def into_copy(name):
    path = pathlib.Path(name)
    if path.parts[:len(copy_dir.parts)] == copy_dir.parts:
        return path
    return copy_dir / path


# Point the RTL and the bench at the copy, and keep the specification
moved = []
for files in (design["files"], design["bench"]["files"]):
    for index, name in enumerate(files):
        copied = into_copy(name)
        if not copied.is_file():
            sys.exit(f"CHANGE FAIL: {copied} is missing from the copy")
        files[index] = str(copied)
        moved.append(name)

# Point the model and the cases at the copy too, where the release's patch changes them
# The bench reads the cases beside its own copy (tests/cases next to the copy's tb/), so the runs keep
# their plusargs and their names.
cases = copy_dir / "tests" / "cases"
if (copy_dir / "model").is_dir() and cases.is_dir():
    bench = design["bench"]
    for entries in ([design["model"]], bench["data"]):
        for name in entries:
            if not into_copy(name).exists():
                sys.exit(f"CHANGE FAIL: {into_copy(name)} is missing from the copy")
            moved.append(name)
    design["model"] = str(into_copy(design["model"]))
    bench["data"] = [str(into_copy(name)) for name in bench["data"]]
    if any("+cases=" in plusargs for plusargs in bench["plusargs"]):
        sys.exit("CHANGE FAIL: a run names its cases folder, which would not be the copy's")

(copy_dir / out_name).write_text(json.dumps(design, indent=2) + "\n")
(copy_dir / "files.f").write_text("".join(f"{file}\n" for file in design["files"]))
periods = ", ".join(f"{clock['port']} {clock['period_ns']} ns" for clock in design["clocks"])
print(f"{out_name} and files.f of {copy_dir}: {len(moved)} files point to the copy; clocks {periods}")
