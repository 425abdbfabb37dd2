#!/usr/bin/env python3
# ==============================================================
# decap_leakage.py   Leakage of the placed decap cells
# ==============================================================
import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys

GENERATOR = "scripts/decap_leakage.py"
POWER_UNITS = {"1pW": 1e-12, "1nW": 1e-9, "1uW": 1e-6, "1mW": 1e-3}
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
RESULT = re.compile(rf"^(isupply|igate)\s*=\s*({NUMBER})\s*$")
ROW = re.compile(r"^(\S+)\s+(\S+)$")

# The default abstol (1 pA) is the size of the currents measured here,
# and the default gmin (1e-12 S) adds currents of the same order, so
# both are tightened.
OPTIONS = "abstol=1e-18 vntol=1e-12 gmin=1e-18"

# Both devices of a decap cell are on with no drain-source voltage, so
# its supply current is gate tunnelling. A larger gap means that the
# operating point cannot be trusted, as seen with the extracted
# netlist, whose sub-ohm resistors upset the solution at these currents.
GATE_GAP_A = 0.25e-12
GATE_GAP_PART = 0.05


class Failure(Exception):
    pass


# --------------------------------------------------------------
# Placed counts
# --------------------------------------------------------------
def read_counts(path, cells):
    if not os.path.isfile(path):
        raise Failure(f"{path}: no such file")
    counts, totals = {}, {}
    with open(path) as summary:
        for number, line in enumerate(summary, 1):
            if not line.strip():
                continue
            match = ROW.match(line.strip())
            if not match:
                raise Failure(f"{path}:{number}: unparsed line: {line.rstrip()}")
            name, value = match.groups()
            if name in counts or name in totals:
                raise Failure(f"{path}:{number}: {name} given twice")
            try:
                if name == "decap_area_um2":
                    totals[name] = float(value)
                else:
                    (totals if name == "decap_cells" else counts)[name] = int(value)
            except ValueError:
                raise Failure(f"{path}:{number}: {value} is not a count")

    for name in ("decap_cells", "decap_area_um2"):
        if name not in totals:
            raise Failure(f"{path}: no {name} row")
    missing = [cell for cell in cells if cell not in counts]
    if missing:
        raise Failure(f"{path}: no row for {' '.join(missing)}")
    if sum(counts.values()) != totals["decap_cells"]:
        raise Failure(f"{path}: rows add up to {sum(counts.values())}, decap_cells is {totals['decap_cells']}")
    return counts, totals


# --------------------------------------------------------------
# Cell netlist
# --------------------------------------------------------------
def logical_lines(path):
    with open(path) as netlist:
        line = ""
        for raw in netlist:
            raw = raw.rstrip("\n")
            if raw.startswith("*"):
                continue
            if raw.startswith("+"):
                line += " " + raw[1:]
                continue
            if line.strip():
                yield line
            line = raw
        if line.strip():
            yield line


# The extracted netlist annotates its elements with $X=, $w= and the
# like; everything from the first " $" on is dropped.
def read_subckts(path):
    subckts, name = {}, None
    for line in logical_lines(path):
        words = line.split(" $")[0].split()
        if not words:
            continue
        keyword = words[0].lower()
        if keyword == ".subckt":
            name = words[1]
            subckts[name] = {"ports": words[2:], "lines": []}
        elif keyword == ".ends":
            name = None
        elif name and keyword[0] in "mrcx":
            subckts[name]["lines"].append(words)
        elif name:
            raise Failure(f"{path}: {name}: unexpected line: {line[:80]}")
    return subckts


def needed(subckts, cell, path):
    if cell not in subckts:
        raise Failure(f"{path}: no subckt {cell}")
    names = [cell]
    for words in subckts[cell]["lines"]:
        if words[0][0] in "xX":
            for name in needed(subckts, words[-1], path):
                if name not in names:
                    names.append(name)
    return names


