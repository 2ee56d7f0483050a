# Release manifest

import hashlib
import json
import os
import subprocess
import sys

if len(sys.argv) < 4:
    sys.exit("usage: write_manifest.py REPORT_JSON MANIFEST VIEW... [--kit KIT_FILE...]")
arguments = sys.argv[1:]
kit_files = []
if "--kit" in arguments:
    kit_files = arguments[arguments.index("--kit") + 1:]
    arguments = arguments[:arguments.index("--kit")]
report_file, manifest_file, views = arguments[0], arguments[1], arguments[2:]

# Read the verdict of the whole sign-off run
try:
    with open(report_file) as channel:
        report = json.load(channel)
except (OSError, ValueError) as error:
    sys.exit(f"MANIFEST FAIL: cannot read the sign-off report {report_file}: {error}")
verdict = report.get("verdict")
if not verdict:
    sys.exit(f"MANIFEST FAIL: {report_file} holds no verdict")

# Name the commit, which must be clean
commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
# The sign-off's --record rewrites runs/signoff.csv, which the release commits afterwards
changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout.splitlines()
recorded = [line for line in changes if line[3:] == "runs/signoff.csv"]
changes = [line for line in changes if line not in recorded]

# List each view, and each kit file that the build read, with its size and digest
def digest_rows(paths, kind, name_of):
    listed = []
    for path in paths:
        if not os.path.isfile(path):
            sys.exit(f"MANIFEST FAIL: {kind} {path} is missing")
        with open(path, "rb") as channel:
            digest = hashlib.sha256(channel.read()).hexdigest()
        listed.append((name_of(path), os.path.getsize(path), digest))
    return listed


rows = digest_rows(views, "view", os.path.basename)
kit_rows = digest_rows(kit_files, "kit file", lambda path: path)

with open(manifest_file, "w") as channel:
    channel.write("Gladewater-SEA release manifest\n\n")
    channel.write(f"commit: {commit}{' (with uncommitted changes)' if changes else ''}\n")
    if recorded:
        channel.write("record: runs/signoff.csv rewritten by this run\n")
    channel.write(f"sign-off: {verdict} ({report_file})\n\n")
    channel.write(f"{'view':32s} {'bytes':>12s}  sha256\n")
    for name, size, digest in rows:
        channel.write(f"{name:32s} {size:12d}  {digest}\n")
    if kit_rows:
        channel.write(f"\n{'kit file':32s} {'bytes':>12s}  sha256\n")
        for name, size, digest in kit_rows:
            channel.write(f"{name} {size}  {digest}\n")
print(f"manifest: {len(rows)} views, commit {commit[:7]}, {verdict}, written to {manifest_file}")
if changes:
    print("MANIFEST FAIL: the checkout has uncommitted changes")
    sys.exit(1)
