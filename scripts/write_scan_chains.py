# Scan chain order as a hand-off view

import re
import sys

flops_file, csv_file = sys.argv[1], sys.argv[2]
clock_of_chain = {chain: "clk" for chain in range(7)}
clock_of_chain[7] = "cfg_clk"

# Read the chains in shift order from the trace
chains = {}
with open(flops_file) as channel:
    for line in channel:
        found = re.match(r'\s*add_flop\((\d+), "(.*)", (\d)\);', line)
        if found:
            chains.setdefault(int(found.group(1)), []).append((found.group(2), found.group(3)))
if sorted(chains) != list(range(8)):
    sys.exit(f"SCAN CHAINS FAIL: the trace in {flops_file} holds chains {sorted(chains)}, not 0 to 7")

# Write one row a flip-flop, the one next to scan_in first
with open(csv_file, "w") as channel:
    channel.write("chain,clock,position,instance,inverted\n")
    for chain in sorted(chains):
        for position, (instance, inverted) in enumerate(chains[chain], 1):
            channel.write(f"{chain},{clock_of_chain[chain]},{position},\"{instance}\",{inverted}\n")
print(f"scan chains: {sum(len(flops) for flops in chains.values())} flip-flops in {len(chains)} chains, written to {csv_file}")