# Device paths as ngspice flattens them under X1
def devices(subckts, cell, prefix="x1"):
    found = []
    for words in subckts[cell]["lines"]:
        if words[0][0] in "mM":
            found.append(f"n.{prefix}.n{words[0][1:]}".lower())
        elif words[0][0] in "xX":
            found += devices(subckts, words[-1], f"{prefix}.{words[0]}")
    return found


# The OSDI build of BSIM-CMG is instantiated with N and takes the
# width from nfin, so it refuses w; the copy renames and drops it.
def rewrite(words):
    if words[0][0] not in "mM":
        return words
    return ["N" + words[0][1:]] + [word for word in words[1:] if not word.lower().startswith("w=")]


def write_cell_copy(path, source, subckts, names):
    with open(path, "w") as copy:
        copy.write(f"* Cells of {source} for the OSDI models, written by {GENERATOR}\n")
        for name in names:
            copy.write(f"\n.subckt {name} {' '.join(subckts[name]['ports'])}\n")
            for words in subckts[name]["lines"]:
                copy.write(" ".join(rewrite(words)) + "\n")
            copy.write(".ends\n")


# --------------------------------------------------------------
# Liberty: corner and leakage of the check cell
# --------------------------------------------------------------
def read_text(path):
    if not os.path.isfile(path):
        raise Failure(f"{path}: no such file")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as lib:
        return lib.read()


def group_body(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise Failure("Liberty: unbalanced braces")


def attribute(text, name, path):
    match = re.search(rf"\b{name}\s*:\s*\"?([^;\"]+)\"?\s*;", text)
    if not match:
        raise Failure(f"{path}: no {name}")
    return match.group(1).strip()


def read_corner(text, path):
    try:
        volts = float(attribute(text, "nom_voltage", path))
        celsius = float(attribute(text, "nom_temperature", path))
    except ValueError:
        raise Failure(f"{path}: nom_voltage or nom_temperature is not a number")
    unit = attribute(text, "leakage_power_unit", path)
    if unit not in POWER_UNITS:
        raise Failure(f"{path}: leakage_power_unit {unit} not known")
    return volts, celsius, POWER_UNITS[unit]


def read_leakage(text, path, cell, unit):
    match = re.search(rf"\bcell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)", text)
    if not match:
        raise Failure(f"{path}: no cell {cell}")
    body = group_body(text, match.start())

    inputs = []
    for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body):
        if attribute(group_body(body, pin.start()), "direction", path) == "input":
            inputs.append(pin.group(1))

    states, average = [], None
    for group in re.finditer(r"\bleakage_power\s*\(\s*\)", body):
        leakage = group_body(body, group.start())
        if "related_pg_pin" in leakage and attribute(leakage, "related_pg_pin", path) != "VDD":
            continue
        watts = float(attribute(leakage, "value", path)) * unit
        if "when" not in leakage:
            average = watts
            continue
        levels = {}
        for term in attribute(leakage, "when", path).strip("()").split("*"):
            term = term.strip()
            pin = term.lstrip("!")
            if not re.fullmatch(r"\w+", pin):
                raise Failure(f"{path}: {cell}: when term {term} not understood")
            if pin in inputs:
                levels[pin] = 0 if term.startswith("!") else 1
        if sorted(levels) != sorted(inputs):
            raise Failure(f"{path}: {cell}: a when condition leaves an input open")
        states.append((levels, watts))
    if not states or average is None:
        raise Failure(f"{path}: {cell}: no leakage_power by state and on average")
    return states, average


# --------------------------------------------------------------
# Simulation
# --------------------------------------------------------------
def write_deck(path, title, cell, ports, gates, levels, corner, copy, models):
    volts, celsius, _ = corner
    nodes = []
    for port in ports:
        if port == "VDD":
            nodes.append("vdd")
        elif port == "VSS":
            nodes.append("0")
        elif port in levels:
            nodes.append("vdd" if levels[port] else "0")
        else:
            nodes.append(f"open_{port.lower()}")

    with open(path, "w") as deck:
        deck.write(f"* {title}, written by {GENERATOR}\n")
        deck.write(f".include {models}\n")
        deck.write(f".include {copy}\n\n")
        deck.write(f"VDD vdd 0 {volts}\n")
        deck.write(f"X1 {' '.join(nodes)} {cell}\n")
        deck.write(f".temp {celsius}\n")
        deck.write(f".options {OPTIONS}\n\n")
        deck.write(".control\nop\n")
        deck.write("let isupply = -vdd#branch\n")
        deck.write(f"let igate = {' + '.join(f'abs(@{gate}[igtot])' for gate in gates)}\n")
        deck.write("print isupply igate\n.endc\n.end\n")


