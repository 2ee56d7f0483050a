#!/usr/bin/env python3
"""Hold rebuilt views to a release manifest."""

import hashlib
import pathlib
import re
import sys


def fail(message):
    print(f"MANIFEST FAIL: {message}")
    sys.exit(1)


def main():
    # --only NAME... holds only the named views, for a folder that keeps a few of them
    arguments = sys.argv[1:]
    only = None
    if "--only" in arguments:
        at = arguments.index("--only")
        only = arguments[at + 1:]
        arguments = arguments[:at]
        if not only:
            fail("--only names no view")
    if len(arguments) != 3:
        fail("usage: check_manifest.py MANIFEST VIEWS_DIR COMMIT [--only NAME...]")
    manifest, views_dir, commit = pathlib.Path(arguments[0]), pathlib.Path(arguments[1]), arguments[2]
    if not manifest.is_file():
        fail(f"no manifest {manifest}")

    # Read the commit line and the view rows
    text = manifest.read_text().splitlines()
    commits = [line.split()[1] for line in text if line.startswith("commit: ")]
    if commits != [commit]:
        fail(f"{manifest} names commit {commits}, expected {commit}")
    rows = []
    for line in text:
        match = re.fullmatch(r"(\S+)\s+(\d+)\s+([0-9a-f]{64})", line.strip())
        if match:
            rows.append((match.group(1), int(match.group(2)), match.group(3)))
    if only is not None:
        unknown = sorted(set(only) - {name for name, _, _ in rows})
        if unknown:
            fail(f"{manifest} lists no view {', '.join(unknown)}")
        rows = [row for row in rows if row[0] in only]
    if not rows:
        fail(f"{manifest} lists no view")
    print(f"checking {len(rows)} views in {views_dir} against {manifest} (commit {commit[:12]})")

    # Compare size and digest of each view
    misses = []
    for name, size, digest in rows:
        path = views_dir / name
        if not path.is_file():
            misses.append(f"{name} missing")
            continue
        data = path.read_bytes()
        built = hashlib.sha256(data).hexdigest()
        if len(data) != size or built != digest:
            misses.append(f"{name} has {len(data)} bytes and sha256 {built[:12]}, the manifest {size} and {digest[:12]}")
            continue
        print(f"  {name:24} {digest[:12]} equal")
    if misses:
        fail("; ".join(misses))
    print(f"MANIFEST PASS: {len(rows)} views equal to the release's")


if __name__ == "__main__":
    main()
