#!/usr/bin/env python3
# ==============================================================
# rerouted_nets.py   Nets whose wires differ between two DEFs
# ==============================================================
"""List the nets whose routing differs between a start and a final DEF.

usage: rerouted_nets.py START.def FINAL.def CHANGED_NETS.txt

Each rerouted net is printed with its connections and the distance of
its wires from the nearest changed net. A net that is neither changed
nor within --near um of a changed net fails the check.
"""

import argparse
import re
import sys


def nets(path):
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    section = re.search(r'\nNETS \d+ ;(.*?)\nEND NETS', text, re.S)
    if not section:
        sys.exit(f'rerouted_nets: no NETS section in {path}')
    result = {}
    for entry in section.group(1).split(';'):
        entry = entry.strip()
        if not entry.startswith('-'):
            continue
        name = entry.split()[1]
        head, _, routes = entry.partition('+ ROUTED')
        points = [(int(x), int(y)) for x, y in re.findall(r'\(\s*(-?\d+)\s+(-?\d+)', routes)]
        pins = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)
        result[name] = (' '.join(routes.split()), points, pins)
    return result, units


def box(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def gap(a, b):
    dx = max(0, max(a[0], b[0]) - min(a[2], b[2]))
    dy = max(0, max(a[1], b[1]) - min(a[3], b[3]))
    return max(dx, dy)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('start')
    parser.add_argument('final')
    parser.add_argument('changed')
    parser.add_argument('--near', type=float, default=5.0)
    args = parser.parse_args()
    start, units = nets(args.start)
    final, _ = nets(args.final)
    changed = [line.strip() for line in open(args.changed) if line.strip()]
    missing = [name for name in changed if name not in final]
    if missing:
        sys.exit(f'rerouted_nets: changed nets not in the final DEF: {missing}')

    def escaped(name):
        return name.replace('[', '\\[').replace(']', '\\]').replace('$', '\\$')

    boxes = []
    for name in changed:
        key = name if name in final else escaped(name)
        if final[key][1]:
            boxes.append(box(final[key][1]))
    rerouted = sorted(name for name in final if name in start and final[name][0] != start[name][0])
    added = sorted(set(final) - set(start))
    faults = 0
    for name in rerouted:
        points = final[name][1] or start[name][1]
        distance = min(gap(box(points), other) for other in boxes) / units if points and boxes else float('inf')
        kind = 'changed' if name in changed else f'{distance:.2f} um from a changed net'
        if name not in changed and distance > args.near:
            kind += ' (too far)'
            faults += 1
        print(f'rerouted {name}: {kind}')
    for name in added:
        print(f'added {name}')
    print(f'rerouted_nets: {len(rerouted)} rerouted, {len(added)} added, '
          f'{sum(name in changed for name in rerouted)} of them changed by the edit')
    if faults:
        sys.exit(f'rerouted_nets: {faults} rerouted nets lie further than {args.near} um from the changed nets')


if __name__ == '__main__':
    main()
