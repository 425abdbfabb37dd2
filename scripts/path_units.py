#!/usr/bin/env python3
# ==============================================================
# path_units.py   Worst setup endpoints grouped by unit
# ==============================================================
"""Usage: path_units.py PATHS.rpt [COUNT]

Reads the full paths that scripts/path_units.tcl writes, keeps the
COUNT worst endpoints (100 unless given) over all path groups, and
prints, for each unit of the endpoints (the first level of the instance
name), the number of endpoints, the worst slack, and the cells on
those paths by threshold flavor; then the cells of all paths by
flavor and the launching flip-flops by master. Fails on a report
without paths or with a path it cannot read.
"""

import collections
import re
import sys

FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
CELL_LINE = re.compile(r"^\s*(?:\d+\s+)?-?[0-9.]+\s+-?[0-9.]+\s+[v^]\s+(\S+)\s+\((\S+)\)")


def unit_of(name):
    name = name.split("/")[0]
    head = re.split(r"\.", name, maxsplit=1)[0]
    return head if head.startswith("u_") else "ports and top"


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    paths = []
    current = None
    for line in open(sys.argv[1]):
        if line.startswith("Startpoint:"):
            current = {"start": line.split()[1], "cells": []}
        elif line.startswith("Endpoint:") and current is not None:
            current["end"] = line.split()[1]
        elif current is not None and "slack" in line and re.search(r"-?[0-9.]+\s+slack", line):
            current["slack"] = float(re.search(r"(-?[0-9.]+)\s+slack", line).group(1))
            paths.append(current)
            current = None
        elif current is not None:
            match = CELL_LINE.match(line)
            if match and FLAVOR.search(match.group(2)):
                current["cells"].append((match.group(1), match.group(2)))
    if not paths:
        sys.exit(f"path_units: no paths read from {sys.argv[1]}")
    for path in paths:
        if "end" not in path:
            sys.exit(f"path_units: a path from {path['start']} has no endpoint")

    count = int(sys.argv[2]) if len(sys.argv) == 3 else 100
    paths = sorted(paths, key=lambda p: p["slack"])[:count]
    units = collections.OrderedDict()
    for path in paths:
        units.setdefault(unit_of(path["end"]), []).append(path)
    print(f"{len(paths)} endpoints, slack {paths[0]['slack']:.1f} .. {paths[-1]['slack']:.1f} ps")
    print(f"{'unit':28s} {'ends':>5s} {'worst_ps':>9s} {'cells':>6s} {'RVT%':>6s} {'LVT%':>6s} {'SLVT%':>6s}  launched from")
    all_flavors = collections.Counter()
    launchers = collections.Counter()
    for unit, members in units.items():
        flavors = collections.Counter()
        seen = set()
        starts = collections.Counter(unit_of(p["start"]) for p in members)
        for path in members:
            for index, (pin, master) in enumerate(path["cells"]):
                inst = pin.rsplit("/", 1)[0]
                if index == 0:
                    launchers[re.sub(FLAVOR, "", master) + " " + FLAVOR.search(master).group(1)] += 1
                if inst in seen:
                    continue
                seen.add(inst)
                flavors[FLAVOR.search(master).group(1)] += 1
        all_flavors.update(flavors)
        total = sum(flavors.values()) or 1
        print(f"{unit:28s} {len(members):5d} {min(p['slack'] for p in members):9.1f} {total:6d} "
              f"{100 * flavors['R'] / total:6.1f} {100 * flavors['L'] / total:6.1f} {100 * flavors['SL'] / total:6.1f}  "
              + ", ".join(f"{name} {count}" for name, count in starts.most_common(3)))
    total = sum(all_flavors.values()) or 1
    print(f"cells on these paths: {total}, RVT {100 * all_flavors['R'] / total:.1f}%, "
          f"LVT {100 * all_flavors['L'] / total:.1f}%, SLVT {100 * all_flavors['SL'] / total:.1f}%")
    print("launching cells: " + ", ".join(f"{name} {count}" for name, count in launchers.most_common(8)))


if __name__ == "__main__":
    main()
