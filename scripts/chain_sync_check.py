#!/usr/bin/env python3
# ==============================================================
# chain_sync_check.py   Reset synchronizer stages stay out of scan
# ==============================================================
"""Usage: chain_sync_check.py CHAINS.txt NETLIST.v [SYNCHRONIZER...]

Fails when a cell of a reset synchronizer is named in the chain list,
when one of its flip-flops is a scan flip-flop or has a scan pin, when
a synchronizer has fewer than two flip-flops in the netlist, and when
the output of a first stage reaches anything but the D pin of its own
second stage. Single-load buffers and inverters between them are
allowed, because the flip-flops have only an inverted output.
"""
import re
import sys

SYNCHRONIZERS = ("u_rst_core", "u_rst_tx", "u_rst_reg")
SEQUENTIAL = re.compile(r"^(S?DFF|SDF|DHL|DLL)")
SCAN_CELL = re.compile(r"^SDF")
SCAN_PINS = {"SE", "SI"}
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
PASS_CELL = re.compile(r"^(BUF|INV|HB\d)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);",
                      re.MULTILINE | re.DOTALL)


def plain(name):
    return name.lstrip("\\").replace("\\", "")


def owner(name):
    for sync in SYNCHRONIZERS:
        if name.startswith(sync + ".") or name.startswith(sync + "/"):
            return sync
    return None


def read_chains(path):
    entries = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"chain_sync: {path}:{number}: unparsed line: {line.rstrip()}")
            entries.append((fields[0], fields[1], int(fields[2]), plain(fields[3])))
    if not entries:
        sys.exit(f"chain_sync: {path} lists no flip-flops")
    return entries


def read_netlist(path):
    text = open(path).read()
    cells = {}
    loads = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "assign"):
            continue
        name = plain(name)
        pins = {pin: net for pin, net in re.findall(r"\.(\w+)\(\s*([^)\s]*)\s*\)", body) if net}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((name, pin))
    if not cells:
        sys.exit(f"chain_sync: no cells read from {path}")
    for port in re.findall(r"^\s*output\s+(?:\[[^]]*\]\s*)?([\w$]+)", text, re.MULTILINE):
        loads.setdefault(port, []).append(("port", port))
    return cells, loads


def first_stage_path(cells, loads, first, second):
    """Problems on the way from a first stage's output to its second stage"""
    master, pins = cells[first]
    net = pins.get("QN") or pins.get("Q")
    for step in range(4):
        if net is None:
            return [f"{first} output is not connected"]
        readers = loads.get(net, [])
        if len(readers) != 1:
            names = " ".join(f"{cell}/{pin}" for cell, pin in readers[:4])
            return [f"{first} output net {net} has {len(readers)} loads ({names}), expected one"]
        cell, pin = readers[0]
        if cell == second and pin == "D":
            return []
        if cell == "port" or not PASS_CELL.match(cells[cell][0]):
            return [f"{first} output reaches {cell}/{pin}, not the D pin of {second}"]
        net = cells[cell][1].get("Y")
    return [f"{first} output passes more than three buffers before {second}"]


def main():
    global SYNCHRONIZERS
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    SYNCHRONIZERS += tuple(sys.argv[3:])
    entries = read_chains(sys.argv[1])
    cells, loads = read_netlist(sys.argv[2])
    failures = []

    # Chain entries
    unknown = [entry for entry in entries if entry[3] not in cells]
    for chain, clock, position, name in entries:
        if owner(name):
            failures.append(f"{name} is in chain {chain} at position {position}")
    if unknown:
        failures.append(f"{len(unknown)} chain entries are not in the netlist, "
                        f"first {unknown[0][3]}")

    # Synchronizer flip-flops
    for sync in SYNCHRONIZERS:
        flops = sorted((name, master, set(pins)) for name, (master, pins) in cells.items()
                       if owner(name) == sync and SEQUENTIAL.match(master))
        if len(flops) < 2:
            failures.append(f"{sync} has {len(flops)} flip-flops in the netlist, expected two stages")
        for name, master, pins in flops:
            scan_pins = sorted(pins & SCAN_PINS)
            if SCAN_CELL.match(master) or scan_pins:
                failures.append(f"{name} is a scan flip-flop ({master}, pins {' '.join(scan_pins) or 'none'})")
            clears = sorted(pins & {"RESETN", "SETN", "RESET", "SET"})
            note = f", asynchronous pins {' '.join(clears)}" if clears else ""
            print(f"chain_sync: {name} {master}{note}")

        # First stage feeds its own second stage alone
        firsts = [name for name, _, _ in flops if ".stage1" in name]
        seconds = [name for name, _, _ in flops if ".stage2" in name]
        if len(firsts) != 1 or len(seconds) != 1:
            failures.append(f"{sync} has {len(firsts)} first and {len(seconds)} second stages, expected one each")
        else:
            failures += first_stage_path(cells, loads, firsts[0], seconds[0])

    print(f"chain_sync: {len(entries)} chain entries, {len(cells)} cells read")
    for failure in failures:
        print(f"chain_sync: {failure}")
    if failures:
        print(f"CHAIN SYNC FAIL {len(failures)} problems")
        sys.exit(1)
    print("CHAIN SYNC PASS")


if __name__ == "__main__":
    main()
