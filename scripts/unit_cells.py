#!/usr/bin/env python3
# ==============================================================
# unit_cells.py   Cell count and area by unit of the top
# ==============================================================
"""Usage: unit_cells.py CELL_USAGE_REPORT [TOP]

Reads the per-module cell usage of a synthesis that kept the unit
borders and prints, for each unit instantiated by the top, its
standard cells, flip-flops and area with everything below it.
SRAM macros are counted apart.
"""
import re
import sys
from collections import defaultdict

SECTION = re.compile(r"^=== (.+) ===$")
ROW = re.compile(r"^\s+(\d+)\s+(\S+)\s+(\S+)$")


def read_modules(path):
    modules = {}
    name = None
    with open(path) as report:
        for line in report:
            header = SECTION.match(line.strip())
            if header:
                name = header.group(1)
                modules[name] = {"cells": defaultdict(lambda: [0, 0.0]), "subs": defaultdict(int)}
                continue
            row = ROW.match(line.rstrip())
            if not name or not row:
                continue
            count, area, cell = int(row.group(1)), row.group(2), row.group(3)
            if cell in ("cells", "submodules", "ports", "port"):
                continue
            if area == "-":
                modules[name]["subs"][cell] += count
            else:
                modules[name]["cells"][cell][0] += count
                modules[name]["cells"][cell][1] += float(area)
    return modules


def totals(modules, name, memo):
    if name in memo:
        return memo[name]
    cells = flops = macros = 0
    area = 0.0
    module = modules.get(name, {"cells": {}, "subs": {}})
    for cell, (count, cell_area) in module["cells"].items():
        if cell.startswith("fakeram"):
            macros += count
            continue
        cells += count
        area += cell_area
        if cell.startswith(("DFF", "SDF")):
            flops += count
    for sub, count in module["subs"].items():
        sub_cells, sub_flops, sub_area, sub_macros = totals(modules, sub, memo)
        cells += count * sub_cells
        flops += count * sub_flops
        area += count * sub_area
        macros += count * sub_macros
    memo[name] = (cells, flops, area, macros)
    return memo[name]


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    top = sys.argv[2] if len(sys.argv) == 3 else "opah_grp"
    modules = read_modules(sys.argv[1])
    if top not in modules:
        sys.exit(f"unit_cells: no module {top} in {sys.argv[1]}")

    memo = {}
    rows = defaultdict(lambda: [0, 0, 0.0, 0])
    own = modules[top]
    for cell, (count, area) in own["cells"].items():
        if not cell.startswith("fakeram"):
            rows["(top level)"][0] += count
            rows["(top level)"][2] += area
    for sub, count in own["subs"].items():
        unit = sub.split("$")[0]
        sub_cells, sub_flops, sub_area, sub_macros = totals(modules, sub, memo)
        rows[unit][0] += count * sub_cells
        rows[unit][1] += count * sub_flops
        rows[unit][2] += count * sub_area
        rows[unit][3] += count * sub_macros

    print(f"{'unit':<16}{'cells':>8}{'flops':>8}{'area_um2':>11}{'srams':>7}")
    for unit in sorted(rows, key=lambda key: -rows[key][0]):
        cells, flops, area, macros = rows[unit]
        print(f"{unit:<16}{cells:>8}{flops:>8}{area:>11.1f}{macros:>7}")
    cells, flops, area, macros = (sum(row[index] for row in rows.values()) for index in range(4))
    print(f"{'total':<16}{cells:>8}{flops:>8}{area:>11.1f}{macros:>7}")


if __name__ == "__main__":
    main()
