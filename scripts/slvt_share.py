#!/usr/bin/env python3
# ==============================================================
# slvt_share.py   SLVT share of standard cells in a netlist
# ==============================================================
"""Usage: slvt_share.py NETLIST [LIMIT_PCT]

Exits 1 when the share of SLVT cells exceeds the limit (25%). Tap,
fill and decap cells are physical only and are not counted.
"""
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(SL|SRAM|L|R))\s+\S+\s*\(")


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    limit = float(sys.argv[2]) if len(sys.argv) == 3 else 25.0

    flavors = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
    with open(sys.argv[1]) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if match and not match.group(1).startswith(("TAPCELL", "FILLER", "DECAP")):
                flavors[match.group(2)] += 1

    total = sum(flavors.values())
    if total == 0:
        sys.exit(f"slvt_share: no ASAP7 standard cells in {sys.argv[1]}")

    share = 100.0 * flavors["SL"] / total
    print(f"cells {total}  RVT {flavors['R']}  LVT {flavors['L']}  SLVT {flavors['SL']}")
    print(f"SLVT share {share:.1f}% (limit {limit:.0f}%)")
    if share > limit:
        print("FAIL: SLVT share over the limit")
        sys.exit(1)


if __name__ == "__main__":
    main()
