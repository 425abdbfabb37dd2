#!/usr/bin/env python3
# ==============================================================
# rev_ties.py   REVISION tie cells of a synthesized netlist
# ==============================================================
"""List the REVISION bits' tie cells of a netlist and fail unless each
of the eight is a kit tie cell whose output net has a load.

usage: rev_ties.py NETLIST.v

Synthesis must keep each bit's tie cell behind its wrapper, so that
the constant does not reach the read multiplexer; a bit whose tie cell
is missing, or whose net nothing reads, shows the constant was taken
into the logic.
"""

import re
import sys

CELL = re.compile(r"^\s*(TIE(?:HI|LO)x1_ASAP7_75t_[RLS]+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()\s]*)\s*\)")


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    ties = {}
    for master, name, pins in CELL.findall(text):
        if "u_rev_tie" not in name:
            continue
        bit = re.search(r"g_rev[^0-9]*(\d+)", name)
        if not bit:
            sys.exit(f"rev_ties: no bit index in {name}")
        conns = dict(PIN.findall(pins))
        net = conns.get("H") or conns.get("L")
        ties[int(bit.group(1))] = (name, master, net)
    status = 0
    for bit in range(8):
        if bit not in ties:
            print(f"rev_ties: bit {bit}: no tie cell")
            status = 1
            continue
        name, master, net = ties[bit]
        loads = 0
        if net:
            loads = len(re.findall(r"\(\s*" + re.escape(net) + r"\s*\)", text)) - 1
        print(f"rev_ties: bit {bit}: {master} {name} net {net} loads {loads}")
        if not net or loads < 1:
            status = 1
    if len(ties) != 8:
        print(f"rev_ties: {len(ties)} tie cells, expected 8")
        status = 1
    print("rev_ties: " + ("FAIL" if status else "8 tie cells, each read"))
    sys.exit(status)


if __name__ == "__main__":
    main()
