#!/usr/bin/env python3
# ==============================================================
# cg_golden.py   Golden unit with the candidate's held inputs
# ==============================================================
"""usage: cg_golden.py UNIT GOLDEN_PORTS CANDIDATE_PORTS HELD GOLDEN_FILE OUT_FILE

Compares the ports of UNIT in the two port lists (JSON as the synthesis
tool's port listing writes it). Every port of the golden must be in the
candidate with the same direction and width, and every port that only
the candidate has must be an input named in HELD (comma list), which
the proof holds at 0. OUT_FILE is GOLDEN_FILE with those inputs added,
unread, at the head of the unit's port list. Exits 1 on any other
difference.
"""
import json
import re
import sys


def ports(path, unit):
    try:
        modules = json.load(open(path))["modules"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"cg_golden: cannot read {path}: {error}")
    if unit not in modules:
        sys.exit(f"cg_golden: no module {unit} in {path}")
    return {name: (port["direction"], len(port["bits"]))
            for name, port in modules[unit]["ports"].items()}


def main():
    if len(sys.argv) != 7:
        sys.exit(__doc__)
    unit, golden_json, candidate_json, held, golden_file, out_file = sys.argv[1:]
    held = set(filter(None, held.split(",")))
    golden = ports(golden_json, unit)
    candidate = ports(candidate_json, unit)

    faults = []
    for name, kind in golden.items():
        if name not in candidate:
            faults.append(f"{name} is a port of the golden only")
        elif candidate[name] != kind:
            faults.append(f"{name} is {kind} in the golden and {candidate[name]} in the candidate")
    added = []
    for name, (direction, width) in candidate.items():
        if name in golden:
            continue
        if direction != "input" or width != 1 or name not in held:
            faults.append(f"{name} ({direction}, {width} bits) is a port of the candidate only")
        else:
            added.append(name)
    if faults:
        for fault in faults:
            print(f"cg_golden: {unit}: {fault}")
        sys.exit(1)

    text = open(golden_file).read()
    heads = list(re.finditer(rf"^module\s+{re.escape(unit)}\b", text, re.M))
    if len(heads) != 1:
        sys.exit(f"cg_golden: {golden_file} declares module {unit} {len(heads)} times")
    cursor = heads[0].end()
    parameters = re.match(r"\s*#\s*\(", text[cursor:])
    if parameters:
        depth, cursor = 1, cursor + parameters.end()
        while depth:
            if cursor >= len(text):
                sys.exit(f"cg_golden: the parameter list of {unit} does not close")
            depth += {"(": 1, ")": -1}.get(text[cursor], 0)
            cursor += 1
    opening = re.match(r"\s*\(", text[cursor:])
    if not opening:
        sys.exit(f"cg_golden: no port list after module {unit}")
    cursor += opening.end()
    lines = "".join(f"\n  input  logic {name}," for name in added)
    text = text[:cursor] + lines + text[cursor:]
    with open(out_file, "w") as out:
        out.write(text)
    print(f"cg_golden: {unit}: {len(golden)} ports alike, held inputs added to the golden: "
          f"{', '.join(added) if added else 'none'}")


if __name__ == "__main__":
    main()
