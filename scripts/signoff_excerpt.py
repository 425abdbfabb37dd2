#!/usr/bin/env python3
# ==============================================================
# signoff_excerpt.py   Worst paths of a sign-off timing report
# ==============================================================
"""Print the N worst paths of an OpenSTA path report: start, end,
slack and the stages with the largest delays."""
import re
import sys


def paths(text):
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"Startpoint: (\S+)", block)
        end = re.search(r"Endpoint: (\S+)", block)
        slack = re.search(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block)
        if not (start and end and slack):
            continue
        group = re.search(r"Path Group: (.+)", block)
        # Data path only: from the startpoint's own pins to the arrival
        stages = []
        launched = False
        for line in block.splitlines():
            if "data arrival time" in line:
                break
            cell = re.search(r"(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((\S+)\)$", line)
            if not cell or "/" not in cell.group(3):
                continue
            if cell.group(3).rsplit("/", 1)[0] == start.group(1):
                launched = True
            if launched:
                stages.append((float(cell.group(1)), cell.group(3), cell.group(4)))
        yield {
            "start": start.group(1),
            "end": end.group(1),
            "slack": float(slack.group(1)),
            "group": group.group(1).strip() if group else "",
            "stages": stages,
        }


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: signoff_excerpt.py REPORT [N]")
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 3
    found = sorted(paths(open(sys.argv[1]).read()), key=lambda path: path["slack"])
    if not found:
        sys.exit(f"signoff_excerpt: no path in {sys.argv[1]}")
    for path in found[:count]:
        main_stages = sorted(path["stages"], reverse=True)[:3]
        print(f"{path['slack'] * 1000:+.1f} ps  {path['start']} -> {path['end']}  ({path['group']})")
        print("    largest stages: " + ", ".join(
            f"{pin} {cell} {delay * 1000:.1f} ps" for delay, pin, cell in main_stages))


if __name__ == "__main__":
    main()
