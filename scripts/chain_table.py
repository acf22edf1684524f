"""Prints the scan chain table of the integration notes from a layout's chain record and routed netlist."""

import re
import sys
from collections import defaultdict

record, netlist = sys.argv[1], sys.argv[2]

flops = defaultdict(int)
ring = defaultdict(int)
group = {}
inverted = {}
with open(record) as handle:
    header = handle.readline().rstrip("\n").split("\t")
    if header != ["chain", "group", "position", "instance", "domain", "inverted"]:
        sys.exit(f"chain_table: {record} has an unknown header")
    for line in handle:
        chain, chain_group, position, instance, domain, flag = line.rstrip("\n").split("\t")
        chain = int(chain)
        group[chain] = int(chain_group)
        if domain == "port":
            inverted[chain] = flag == "1"
            if int(position) != flops[chain]:
                sys.exit(f"chain_table: chain {chain} ends at position {position} after {flops[chain]} flops")
        elif domain in ("core", "ring"):
            flops[chain] += 1
            ring[chain] += domain == "ring"
        else:
            sys.exit(f"chain_table: unknown domain {domain} in chain {chain}")

if sorted(inverted) != list(range(16)):
    sys.exit("chain_table: the record does not end every one of 16 chains at its port")

# lockup latches are named by their chain
latches = defaultdict(int)
with open(netlist) as handle:
    for match in re.finditer(r"^\s*DLL\w+\s+\\?scan_lockup_chain(\d+)_\d+\s", handle.read(), re.M):
        latches[int(match.group(1))] += 1

rows = []
for chain in range(16):
    row = (group[chain], flops[chain], ring[chain], latches[chain], "inverted" if inverted[chain] else "equal")
    if rows and rows[-1][1] == row:
        rows[-1][0].append(chain)
    else:
        rows.append([[chain], row])

print("======== ========= ============ ======= =========== ======== =========================")
print("chain    group     shift clock  flops   ring flops  lockup   scan-out against scan-in")
print("                                                    latches")
print("======== ========= ============ ======= =========== ======== =========================")
for chains, (chain_group, count, ring_count, latch_count, polarity) in rows:
    name = str(chains[0]) if len(chains) == 1 else f"{chains[0]} to {chains[-1]}"
    print(f"{name:<8} {chain_group:<9} {'shift_clk' + str(chain_group):<12} {count:<7} {ring_count:<11} "
          f"{latch_count:<8} {polarity}")
print("======== ========= ============ ======= =========== ======== =========================")
print(f"total {sum(flops.values())} flops, {sum(ring.values())} ring flops, {sum(latches.values())} lockup latches")
