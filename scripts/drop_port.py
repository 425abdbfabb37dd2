#!/usr/bin/env python3
# ==============================================================
# drop_port.py   Turns an output port into an inner net
# ==============================================================
"""Usage: drop_port.py NETLIST.v OUT.v PORT

The scan outputs exist only after stitching, so the equivalence
check compares a copy of the netlist without them.
"""
import re
import sys

netlist, out, port = sys.argv[1:4]
source = open(netlist).read()
head_end = source.index(");")
head = source[:head_end]
head, count = re.subn(r"\s*\b" + re.escape(port) + r"\b,?", "", head, count=1)
if count != 1:
    sys.exit(f"drop_port: {port} is not in the port list")
head = re.sub(r",\s*$", "", head)
body = source[head_end:]
body, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", r"wire\1 " + port + ";", body, count=1)
if count != 1:
    sys.exit(f"drop_port: no output declaration of {port}")
open(out, "w").write(head + body)
print(f"drop_port: {port} is an inner net in {out}")
