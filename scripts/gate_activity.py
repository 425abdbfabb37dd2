#!/usr/bin/env python3
# ==============================================================
# gate_activity.py   Enabled edges of each clock gate
# ==============================================================
"""Usage: gate_activity.py SIGNOFF_FOLDER

Reads activity/activity.tcl of a sign-off run and prints, for every
clock gate, the share of its clock edges that pass it on the workload
(gated clock toggles over clock toggles), with the gate's own power
from power/instances.tsv. Exits 1 when the folder holds no activity,
a gate lacks a pin, or a line cannot be read.
"""
import os
import re
import sys

ACTIVITY = re.compile(r'set "::so::activity\((\S+)\)" \{(\S+) (\S+)\}$')


def fail(message):
    sys.exit(f"gate_activity: {message}")


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = sys.argv[1]
    activity_file = os.path.join(folder, "activity", "activity.tcl")
    table_file = os.path.join(folder, "power", "instances.tsv")
    for path in (activity_file, table_file):
        if not os.path.isfile(path):
            fail(f"missing {path}")

    # Toggle rate of every pin of a clock gate cell
    gates = {}
    with open(activity_file) as text:
        for number, line in enumerate(text, 1):
            # The activity settings come first; the code that applies them follows
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY.match(line.strip())
            if not match:
                fail(f"{activity_file}:{number}: unparsed line")
            pin = match.group(1).replace("\\", "")
            if ".u_icg." not in pin and "_icg." not in pin:
                continue
            instance, name = pin.rsplit(".", 1)
            gates.setdefault(instance, {})[name] = float(match.group(2))

    power = {}
    with open(table_file) as text:
        next(text)
        for number, line in enumerate(text, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{table_file}:{number}: unparsed line")
            if fields[1].startswith("ICG"):
                power[fields[0]] = (fields[1], float(fields[5]))

    if not gates:
        fail("no clock gate in the activity")
    print(f"{'gate':<48} {'cell':<22} {'enabled':>8} {'power uW':>9}")
    for instance in sorted(gates):
        pins = gates[instance]
        if "CLK" not in pins or "GCLK" not in pins or pins["CLK"] == 0:
            fail(f"{instance} has no clock or gated clock activity")
        if instance not in power:
            fail(f"{instance} has no row in the power table")
        cell, total = power[instance]
        print(f"{instance:<48} {cell:<22} {pins['GCLK'] / pins['CLK']:>8.4f} {total * 1e6:>9.2f}")


if __name__ == "__main__":
    main()
