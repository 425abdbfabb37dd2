#!/usr/bin/env python3
# ==============================================================
# macro_clock_gates.py   SRAM clock pins for the gating proof
# ==============================================================
"""usage: macro_clock_gates.py plain CLOCK NETLIST OUT
       macro_clock_gates.py gated CLOCK TEST_ENABLE NETLIST OUT
       macro_clock_gates.py stages STAGES_DIR OUT_DIR

The gating proof compares each SRAM macro at its pins. The gated design
clocks a macro through a clock gate and the ungated one from the clock,
so the clock pins differ by design, and they are left open in the
copies that the proof reads: ce_in, we_in, addr_in and wd_in are then
compared in every cycle, and rd_out is the same box output in both.

plain: every macro of NETLIST must be clocked by CLOCK.
gated: every macro's clock pin must be the output of exactly one
integrated clock gate whose clock is CLOCK, whose test enable is
TEST_ENABLE and whose enable is the very net on the macro's ce_in.
stages: the copy of a stage folder, for the hints of a gated design.

Each writes OUT with the macros' clock pins open, and exits 1 when a
check fails or a file cannot be read.
"""
import os
import re
import shutil
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
MACRO = re.compile(r"^\s*fakeram\w+\s+(?:\\\S+|\w+)\s*\(.*?\);", re.S | re.M)
MACRO_CLOCK = re.compile(r"(\.clk\s*\()[^()]*(\))")
COPY = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)\s*;", re.M)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        sys.exit(f"macro_clock_gates: cannot read {path}: {error}")


def instances(text, prefix):
    found = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell.startswith(prefix):
            found[name.lstrip("\\")] = {pin: net.strip() for pin, net in PIN.findall(body)}
    return found


def source_of(text):
    copies = {target.strip(): origin.strip() for target, origin in COPY.findall(text)}

    def source(net):
        seen = set()
        while net in copies and net not in seen:
            seen.add(net)
            net = copies[net]
        return net

    return source


def open_clocks(text):
    count = 0

    def cut(match):
        nonlocal count
        body, replaced = MACRO_CLOCK.subn(r"\1\2", match.group(0), count=1)
        count += replaced
        return body

    return MACRO.sub(cut, text), count


def write_open(text, macros, out):
    edited, count = open_clocks(text)
    if count != macros:
        sys.exit(f"macro_clock_gates: opened {count} of {macros} clock pins for {out}")
    with open(out, "w") as handle:
        handle.write(edited)


def plain(clock, netlist, out):
    text = read(netlist)
    source = source_of(text)
    macros = instances(text, "fakeram")
    faults = [f"{name}: clock pin on {pins.get('clk')}, not {clock}"
              for name, pins in sorted(macros.items()) if source(pins.get("clk", "")) != clock]
    return text, macros, faults


def gated(clock, test_enable, netlist, out):
    text = read(netlist)
    source = source_of(text)
    macros = instances(text, "fakeram")
    by_output = {}
    for name, pins in instances(text, "ICG").items():
        by_output.setdefault(source(pins.get("GCLK", "")), []).append((name, pins))
    faults = []
    for name, pins in sorted(macros.items()):
        drivers = by_output.get(source(pins.get("clk", "")), [])
        if len(drivers) != 1:
            faults.append(f"{name}: clock pin net {pins.get('clk')} is the output of {len(drivers)} clock gates")
            continue
        gate, gate_pins = drivers[0]
        wrong = []
        if source(gate_pins.get("CLK", "")) != clock:
            wrong.append(f"clock {gate_pins.get('CLK')}")
        if source(gate_pins.get("SE", "")) != test_enable:
            wrong.append(f"test enable {gate_pins.get('SE')}")
        if source(gate_pins.get("ENA", "")) != source(pins.get("ce_in", "")):
            wrong.append(f"enable {gate_pins.get('ENA')} where ce_in is {pins.get('ce_in')}")
        if wrong:
            faults.append(f"{name}: gate {gate} has " + ", ".join(wrong))
        else:
            print(f"{name}: clocked by {gate}, enable = ce_in ({pins.get('ce_in')})")
    return text, macros, faults


def main():
    kind = sys.argv[1] if len(sys.argv) > 1 else ""
    if kind == "plain" and len(sys.argv) == 5:
        text, macros, faults = plain(*sys.argv[2:4], sys.argv[4])
    elif kind == "gated" and len(sys.argv) == 6:
        text, macros, faults = gated(*sys.argv[2:5], sys.argv[5])
    elif kind == "stages" and len(sys.argv) == 4:
        stages, out_dir = sys.argv[2:]
        shutil.rmtree(out_dir, ignore_errors=True)
        shutil.copytree(stages, out_dir)
        for name in sorted(os.listdir(out_dir)):
            if name.endswith(".v"):
                path = os.path.join(out_dir, name)
                edited, _ = open_clocks(read(path))
                with open(path, "w") as handle:
                    handle.write(edited)
        return
    else:
        sys.exit(__doc__)
    for fault in faults:
        print(f"macro_clock_gates: {fault}")
    if faults:
        sys.exit(1)
    write_open(text, len(macros), sys.argv[-1])
    print(f"macro_clock_gates: {kind}: {len(macros)} macros checked, clock pins opened")


if __name__ == "__main__":
    main()
