#!/usr/bin/env python3
# ==============================================================
# east_pins.py   East pins of two layouts: order and layers
# ==============================================================
"""Usage: east_pins.py BASE.def OTHER.def

Takes the signal pins that touch the east edge of each die, south
to north, and exits 1 unless both layouts have the same pins in the
same order on the same layers, or when the base has none there.
Only the header and the PINS section of each DEF are read.
"""
import re
import sys

# DEF orientation as (x, y) -> (x', y')
TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_pins(path):
    die, units, pins, text = None, 1000, {}, []
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("PINS"):
                text = []
            elif line.startswith("END PINS"):
                break
            else:
                text.append(line)
        else:
            sys.exit(f"east_pins: {path} has no PINS section")
    if not die or len(die) < 4:
        sys.exit(f"east_pins: {path} has no DIEAREA")

    for entry in " ".join(text).split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name or re.search(r"\+\s*(SPECIAL|USE\s+(POWER|GROUND))\b", entry):
            continue
        place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        shapes = re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+\+\s*\w+\s+\S+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                            r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not place or not shapes:
            sys.exit(f"east_pins: pin {name.group(1)} in {path} has no placed shape")
        origin_x, origin_y, turn = int(place.group(1)), int(place.group(2)), TURNS[place.group(3)]
        layers, xs, ys = [], [], []
        for layer, *corners in shapes:
            layers.append(layer)
            for x, y in ((int(corners[0]), int(corners[1])), (int(corners[2]), int(corners[3]))):
                dx, dy = turn(x, y)
                xs.append(origin_x + dx)
                ys.append(origin_y + dy)
        pins[name.group(1)] = {"layers": sorted(set(layers)), "box": (min(xs), min(ys), max(xs), max(ys))}
    return die, units, pins


def east_pins(path):
    die, units, pins = read_pins(path)
    east_x = max(die[0::2])
    east = [(name, pin) for name, pin in pins.items() if pin["box"][2] >= east_x]
    east.sort(key=lambda item: item[1]["box"][1] + item[1]["box"][3])
    return east_x / units, [(name, pin["layers"]) for name, pin in east]


base_path, other_path = sys.argv[1:3]
base_x, base = east_pins(base_path)
other_x, other = east_pins(other_path)
if not base:
    sys.exit(f"east_pins: no signal pin on the east edge of {base_path}")

misses = 0
if [name for name, _ in base] != [name for name, _ in other]:
    base_names = [name for name, _ in base]
    other_names = [name for name, _ in other]
    for name in sorted(set(base_names) - set(other_names))[:5]:
        print(f"MISS: {name} is not on the east edge of {other_path}")
    for name in sorted(set(other_names) - set(base_names))[:5]:
        print(f"MISS: {name} is on the east edge of {other_path} only")
    shared = [name for name in other_names if name in set(base_names)]
    expected = [name for name in base_names if name in set(other_names)]
    for index, (have, want) in enumerate(zip(shared, expected)):
        if have != want:
            print(f"MISS: east pin {index} from the south is {have}, not {want}")
            break
    misses += 1

base_layers = dict(base)
for name, layers in other:
    if name in base_layers and layers != base_layers[name]:
        print(f"MISS: {name} is on {'/'.join(layers)}, not {'/'.join(base_layers[name])}")
        misses += 1

print(f"east edge at {base_x:.3f} um: {len(base)} pins; at {other_x:.3f} um: {len(other)} pins")
if misses:
    print(f"east_pins: {misses} misses against {base_path}")
    sys.exit(1)
print("east_pins: pass, same order and layers")
