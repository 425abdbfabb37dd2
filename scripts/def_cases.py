#!/usr/bin/env python3
# ==============================================================
# def_cases.py   Faulty DEF copies for the spare and digest checks
# ==============================================================
"""Usage: def_cases.py CASE DEF OUT

Writes a copy of DEF to OUT with one fault, and prints what it changed:

  drop-group    the spare group farthest from its nearest neighbour
                loses its cells and its two tie nets
  open-input    input A of the first group's nand0 is left open
  drop-partner  the first REVISION partner is removed
  move-cell     the first spare cell moves one site to the east
"""
import math
import re
import sys

SPARE = re.compile(r"^(spare_x\d+_y\d+)_\w+$")
ORIGIN = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
ORIGIN_X = re.compile(r"(\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)")


def components(path):
    found = {}
    with open(path) as design:
        inside = False
        for line in design:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                origin = ORIGIN.search(line)
                found[words[1]] = (words[2], (int(origin.group(1)), int(origin.group(2))) if origin else None)
    if not found:
        sys.exit(f"def_cases: no components in {path}")
    return found


def site_step(path):
    with open(path) as design:
        for line in design:
            words = line.split()
            if words[:1] == ["ROW"] and "STEP" in words:
                return int(words[words.index("STEP") + 1])
            if words[:1] == ["COMPONENTS"]:
                break
    sys.exit(f"def_cases: no ROW with a STEP in {path}")


# --------------------------------------------------------------
# Choice of the fault
# --------------------------------------------------------------
def plan(case, path):
    cells = components(path)
    groups = {}
    for name, (_, origin) in cells.items():
        match = SPARE.match(name)
        if match and origin:
            groups.setdefault(match.group(1), []).append(origin)
    if case in ("drop-group", "open-input", "move-cell") and not groups:
        sys.exit(f"def_cases: no spare group in {path}")

    if case == "drop-group":
        centres = {group: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
                   for group, points in groups.items()}
        if len(centres) < 2:
            sys.exit("def_cases: fewer than two spare groups")

        def spacing(group):
            x, y = centres[group]
            return min(math.hypot(x - ox, y - oy) for other, (ox, oy) in centres.items() if other != group)

        group = max(sorted(centres), key=spacing)
        members = {name for name in cells if name.startswith(group + "_")}
        print(f"def_cases: {group} removed, {len(members)} cells, nearest group {spacing(group) / 1000:.1f} um away")
        return {"components": members, "nets": {group + "_hi", group + "_lo"}, "pins": re.escape(group) + r"_\w+\s+\w+"}

    if case == "open-input":
        name = sorted(groups)[0] + "_nand0"
        if name not in cells:
            sys.exit(f"def_cases: no {name}")
        print(f"def_cases: {name}/A left open")
        return {"components": set(), "nets": set(), "pins": re.escape(name) + r"\s+A"}

    if case == "drop-partner":
        partners = sorted(name for name in cells if re.fullmatch(r"rev_partner_\d+", name))
        if not partners:
            sys.exit(f"def_cases: no REVISION partner in {path}")
        print(f"def_cases: {partners[0]} removed")
        return {"components": {partners[0]}, "nets": set(), "pins": re.escape(partners[0]) + r"\s+\w+"}

    if case == "move-cell":
        name = sorted(name for name in cells if SPARE.match(name) and cells[name][1])[0]
        step = site_step(path)
        print(f"def_cases: {name} moved by {step} DBU, one site, to the east")
        return {"components": set(), "nets": set(), "pins": None, "move": (name, step)}

    sys.exit(f"def_cases: no case {case}")


# --------------------------------------------------------------
# Copy with the fault
# --------------------------------------------------------------
def write(path, out, fault):
    pins = re.compile(r"\s*\(\s*(?:" + fault["pins"] + r")\s*\)") if fault["pins"] else None
    move = fault.get("move")
    section, skipping, changed = None, False, 0
    with open(path) as design, open(out, "w") as copy:
        for line in design:
            words = line.split()
            if words[:1] in (["COMPONENTS"], ["NETS"]) and len(words) == 3:
                section = words[0]
                removed = fault["components"] if section == "COMPONENTS" else fault["nets"]
                line = f"{section} {int(words[1]) - len(removed)} ;\n"
            elif words[:1] == ["END"] and words[1:2] == [section]:
                section = None
            elif section and words[:1] == ["-"]:
                removed = fault["components"] if section == "COMPONENTS" else fault["nets"]
                skipping = words[1] in removed
                changed += skipping
                if move and section == "COMPONENTS" and words[1] == move[0]:
                    line = ORIGIN_X.sub(lambda match: match.group(1) + str(int(match.group(2)) + move[1]), line, count=1)
                    changed += 1
            if skipping:
                if line.rstrip().endswith(";"):
                    skipping = False
                continue
            if section == "NETS" and pins:
                line, count = pins.subn("", line)
                changed += count
            copy.write(line)
    if not changed:
        sys.exit(f"def_cases: nothing changed in {path}")
    print(f"def_cases: {out} written, {changed} changes")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    case, path, out = sys.argv[1:]
    write(path, out, plan(case, path))


if __name__ == "__main__":
    main()
