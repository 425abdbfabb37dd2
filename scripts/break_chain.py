#!/usr/bin/env python3
# ==============================================================
# break_chain.py   Ties one scan input low in a netlist copy
# ==============================================================
"""Usage: break_chain.py CHAINS.txt NETLIST.v OUT.v CHAIN POSITION

A deliberate fault for the scan shift check: the scan input of the
flop at POSITION of CHAIN is tied to 0 in a copy of the netlist, so
the shift simulation must fail on that chain.
"""
import re
import sys

chains, netlist, out, chain, position = sys.argv[1:6]
target = None
with open(chains) as text:
    for line in text:
        fields = line.split()
        if len(fields) == 4 and fields[0] == chain and fields[2] == position:
            target = fields[3]
if target is None:
    sys.exit(f"break_chain: chain {chain} has no position {position}")

source = open(netlist).read()
plain = target.replace("\\", "")
written = plain + " " if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", plain) else "\\" + plain + " "
start = source.find(" " + written)
if start < 0:
    sys.exit(f"break_chain: instance {target} not found in {netlist}")
start += 1
end = source.index(");", start)
cell = source[start:end]
fixed, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", cell)
if count != 1:
    sys.exit(f"break_chain: {target} has {count} SI pins")
open(out, "w").write(source[:start] + fixed + source[end:])
print(f"break_chain: SI of {target} tied low in {out}")
