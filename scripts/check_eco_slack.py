#!/usr/bin/env python3
"""Margin between a change test's timing outcome and zero, from the report of its timing run."""
# A change expected to pass must leave the worst setup and hold slack of the changed layout at least
# the margin above zero. A change expected to fail its timing must miss by at least the margin.

import argparse
import json
import math
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("report", help="report.json of the change's timing run")
parser.add_argument("--expect", choices=["pass", "fail"], required=True)
parser.add_argument("--margin-ns", type=float, default=0.05)
parser.add_argument("--name", default="change")
args = parser.parse_args()


def stop(message):
    print(f"ECO SLACK FAIL  {args.name}: {message}")
    sys.exit(1)


try:
    with open(args.report) as channel:
        figures = json.load(channel).get("figures", {})
except (OSError, ValueError) as error:
    stop(f"cannot read {args.report}: {error}")
slacks = {}
for kind in ("setup", "hold"):
    value = figures.get(f"{kind}_slack_ns")
    if not isinstance(value, (int, float)) or not math.isfinite(value):
        stop(f"{args.report} gives no {kind} slack")
    slacks[kind] = float(value)

text = f"setup {slacks['setup']:+.4f} ns, hold {slacks['hold']:+.4f} ns"
if args.expect == "pass":
    short = [kind for kind, value in slacks.items() if value < args.margin_ns]
    if short:
        stop(f"{text}; {' and '.join(short)} within {args.margin_ns} ns of zero, so the pass rests on less than the margin")
    print(f"ECO SLACK PASS  {args.name}: {text}, each at least {args.margin_ns} ns above zero")
else:
    worst = min(slacks.values())
    if worst > -args.margin_ns:
        stop(f"{text}; the worst misses by less than {args.margin_ns} ns, so the failure rests on less than the margin")
    print(f"ECO SLACK PASS  {args.name}: {text}, the worst at least {args.margin_ns} ns below zero")
