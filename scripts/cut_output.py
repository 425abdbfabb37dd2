#!/usr/bin/env python3
# ==============================================================
# cut_output.py   Leaves one output port undriven in a netlist copy
# ==============================================================
"""Usage: cut_output.py NETLIST.v OUT.v PORT

A deliberate fault for the four-state reset check: the cell pin that
drives PORT is moved to a new net, so PORT floats and must show as
unknown after reset.
"""
import re
import sys

netlist, out, port = sys.argv[1:4]
source = open(netlist).read()
pattern = re.compile(r"(\.[A-Za-z0-9_]+\()" + re.escape(port) + r"(\))")
fixed, count = pattern.subn(r"\g<1>" + port + r"_cut\g<2>", source)
if count == 0:
    sys.exit(f"cut_output: no cell pin drives {port}")
fixed = fixed.replace(";\n", f";\n wire {port}_cut;\n", 1)
open(out, "w").write(fixed)
print(f"cut_output: {count} pin(s) moved off {port} in {out}")
