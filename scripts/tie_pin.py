#!/usr/bin/env python3
# ==============================================================
# tie_pin.py   Ties one cell input to a constant in a netlist copy
# ==============================================================
"""Usage: tie_pin.py NETLIST.v OUT.v INSTANCE_PREFIX PIN VALUE

A deliberate fault: PIN of the first instance whose name starts with
INSTANCE_PREFIX is tied to VALUE (0 or 1) in a copy of the netlist.
"""
import re
import sys

netlist, out, prefix, pin, value = sys.argv[1:6]
source = open(netlist).read()
match = re.search(r"\\?" + re.escape(prefix) + r"\S*\s*\(.*?\);", source, re.DOTALL)
if match is None:
    sys.exit(f"tie_pin: no instance starts with {prefix}")
cell, count = re.subn(r"\." + re.escape(pin) + r"\([^)]*\)", f".{pin}(1'b{value})", match.group(0))
if count != 1:
    sys.exit(f"tie_pin: {prefix} has {count} {pin} pins")
open(out, "w").write(source[:match.start()] + cell + source[match.end():])
print(f"tie_pin: {pin} of {prefix} tied to {value} in {out}")
