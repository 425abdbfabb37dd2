#!/usr/bin/env python3
# ==============================================================
# regions.py   Register clock arrivals by region of the core
# ==============================================================
"""Usage: regions.py CLOCK TREE.txt...

Reads the sink lists of probe_tree.tcl and prints the mid arrivals
of the clock's registers (SRAMs left out) by region and by 40 um
band of x.
"""
import csv
import os
import statistics
import sys


def load(path, clock):
    with open(path) as handle:
        rows = [row for row in csv.DictReader(handle, delimiter="\t")
                if row["kind"] == "sink" and row["clock"] == clock and row["mid"] != "-"
                and not row["master"].startswith("fakeram")]
    for row in rows:
        for key in ("x", "y", "early", "late", "mid"):
            row[key] = float(row[key])
    return rows


def summary(rows, label):
    mids = [row["mid"] for row in rows]
    earlies = [row["early"] for row in rows]
    if not mids:
        return f"{label:34s} {0:6d}"
    return (f"{label:34s} {len(mids):6d} {statistics.mean(mids):8.1f} {min(mids):8.1f} {max(mids):8.1f}"
            f" {statistics.mean(earlies):8.1f}")


def main():
    clock = sys.argv[1]
    for path in sys.argv[2:]:
        rows = load(path, clock)
        width = max(row["x"] for row in rows)
        print(f"== {os.path.basename(path)} ({clock}, sinks to x = {width:.1f} um)")
        print(f"{'region':34s} {'sinks':>6s} {'mid':>8s} {'min':>8s} {'max':>8s} {'early':>8s}")
        print(summary(rows, "all"))
        print(summary([r for r in rows if r["x"] < 60 and r["y"] > 100], "north-west (x<60, y>100)"))
        print(summary([r for r in rows if r["x"] < 60 and r["y"] < 64], "south-west (x<60, y<64)"))
        print(summary([r for r in rows if 60 <= r["x"] < 180], "centre (60<=x<180)"))
        print(summary([r for r in rows if r["x"] >= 180], "east (x>=180)"))
        print(summary([r for r in rows if r["x"] >= 200], "east (x>=200)"))
        for band in range(0, 250, 40):
            print(summary([r for r in rows if band <= r["x"] < band + 40], f"x {band}-{band + 40}"))


main()
