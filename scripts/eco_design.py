#!/usr/bin/env python3
# ==============================================================
# eco_design.py   Design description of the patched ECO sources
# ==============================================================
"""Print design.json with the RTL and the bench taken from patched copies.

usage: eco_design.py DESIGN_JSON RTL_COPY_DIR BENCH_COPY_DIR

The bench copy holds only the port-level bench change. The sign-off
bench may not reach inside the design, and the power-up cases must,
so they run apart from it.
"""

import json
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    design = json.load(open(sys.argv[1]))
    rtl_copy = sys.argv[2].rstrip("/")
    bench_copy = sys.argv[3].rstrip("/")

    def moved(path):
        if path.startswith("rtl/"):
            return f"{rtl_copy}/{path}"
        if path.startswith("tb/"):
            return f"{bench_copy}/{path}"
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
