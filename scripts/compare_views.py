#!/usr/bin/env python3
"""Views of a metal-only change against the manifest of the release that it changes.

Usage: compare_views.py MANIFEST VIEWS_DIR [--same NAME...]

Prints, for every view of the manifest, whether the change's view in VIEWS_DIR has the same size and
SHA-256 or differs, so that the release notes can say which views the chip team takes again and
which it keeps. The views named after --same (by default the LEF and the two CSV views, which a
change of metal inside the block must leave as they were) must be equal;
any of them that differs or is missing fails the check, as does a manifest without views.
"""

import hashlib
import pathlib
import re
import sys

DEFAULT_SAME = ["sea.lef", "sea_setpoint_pins.csv", "sea_scan_chains.csv"]


def fail(message):
    print(f"VIEWS FAIL: {message}")
    sys.exit(1)


def main():
    arguments = sys.argv[1:]
    same = DEFAULT_SAME
    if "--same" in arguments:
        at = arguments.index("--same")
        same = arguments[at + 1:]
        arguments = arguments[:at]
    if len(arguments) != 2:
        fail(__doc__.strip().splitlines()[2])
    manifest, views_dir = pathlib.Path(arguments[0]), pathlib.Path(arguments[1])
    if not manifest.is_file():
        fail(f"no manifest {manifest}")
    rows = {}
    for line in manifest.read_text().splitlines():
        match = re.fullmatch(r"(sea\S*)\s+(\d+)\s+([0-9a-f]{64})", line.strip())
        if match:
            rows[match.group(1)] = (int(match.group(2)), match.group(3))
    if not rows:
        fail(f"{manifest} lists no view")
    missing = [name for name in same if name not in rows]
    if missing:
        fail(f"{manifest} does not list {', '.join(missing)}")
    problems = []
    for name, (size, digest) in rows.items():
        path = views_dir / name
        if not path.is_file():
            print(f"{name:28s} missing")
            if name in same:
                problems.append(f"{name} is missing")
            continue
        data = path.read_bytes()
        equal = len(data) == size and hashlib.sha256(data).hexdigest() == digest
        print(f"{name:28s} {'same as the release' if equal else 'changed'}")
        if name in same and not equal:
            problems.append(f"{name} differs from the release")
    if problems:
        fail("; ".join(problems))
    print(f"VIEWS PASS: {len(same)} views equal to {manifest}'s, {len(rows)} compared")


if __name__ == "__main__":
    main()
