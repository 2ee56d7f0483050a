#!/usr/bin/env python3
# SRAM Liberty with tighter slew limits

# Writes a run-time copy of an SRAM view for the layout flow, in which every max_transition is
# divided by a capacitance scale. Usage: scripts/tighten_sram_slew.py IN.lib OUT.lib SCALE

import os
import re
import sys

source, target, scale = sys.argv[1], sys.argv[2], float(sys.argv[3])
text = open(source).read()
count = 0


def tighten(match):
    global count
    count += 1
    value = float(match.group(3)) / scale
    return f"{match.group(1)}{match.group(2)}{value:.4f}{match.group(2)}"


text = re.sub(r'(\b(?:default_)?max_transition\s*:\s*)("?)([\d.]+)\2', tighten, text)
if count == 0:
    sys.exit(f"tighten_sram_slew: no max_transition in {source}")
os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
with open(target, "w") as channel:
    channel.write(text)
print(f"tighten_sram_slew: {count} slew limits of {os.path.basename(source)} divided by {scale}, in {target}")
