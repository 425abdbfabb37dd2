#!/usr/bin/env python3
# ==============================================================
# gate_with_pin.py   Gates one output with a raw reset pin
# ==============================================================
"""Usage: gate_with_pin.py NETLIST.v OUT.v PORT PIN

A deliberate fault for the four-state reset check: the cell pin that
drives PORT is moved to a new net, and an AND of that net with the
reset pin PIN drives PORT, so PORT falls when PIN falls instead of
after a rising edge of its clock.
"""
import re
import sys

netlist, out, port, pin = sys.argv[1:5]
source = open(netlist).read()
inner = f"{port}_ungated"
pattern = re.compile(r"(\.[A-Za-z0-9_]+\()" + re.escape(port) + r"(\))")
fixed, count = pattern.subn(r"\g<1>" + inner + r"\g<2>", source)
if count != 1:
    sys.exit(f"gate_with_pin: {count} cell pins drive {port}, expected one")
if not re.search(r"\(" + re.escape(pin) + r"\)", fixed):
    sys.exit(f"gate_with_pin: no cell reads {pin}")

fixed = fixed.replace(";\n", f";\n wire {inner};\n", 1)
end = fixed.index("endmodule")
gate = f" AND2x2_ASAP7_75t_R {port}_pin_gate (.A({inner}),\n    .B({pin}),\n    .Y({port}));\n"
open(out, "w").write(fixed[:end] + gate + fixed[end:])
print(f"gate_with_pin: {port} gated by {pin} in {out}")
