#!/usr/bin/env python3
# ==============================================================
# eco_design.py   Design description of the patched ECO sources
# ==============================================================
"""Print design.json with the RTL taken from a patched copy.

usage: eco_design.py DESIGN_JSON COPY_DIR

The bench stays the release's. The sign-off bench may not reach
inside the design, and the power-up cases must, so they run apart.
"""

import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    design = json.load(open(sys.argv[1]))
    copy = sys.argv[2].rstrip("/")

    design["files"] = [f"{copy}/{path}" if path.startswith("rtl/") else path for path in design["files"]]
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
