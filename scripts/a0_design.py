#!/usr/bin/env python3
# ==============================================================
# a0_design.py   Design description of the tapeout block
# ==============================================================
"""Print the low-power block's design.json with the tapeout block's RTL copy.

usage: a0_design.py LP_DESIGN_JSON LP_RTL_DIR A0_RTL_DIR A0_BENCH_DIR

The RTL files move from the low-power block's copy to the tapeout
block's, rev_tie.sv joins the list ahead of reg_if.sv, and the bench
files move to the tapeout block's bench copy (the release 1.1 bench
patch and the revision bench patch on top). The bench keeps its twelve
runs, the sign-off's most; the revision case runs as an extra bench of
the configuration.
"""

import json
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    design = json.load(open(sys.argv[1]))
    lp_rtl, a0_rtl, a0_bench = (arg.rstrip("/") for arg in sys.argv[2:5])

    files = []
    for path in design["files"]:
        if not path.startswith(lp_rtl + "/"):
            sys.exit(f"a0_design: {path} is not in {lp_rtl}")
        moved = a0_rtl + path[len(lp_rtl):]
        if moved.endswith("/reg_if.sv"):
            files.append(a0_rtl + "/rtl/rev_tie.sv")
        files.append(moved)
    if a0_rtl + "/rtl/rev_tie.sv" not in files:
        sys.exit("a0_design: no reg_if.sv in the file list")
    design["files"] = files

    bench = []
    for path in design["bench"]["files"]:
        cut = path.find("/tb/")
        if cut < 0:
            sys.exit(f"a0_design: bench file {path} is not under a tb folder")
        bench.append(a0_bench + path[cut:])
    design["bench"]["files"] = bench
    cut = design["model"].find("/tb/")
    if cut < 0:
        sys.exit(f"a0_design: model {design['model']} is not under a tb folder")
    design["model"] = a0_bench + design["model"][cut:]
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
