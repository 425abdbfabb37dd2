#!/usr/bin/env python3
# ==============================================================
# lib_diff.py   Arc-by-arc difference of two timing models
# ==============================================================
"""Compare two Liberty timing models of one block.

usage: lib_diff.py OLD.lib NEW.lib [--min-ps 0.5]

Lists pins and arcs found in only one model, pins whose capacitance
changed, and arcs whose table values moved by at least --min-ps.
"""

import argparse
import re
import sys


def groups(text, start=0):
    """Yield (kind, name, body) of each top-level group in text."""
    pattern = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{')
    position = start
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            if text[index] == '{':
                depth += 1
            elif text[index] == '}':
                depth -= 1
            index += 1
        yield match.group(1), match.group(2).strip().strip('"'), text[match.end():index - 1]
        position = index


def numbers(body):
    values = []
    for group in re.findall(r'values\s*\(([^;]*)\)\s*;', body):
        values += [float(value) for value in re.findall(r'-?[0-9.]+(?:e-?[0-9]+)?', group)]
    return values


def model(path):
    text = re.sub(r'/\*.*?\*/', '', open(path).read(), flags=re.S)
    pins = {}
    for kind, name, body in groups(text):
        if kind != 'library':
            continue
        for kind, name, cell in groups(body):
            if kind != 'cell':
                continue
            for kind, pin, pin_body in groups(cell):
                if kind not in ('pin', 'bus'):
                    continue
                capacitance = re.search(r'\n\s*capacitance\s*:\s*([0-9.eE-]+)', pin_body)
                arcs = {}
                for kind, _, timing in groups(pin_body):
                    if kind != 'timing':
                        continue
                    related = re.search(r'related_pin\s*:\s*"?([^";]+)', timing)
                    timing_type = re.search(r'timing_type\s*:\s*"?([^";]+)', timing)
                    key = (related.group(1).strip() if related else '-',
                           timing_type.group(1).strip() if timing_type else 'combinational')
                    arcs[key] = numbers(timing)
                pins[pin] = (float(capacitance.group(1)) if capacitance else None, arcs)
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('old')
    parser.add_argument('new')
    parser.add_argument('--min-ps', type=float, default=0.5)
    args = parser.parse_args()
    old, new = model(args.old), model(args.new)
    if not old or not new:
        sys.exit('lib_diff: no pins read')

    for pin in sorted(set(old) ^ set(new)):
        print(f'pin only in {"old" if pin in old else "new"}: {pin}')
    changed = 0
    for pin in sorted(set(old) & set(new)):
        old_cap, old_arcs = old[pin]
        new_cap, new_arcs = new[pin]
        if old_cap != new_cap:
            print(f'capacitance {pin}: {old_cap} -> {new_cap}')
        for arc in sorted(set(old_arcs) ^ set(new_arcs)):
            print(f'arc only in {"old" if arc in old_arcs else "new"}: {pin} from {arc[0]} ({arc[1]})')
        for arc in sorted(set(old_arcs) & set(new_arcs)):
            a, b = old_arcs[arc], new_arcs[arc]
            if len(a) != len(b):
                print(f'table size {pin} from {arc[0]} ({arc[1]}): {len(a)} -> {len(b)} values')
                changed += 1
                continue
            delta = max((abs(x - y) for x, y in zip(a, b)), default=0.0)
            if delta >= args.min_ps:
                changed += 1
                print(f'moved {pin} from {arc[0]} ({arc[1]}): up to {delta:.2f}')
    print(f'lib_diff: {len(old)} / {len(new)} pins, {changed} arcs moved by {args.min_ps} or more')


if __name__ == '__main__':
    main()
