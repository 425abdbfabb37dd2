#!/usr/bin/env python3
# ==============================================================
# sram_gating_check.py   SRAM macro power against its gated figure
# ==============================================================
"""Usage: sram_gating_check.py SIGNOFF_FOLDER

Reads power/instances.tsv, activity/activity.tcl and power/macro*.lib
of one configuration's sign-off output. The gated figure of a macro is
the fixed power the sign-off adds, its leakage and non-clock pin power
as the power table states them, and its clock-pin energy per edge at
the clk_core toggle rate times the static probability of its ce_in.
Exits 1 when a macro's total exceeds its gated figure by more than the
margin, and when an input is missing or unreadable, a macro has no row
or no activity, or the block does not hold 20 macros.
"""
import glob
import os
import re
import sys

FIXED_W         = 1.5e-3
MACROS          = 20
CLOCK_PORT      = "clk_core"
CLOCK_PIN       = "clk"
ENABLE_PIN      = "ce_in"

# The margin allows 10% of the gated clock part for error in the duty
# estimate, plus one point of duty at the full clock rate. A macro that
# is clocked in every cycle then fails unless its ce duty exceeds 0.9.
GATED_SHARE     = 0.10
DUTY_ALLOWANCE  = 0.01

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY = re.compile(r'set "::so::activity\((\S+)\)" \{(\S+) (\S+)\}$')
CAPACITANCE = {"ff": 1e-15, "pf": 1e-12}
VOLTAGE = {"mv": 1e-3, "v": 1.0}


def fail(message):
    sys.exit(f"sram_gating: {message}")


def groups(text, kind):
    """(name, body) of every group of the given kind directly in text"""
    found = []
    position = 0
    pattern = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
    while match := pattern.search(text, position):
        depth, index = 1, match.end()
        while depth:
            if index == len(text):
                fail(f"unbalanced braces after {match.group(1)}({match.group(2)})")
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        if match.group(1) == kind:
            found.append((match.group(2).strip().strip('"'), text[match.end():index - 1]))
        position = index
    return found


def energies(body, path, pin):
    """Every internal_power value of a pin, in library units"""
    values = []
    for _, power in groups(body, "internal_power"):
        for edge in ("rise_power", "fall_power"):
            for _, table in groups(power, edge):
                listed = re.findall(r"values\s*\(([^)]*)\)", table)
                try:
                    values += [float(value) for group in listed for value in group.replace('"', "").replace("\\", "").split(",")]
                except ValueError:
                    fail(f"{path}: unreadable energy table of pin {pin}")
    return values


# ==============================================================
# Macro views
# ==============================================================
def read_views(folder):
    paths = sorted(glob.glob(os.path.join(folder, "power", "macro*.lib")))
    if not paths:
        fail(f"no power/macro*.lib in {folder}")
    views = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
        capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.eE+-]+)\s*,\s*(\w+)\s*\)", text)
        voltage = re.search(r'voltage_unit\s*:\s*"([\d.]+)\s*(\w+)"', text)
        if not capacitance or capacitance.group(2).lower() not in CAPACITANCE \
                or not voltage or voltage.group(2).lower() not in VOLTAGE:
            fail(f"{path}: no capacitive_load_unit or voltage_unit to scale its energies")

        # Energy unit is the load unit times the volt unit squared
        joules = float(capacitance.group(1)) * CAPACITANCE[capacitance.group(2).lower()] \
            * (float(voltage.group(1)) * VOLTAGE[voltage.group(2).lower()]) ** 2

        libraries = groups(text, "library")
        if len(libraries) != 1:
            fail(f"{path}: {len(libraries)} library groups, expected one")
        for cell, body in groups(libraries[0][1], "cell"):
            pins = {}
            for kind in ("pin", "bus"):
                for pin, pin_body in groups(body, kind):
                    if re.search(r"direction\s*:\s*input", pin_body):
                        pins[pin] = energies(pin_body, path, pin)
            clock = pins.pop(CLOCK_PIN, [])
            if not clock:
                fail(f"{path}: cell {cell} has no internal power on pin {CLOCK_PIN}")

            # Fails rather than guesses the slew when the clock energy depends on it
            if max(clock) > 1.01 * min(clock):
                fail(f"{path}: clock-pin energy of {cell} ranges {min(clock)} to {max(clock)} with slew")
            views[cell] = {"edge_j": joules * sum(clock) / len(clock),
                           "pin_j": {pin: joules * max(values) for pin, values in pins.items() if values}}
    if not views:
        fail(f"no cell read from {' '.join(paths)}")
    return views


# ==============================================================
# Workload activity
# ==============================================================
def read_activity(folder):
    path = os.path.join(folder, "activity", "activity.tcl")
    if not os.path.isfile(path):
        fail(f"missing {path}")
    activity = {}
    with open(path) as script:
        for number, line in enumerate(script, 1):
            if not line.startswith("set "):
                continue
            match = ACTIVITY.match(line.rstrip("\n"))
            try:
                rate, duty = float(match.group(2)), float(match.group(3))
            except (AttributeError, ValueError):
                fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
            if rate < 0 or not 0 <= duty <= 1:
                fail(f"{path}:{number}: toggle rate or static probability out of range: {line.rstrip()}")
            activity[match.group(1).replace("\\", "")] = (rate, duty)
    if not activity:
        fail(f"{path} sets no activity")
    return activity, path


