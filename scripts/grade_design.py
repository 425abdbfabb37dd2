#!/usr/bin/env python3
# ==============================================================
# grade_design.py   Design description of a speed grade
# ==============================================================
"""Print a design description with one clock's period and target changed.

usage: grade_design.py DESIGN_JSON CLOCK_PORT PERIOD_NS

The grade's bench runs, gate simulations, mutants and power workload
take the core period from this description, so it must name the
grade's period, not the one of the block it was derived from.
"""

import json
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    path, port, period = sys.argv[1], sys.argv[2], float(sys.argv[3])
    design = json.load(open(path))
    clocks = [clock for clock in design["clocks"] if clock["port"] == port]
    if len(clocks) != 1:
        sys.exit(f"grade_design: {path} has {len(clocks)} clocks on port {port}, expected one")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
