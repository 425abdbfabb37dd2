#!/usr/bin/env python3
# ==============================================================
# subtrees.py   Register clock arrivals by subtree below the trunk
# ==============================================================
"""Usage: subtrees.py CLOCK TRUNK_PREFIX TREE.txt...

Groups the clock's registers (SRAMs left out) of each probe_tree.tcl
list by the child of the trunk buffer that drives them.
"""
import csv
import os
import statistics
import sys


def main():
    clock, trunk_prefix = sys.argv[1], sys.argv[2]
    for path in sys.argv[3:]:
        with open(path) as handle:
            rows = [row for row in csv.DictReader(handle, delimiter="\t") if row["clock"] == clock]
        parent = {row["name"]: row["parent"] for row in rows}
        buffers = {row["name"]: row for row in rows if row["kind"] == "buffer"}
        trunk = next(name for name in buffers if name.startswith(trunk_prefix))
        groups = {}
        for row in rows:
            if row["kind"] != "sink" or row["mid"] == "-" or row["master"].startswith("fakeram"):
                continue
            name = row["name"]
            while name in parent and parent[name] != trunk and parent[name] != clock:
                name = parent[name]
            key = name if parent.get(name) == trunk else "(other)"
            groups.setdefault(key, []).append(row)
        everything = [float(row["mid"]) for members in groups.values() for row in members]
        mean = statistics.mean(everything)
        print(f"== {os.path.basename(path)}: {len(everything)} sinks, mean {mean:.1f} ps, trunk {trunk} at "
              f"({buffers[trunk]['x']}, {buffers[trunk]['y']})")
        print(f"{'subtree':36s} {'cell':22s} {'at':>16s} {'sinks':>6s} {'x range':>13s} {'mid':>7s} {'vs mean':>8s}")
        for key in sorted(groups, key=lambda k: float(buffers[k]["x"]) if k in buffers else 1e9):
            members = groups[key]
            mids = [float(row["mid"]) for row in members]
            xs = [float(row["x"]) for row in members]
            cell = buffers[key]["master"] if key in buffers else ""
            where = f"({buffers[key]['x']}, {buffers[key]['y']})" if key in buffers else ""
            print(f"{key:36s} {cell:22s} {where:>16s} {len(mids):6d} {min(xs):6.1f}-{max(xs):6.1f}"
                  f" {statistics.mean(mids):7.1f} {statistics.mean(mids) - mean:+8.1f}")


main()
