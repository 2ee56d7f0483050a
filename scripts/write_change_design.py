#!/usr/bin/env python3
"""Design description of a patched source copy."""

import json
import pathlib
import sys

if len(sys.argv) != 3:
    sys.exit("usage: write_change_design.py DESIGN_JSON COPY_DIR")
design_file, copy_dir = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
design = json.loads(design_file.read_text())

# Point the RTL and the bench at the copy, and keep the cases, specification and model
moved = []
for files in (design["files"], design["bench"]["files"]):
    for index, name in enumerate(files):
        copied = copy_dir / name
        if not copied.is_file():
            sys.exit(f"CHANGE FAIL: {copied} is missing from the copy")
        files[index] = str(copied)
        moved.append(name)

(copy_dir / "design.json").write_text(json.dumps(design, indent=2) + "\n")
(copy_dir / "files.f").write_text("".join(f"{name}\n" for name in design["files"]))
print(f"design.json and files.f of {copy_dir}: {len(moved)} files point to the copy")
