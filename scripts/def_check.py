#!/usr/bin/env python3
# ==============================================================
# def_check.py   Routing layers and utilization of a routed DEF
# ==============================================================
"""Usage: def_check.py DEF --lef LEF... --layers M1-M7 --max-util PCT

Exits 1 when a signal or clock net has a wire or via on a layer
outside the range, or when cells, taps and macros
cover more of the core than the limit (fill and decap left out).
"""
import argparse
import re
import sys


def lef_sizes(files):
    sizes, name = {}, None
    for path in files:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = float(words[1]) * float(words[3])
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == name:
                    name = None
    return sizes


def layer_index(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--layers", required=True)
    parser.add_argument("--max-util", type=float, required=True)
    args = parser.parse_args()

    low, high = (int(part.lstrip("M")) for part in args.layers.split("-"))
    sizes = lef_sizes(args.lef)
    units, core, area, fill = 1000, None, 0.0, 0
    used = {}
    section, net = None, None
    with open(args.def_file) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                core = (max(numbers[0::2]) - min(numbers[0::2])) * (max(numbers[1::2]) - min(numbers[1::2])) / units ** 2
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and len(words) > 1:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                master = words[2]
                if master.startswith("FILLER") or master.startswith("DECAP"):
                    fill += 1
                elif master not in sizes:
                    sys.exit(f"def_check: no LEF size for {master}")
                else:
                    area += sizes[master]
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                # Wires: ROUTED/NEW LAYER ...; the layer is the word
                # after the keyword.
                for keyword in ("ROUTED", "NEW", "FIXED", "COVER"):
                    for index, word in enumerate(words[:-1]):
                        if word == keyword:
                            layer = layer_index(words[index + 1])
                            if layer is not None:
                                used.setdefault(layer, set()).add(net)

    if core is None:
        sys.exit("def_check: no DIEAREA")
    if not used:
        sys.exit("def_check: no routed signal net")
    faults = 0
    for layer in sorted(used):
        outside = not low <= layer <= high
        print(f"M{layer}: {len(used[layer])} nets{'  OUTSIDE ' + args.layers if outside else ''}")
        faults += outside
    utilization = 100.0 * area / core
    print(f"utilization {utilization:.1f}% of {core:.1f} um2 (limit {args.max_util:.0f}%), {fill} fill and decap cells left out")
    if utilization > args.max_util:
        print("FAIL: utilization over the limit")
        faults += 1
    if faults:
        print(f"def_check: {faults} faults")
        sys.exit(1)
    print("def_check: pass")


if __name__ == "__main__":
    main()