def simulate(deck, work, timeout):
    log = os.path.splitext(deck)[0] + ".log"
    environment = dict(os.environ, OMP_NUM_THREADS="1")
    try:
        run = subprocess.run(["ngspice", "-b", os.path.basename(deck)], cwd=work, env=environment,
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"{deck}: ngspice did not finish in {timeout} s")
    with open(log, "w") as out:
        out.write(run.stdout)
    if run.returncode != 0:
        raise Failure(f"{deck}: ngspice exited with {run.returncode}, see {log}")

    # Batch mode exits 0 after a failed op, so errors and missing
    # results are caught from the log.
    results = {}
    for line in run.stdout.splitlines():
        if re.match(r"^\s*(Error|.*simulation\(s\) aborted)", line):
            raise Failure(f"{deck}: {line.strip()}, see {log}")
        match = RESULT.match(line.strip())
        if match:
            if match.group(1) in results:
                raise Failure(f"{deck}: {match.group(1)} printed twice, see {log}")
            results[match.group(1)] = float(match.group(2))
    if sorted(results) != ["igate", "isupply"]:
        raise Failure(f"{deck}: no operating point current, see {log}")
    if results["isupply"] <= 0:
        raise Failure(f"{deck}: supply current {results['isupply']:g} A is not a leakage")
    return results["isupply"], results["igate"]


