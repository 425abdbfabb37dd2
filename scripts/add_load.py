#!/usr/bin/env python3
# ==============================================================
# add_load.py   Second load on a flip-flop output in a netlist copy
# ==============================================================
"""Usage: add_load.py NETLIST.v OUT.v INSTANCE_PREFIX

A deliberate fault for the synchronizer check: a buffer is added on
the output net of the first instance whose name starts with
INSTANCE_PREFIX, so that net has one load more.
"""
import re
import sys

netlist, out, prefix = sys.argv[1:4]
source = open(netlist).read()
match = re.search(r"\\?" + re.escape(prefix) + r"\S*\s*\((.*?)\);", source, re.DOTALL)
if match is None:
    sys.exit(f"add_load: no instance starts with {prefix}")
output = re.search(r"\.QN?\(\s*([^)\s]+)\s*\)", match.group(1))
if output is None:
    sys.exit(f"add_load: {prefix} has no connected Q or QN")

net = output.group(1)
end = source.index("endmodule")
load = f" BUFx2_ASAP7_75t_R extra_load (.A({net}),\n    .Y(extra_load_out));\n"
fixed = source[:end] + load + source[end:]
fixed = fixed.replace(";\n", ";\n wire extra_load_out;\n", 1)
open(out, "w").write(fixed)
print(f"add_load: {net} of {prefix} has one load more in {out}")
