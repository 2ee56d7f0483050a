#!/usr/bin/env python3
"""Timing views against flat timing, group by group."""

import argparse
import csv
import os
import re
import sys

TOLERANCE_NS = 0.020


def fail(message):
    print(f"MODELS FAIL: {message}")
    sys.exit(1)


def write_wrapper(netlist, top, output):
    with open(netlist) as channel:
        text = channel.read()
    module = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        fail(f"no module {top} in {netlist}")
    ports = [name.strip() for name in module.group(1).split(",") if name.strip()]
    declarations = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);",
                                              module.group(2), re.M):
        for name in names.split(","):
            declarations[name.strip()] = (direction, (width or "").strip())
    missing = [port for port in ports if port not in declarations]
    if missing:
        fail(f"ports without a declaration in {netlist}: {' '.join(missing)}")
    lines = [f"module {top}_wrapper ({', '.join(ports)});"]
    for port in ports:
        direction, width = declarations[port]
        lines.append(f"  {direction} {width + ' ' if width else ''}{port};")
    connections = ",\n    ".join(f".{port}({port})" for port in ports)
    lines.append(f"  {top} u_{top} (\n    {connections});")
    lines.append("endmodule")
    with open(output, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print(f"wrote {output} with one {top} instance and {len(ports)} ports")


def read_slacks(path):
    if not os.path.exists(path):
        fail(f"no timing report {path}")
    found = {}
    with open(path) as channel:
        for row in csv.DictReader(channel, delimiter="\t"):
            slack = float(row["slack_ns"]) if row["slack_ns"] else None
            found[(row["group"], row["side"])] = (slack, row["check"], row["from"], row["to"], row["untimed"])
    if not found:
        fail(f"{path} holds no group")
    return found


UNTIMED = {"case_analysis": "held by case analysis", "exception": "false path on every side"}
CHECKS = {"max": "setup", "min": "hold", "max_clocked": "setup at the clock"}


def compare(folder, corners, modes, csv_file):
    rows = []
    problems = []
    for mode in modes:
        for corner in corners:
            flat = read_slacks(os.path.join(folder, f"flat_{corner}_{mode}.tsv"))
            others = {kind: read_slacks(os.path.join(folder, f"{kind}_{corner}_{mode}.tsv"))
                      for kind in ("handoff", "model")}
            keys = list(flat)
            for kind, found in others.items():
                keys += [key for key in found if key not in keys]
            timed = 0
            for key in keys:
                group, side = key
                reference = flat.get(key, (None, "", "", "", ""))
                row = {"mode": mode, "corner": corner, "group": group, "check": CHECKS.get(side, side),
                       "flat_ns": "" if reference[0] is None else f"{reference[0]:.4f}"}
                verdicts = []
                for kind, found in others.items():
                    slack = found.get(key, (None,))[0]
                    row[f"{kind}_ns"] = "" if slack is None else f"{slack:.4f}"
                    row[f"{kind}_difference_ns"] = ""
                    if reference[0] is None and slack is None:
                        continue
                    if reference[0] is None or slack is None:
                        where = "the flat timing" if reference[0] is None else f"the {kind} timing"
                        verdicts.append(f"missing in {where}")
                        continue
                    difference = slack - reference[0]
                    row[f"{kind}_difference_ns"] = f"{difference:+.4f}"
                    if reference[1] == "max_delay" and side == "max_clocked":
                        verdicts.append("maximum delay that the view cannot hold, not compared")
                    elif reference[1] == "max_delay":
                        verdicts.append("maximum delay, compared at the clock")
                    elif abs(difference) > TOLERANCE_NS:
                        verdicts.append(f"{kind} beyond tolerance")
                    else:
                        timed += 1
                if reference[0] is None and all(not row[f"{kind}_ns"] for kind in others):
                    verdicts.append(UNTIMED.get(reference[4], "untimed on every side"))
                row["verdict"] = "; ".join(dict.fromkeys(verdicts)) or "agrees"
                row["flat_path"] = f"{reference[2]} -> {reference[3]}" if reference[0] is not None else ""
                for verdict in verdicts:
                    if verdict.startswith(("missing", "untimed")) or verdict.endswith(("tolerance", "not compared")):
                        problems.append(f"{corner} {mode} {group} {row['check']}: {verdict}")
                rows.append(row)
            if not timed:
                problems.append(f"{corner} {mode}: no group was compared")
            print(f"compared {timed} group checks at the {corner} corner of the {mode} mode")

    os.makedirs(os.path.dirname(csv_file) or ".", exist_ok=True)
    with open(csv_file, "w", newline="") as channel:
        writer = csv.DictWriter(channel, fieldnames=list(rows[0]), lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"wrote {csv_file}")

    for kind in ("handoff", "model"):
        judged = [row for row in rows if row[f"{kind}_difference_ns"] and not row["verdict"].startswith("maximum")]
        worst = max(judged, key=lambda row: abs(float(row[f"{kind}_difference_ns"])), default=None)
        if worst:
            print(f"largest {kind} difference {worst[f'{kind}_difference_ns']} ns: {worst['group']} "
                  f"{worst['check']}, {worst['corner']} corner, {worst['mode']} mode")
    if problems:
        for problem in problems:
            print(f"  {problem}")
        fail(f"{len(problems)} group checks disagree or are missing, tolerance {TOLERANCE_NS * 1000:.0f} ps")
    count = sum(1 for row in rows if row["verdict"] == "agrees")
    print(f"MODELS PASS: {count} group checks agree within {TOLERANCE_NS * 1000:.0f} ps")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("netlist")
    wrapper.add_argument("top")
    wrapper.add_argument("output")
    table = commands.add_parser("compare")
    table.add_argument("folder")
    table.add_argument("csv_file")
    table.add_argument("--corners", nargs="+", required=True)
    table.add_argument("--modes", nargs="+", required=True)
    arguments = parser.parse_args()
    if arguments.command == "wrapper":
        write_wrapper(arguments.netlist, arguments.top, arguments.output)
    else:
        compare(arguments.folder, arguments.corners, arguments.modes, arguments.csv_file)


if __name__ == "__main__":
    main()