# --------------------------------------------------------------
# Report
# --------------------------------------------------------------
def report(args, corner, counts, totals, currents, check):
    listed = args.cells.split()
    order = listed + sorted(cell for cell in counts if cell not in listed)
    volts, celsius, _ = corner
    lines = [
        f"Decap leakage of {args.decap_txt}, written by {GENERATOR}",
        f"Corner: {os.path.basename(args.models)}, {volts:g} V, {celsius:g} C "
        f"(nom_voltage and nom_temperature of {os.path.basename(args.liberty)})",
        f"Netlist: {args.netlist}",
        "",
        f"{'cell':<24} {'count':>8} {'per cell nA':>12} {'gate nA':>10} {'total uA':>10} {'power uW':>10}",
    ]
    total_amps = 0.0
    for cell in order:
        supply, gate = currents[cell]
        amps = supply * counts[cell]
        total_amps += amps
        lines.append(f"{cell:<24} {counts[cell]:>8} {supply * 1e9:>12.5f} {gate * 1e9:>10.5f} "
                     f"{amps * 1e6:>10.4f} {amps * volts * 1e6:>10.4f}")
    total_mw = total_amps * volts * 1e3
    lines.append(f"{'total':<24} {totals['decap_cells']:>8} {'':>12} {'':>10} "
                 f"{total_amps * 1e6:>10.4f} {total_mw * 1e3:>10.4f}")
    lines.append("")
    if args.block_mw is not None:
        share = 100 * total_mw / args.block_mw
        lines.append(f"Block power with decap: {args.block_mw:g} mW + {total_mw:.6f} mW = "
                     f"{args.block_mw + total_mw:.4f} mW ({share:.5f} % added)")
        lines.append("")

    cell, states, average, simulated = check
    lines.append(f"Cross-check {cell} against {os.path.basename(args.liberty)}")
    lines.append(f"{'state':<16} {'simulated pW':>14} {'Liberty pW':>12} {'Liberty/sim':>12}")
    for (levels, watts), (supply, _) in zip(states, simulated):
        state = " ".join(f"{pin}={level}" for pin, level in sorted(levels.items()))
        lines.append(f"{state:<16} {supply * volts * 1e12:>14.3f} {watts * 1e12:>12.3f} "
                     f"{watts / (supply * volts):>12.3f}")
    mean = sum(supply for supply, _ in simulated) / len(simulated) * volts
    lines.append(f"{'mean':<16} {mean * 1e12:>14.3f} {average * 1e12:>12.3f} {average / mean:>12.3f}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Leakage of the placed decap cells from an ngspice operating point")
    parser.add_argument("decap_txt", help="placed counts of the decap stage")
    parser.add_argument("--cells", required=True, help="decap cells that the counts must hold, space separated")
    parser.add_argument("--netlist", required=True, help="the kit's cell netlist")
    parser.add_argument("--models", required=True, help="model card of the power corner")
    parser.add_argument("--osdi", required=True, help="compiled BSIM-CMG for ngspice")
    parser.add_argument("--liberty", required=True, help="Liberty of the power corner holding the check cell")
    parser.add_argument("--check-cell", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--work", required=True, help="folder for the decks and logs")
    parser.add_argument("--block-mw", type=float, help="the block's power at the same corner")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for each ngspice run")
    args = parser.parse_args()

    try:
        if not shutil.which("ngspice"):
            raise Failure("ngspice is not on PATH")
        for path in (args.netlist, args.models, args.osdi):
            if not os.path.isfile(path):
                raise Failure(f"{path}: no such file")

        counts, totals = read_counts(args.decap_txt, args.cells.split())
        subckts = read_subckts(args.netlist)
        copied, gates = [], {}
        for cell in sorted(counts) + [args.check_cell]:
            copied += [name for name in needed(subckts, cell, args.netlist) if name not in copied]
            gates[cell] = devices(subckts, cell)
            if not gates[cell]:
                raise Failure(f"{args.netlist}: {cell} has no devices")
        for cell in counts:
            if sorted(subckts[cell]["ports"]) != ["VDD", "VSS"]:
                raise Failure(f"{args.netlist}: {cell} has pins beyond VDD and VSS")

        liberty = read_text(args.liberty)
        corner = read_corner(liberty, args.liberty)
        states, average = read_leakage(liberty, args.liberty, args.check_cell, corner[2])

        # Work folder
        work = os.path.abspath(args.work)
        os.makedirs(work, exist_ok=True)
        copy = os.path.join(work, "cells" + os.path.splitext(args.netlist)[1])
        write_cell_copy(copy, args.netlist, subckts, copied)
        with open(os.path.join(work, ".spiceinit"), "w") as init:
            init.write(f"* written by {GENERATOR}\nosdi {os.path.abspath(args.osdi)}\n")
        models = os.path.abspath(args.models)

        # Decap cells
        currents = {}
        for cell in sorted(counts):
            deck = os.path.join(work, f"{cell}.sp")
            write_deck(deck, f"{cell} leakage", cell, subckts[cell]["ports"], gates[cell], {}, corner, copy, models)
            currents[cell] = simulate(deck, work, args.timeout)
            supply, gate = currents[cell]
            if abs(supply - gate) > GATE_GAP_A + GATE_GAP_PART * gate:
                raise Failure(f"{deck}: supply current {supply:.4g} A against gate current {gate:.4g} A, "
                              "the operating point is not trustworthy")

        # Check cell, one deck per input state
        simulated = []
        for levels, _ in states:
            state = "_".join(f"{pin}{level}" for pin, level in sorted(levels.items()))
            deck = os.path.join(work, f"{args.check_cell}_{state}.sp")
            write_deck(deck, f"{args.check_cell} leakage, {state}", args.check_cell,
                       subckts[args.check_cell]["ports"], gates[args.check_cell], levels, corner, copy, models)
            simulated.append(simulate(deck, work, args.timeout))

        text = report(args, corner, counts, totals, currents, (args.check_cell, states, average, simulated))
    except Failure as failure:
        sys.exit(f"decap_leakage: {failure}")

    with open(os.path.join(work, "leakage.txt"), "w") as out:
        out.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