# ==============================================================
# Power table
# ==============================================================
def read_table(folder, cells):
    path = os.path.join(folder, "power", "instances.tsv")
    if not os.path.isfile(path):
        fail(f"missing {path}")
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path}: header is {' '.join(header)}, expected {' '.join(COLUMNS)}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                watts = [float(value) for value in fields[2:]]
            except ValueError:
                watts = []
            if len(fields) != 6 or len(watts) != 4:
                fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
            if fields[1] not in cells:
                continue
            internal, switching, leakage, total = watts
            # The timer sums in single precision
            if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-3):
                fail(f"{path}:{number}: total of {fields[0]} is not the sum of its parts")
            if fields[0] in rows:
                fail(f"{path}:{number}: second row of {fields[0]}")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    return rows, path


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = sys.argv[1]
    if not os.path.isdir(folder):
        fail(f"missing sign-off folder {folder}")
    views = read_views(folder)
    activity, activity_path = read_activity(folder)
    rows, table_path = read_table(folder, views)

    # Macro count
    for name in sorted(activity):
        if name.endswith("." + ENABLE_PIN) and name[:-len(ENABLE_PIN) - 1] not in rows:
            fail(f"{table_path} has no macro row for {name[:-len(ENABLE_PIN) - 1]}, which {activity_path} names")
    if len(rows) != MACROS:
        fail(f"{table_path} has rows of {len(rows)} SRAM macros ({', '.join(sorted(views))}), expected {MACROS}")
    if CLOCK_PORT not in activity:
        fail(f"{activity_path} has no activity for {CLOCK_PORT}")
    clock_rate = activity[CLOCK_PORT][0]
    if clock_rate <= 0:
        fail(f"{CLOCK_PORT} does not toggle in {activity_path}")

    # Gated figure of every macro
    lines, over = [], []
    for instance in sorted(rows):
        cell, internal, switching, leakage, total = rows[instance]
        view = views[cell]
        pins = {}
        for name, (rate, duty) in activity.items():
            if name.startswith(instance + "."):
                pins.setdefault(name[len(instance) + 1:].split("[")[0], []).append((rate, duty))
        for pin in (CLOCK_PIN, ENABLE_PIN):
            if len(pins.get(pin, [])) != 1:
                fail(f"{activity_path} has no activity for {instance}.{pin}")
        pin_rate = pins[CLOCK_PIN][0][0]
        duty = pins[ENABLE_PIN][0][1]

        # Non-clock pin power is the table's own split: internal power less
        # the clock pin's, plus switching. The timer leaves bus-pin energies
        # uncharged, so the view's sum over every input pin only bounds it.
        clock_part = view["edge_j"] * pin_rate
        residual = internal - clock_part
        bound = sum(energy * rate for pin, energy in view["pin_j"].items() for rate, _ in pins.get(pin, []))
        slack = 1e-4 * clock_part + 1e-9
        if not -slack <= residual <= bound + slack:
            fail(f"{instance}: internal power {internal * 1e3:.4f} mW does not fit the view's clock "
                 f"part {clock_part * 1e3:.4f} mW and pin energies of at most {bound * 1e3:.4f} mW")

        ungated = view["edge_j"] * clock_rate
        gated = FIXED_W + max(residual, 0.0) + switching + leakage + ungated * duty
        margin = GATED_SHARE * ungated * duty + DUTY_ALLOWANCE * ungated
        signed_off = total + FIXED_W
        verdict = "pass" if signed_off <= gated + margin else "FAIL"
        lines.append(f"{instance:<36}{duty:>9.4f}{pin_rate:>15.6g}{signed_off * 1e3:>10.4f}{gated * 1e3:>10.4f}"
                     f"{margin * 1e3:>11.4f}  {verdict}")
        if verdict == "FAIL":
            over.append(f"sram_gating: {instance} total {signed_off * 1e3:.4f} mW is "
                        f"{(signed_off - gated) * 1e3:.4f} mW over its gated {gated * 1e3:.4f} mW, "
                        f"margin {margin * 1e3:.4f} mW")

    # Report
    print(f"sram_gating: {CLOCK_PORT} {clock_rate:.6g} toggles/s ({clock_rate / 2e9:.4f} GHz), "
          f"fixed {FIXED_W * 1e3:.3f} mW a macro")
    print(f"sram_gating: margin {GATED_SHARE:.0%} of the gated clock part "
          f"+ {DUTY_ALLOWANCE:.0%} of the ungated clock part")
    print()
    print(f"{'macro':<36}{'ce duty':>9}{'clk toggles/s':>15}{'total mW':>10}{'gated mW':>10}{'margin mW':>11}  verdict")
    for line in lines:
        print(line)
    print()
    for line in over:
        print(line)
    if over:
        print(f"SRAM GATING FAIL {len(over)} of {len(rows)} macros over their bound")
        sys.exit(1)
    print(f"SRAM GATING PASS {len(rows)} macros")


if __name__ == "__main__":
    main()
