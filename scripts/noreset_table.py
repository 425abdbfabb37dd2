#!/usr/bin/env python3
# ==============================================================
# noreset_table.py   Specification's table of registers without reset
# ==============================================================
"""usage: noreset_table.py LISTING DOCUMENT

LISTING is the output of noreset_regs.py ("module register width
kind" per line). DOCUMENT is the specification in reStructuredText,
which holds one simple table whose header row names the columns Unit,
Registers and Guard. A row gives a module, a comma list of register
names (shell patterns such as xb* are allowed) and the guard, and a
cell may go on over further lines whose first column is blank.

The check fails when a register without reset (kind none or memory)
is matched by no row of its module or by more than one, when a name
or pattern of a row matches no register without reset of its module,
when it matches a register that has a reset, when a row names a
module that the listing does not hold, when a row has no guard, or
when the table or a line of the listing cannot be read.
"""
import fnmatch
import re
import sys

RULE = re.compile(r"^=+( +=+)+\s*$")


def fail(message):
    sys.exit(f"noreset_table: {message}")


def read_listing(path):
    registers = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 4 or fields[3] not in ("none", "memory", "reset") or not fields[2].isdigit():
            fail(f"{path}:{number}: cannot read the line \"{line}\"")
        registers.setdefault(fields[0], {})[fields[1]] = fields[3]
    if not registers:
        fail(f"{path} lists no register")
    return registers


def columns(rule):
    spans = []
    for match in re.finditer(r"=+", rule):
        spans.append((match.start(), match.end()))
    return spans


def cells(line, spans):
    out = []
    for index, (start, end) in enumerate(spans):
        stop = spans[index + 1][0] if index + 1 < len(spans) else len(line)
        out.append(line[start:stop].strip())
    return out


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    tables = []
    for index in range(len(lines) - 2):
        if RULE.match(lines[index]) and RULE.match(lines[index + 2]):
            head = cells(lines[index + 1], columns(lines[index]))
            if len(head) == 3 and head[0] == "Unit" and head[1].startswith("Registers") and head[2] == "Guard":
                tables.append(index)
    if len(tables) != 1:
        fail(f"{path} holds {len(tables)} tables with the columns Unit, Registers and Guard, not one")
    start = tables[0]
    spans = columns(lines[start])
    rows = []
    index = start + 3
    while index < len(lines) and not RULE.match(lines[index]):
        line = lines[index]
        if line.strip():
            unit, names, guard = cells(line, spans)
            if unit:
                rows.append({"unit": unit, "names": names, "guard": guard, "line": index + 1})
            elif rows:
                rows[-1]["names"] += " " + names
                rows[-1]["guard"] += " " + guard
            else:
                fail(f"{path}:{index + 1}: a continuation line before the first row")
        index += 1
    if index >= len(lines):
        fail(f"{path}: the table of registers without reset has no closing rule")
    if not rows:
        fail(f"{path}: the table of registers without reset has no row")
    return rows


def main():
    if len(sys.argv) != 3:
        fail(__doc__.splitlines()[0])
    listing, document = sys.argv[1:]
    registers = read_listing(listing)
    rows = read_table(document)
    faults = []
    matched = {}
    for row in rows:
        where = f"{document}:{row['line']}"
        unit = row["unit"]
        if unit not in registers:
            faults.append(f"{where}: no module {unit} in the RTL")
            continue
        if not row["guard"].strip():
            faults.append(f"{where}: the row of {unit} gives no guard")
        names = [name.strip() for name in row["names"].split(",") if name.strip()]
        if not names:
            faults.append(f"{where}: the row of {unit} names no register")
        for pattern in names:
            hits = [name for name in registers[unit] if fnmatch.fnmatchcase(name, pattern)]
            with_reset = [name for name in hits if registers[unit][name] == "reset"]
            without = [name for name in hits if registers[unit][name] != "reset"]
            if with_reset:
                faults.append(f"{where}: {unit} {pattern} names {', '.join(sorted(with_reset))}, which "
                              f"{'has' if len(with_reset) == 1 else 'have'} a reset")
            if not without:
                faults.append(f"{where}: {unit} {pattern} matches no register without reset")
            for name in without:
                matched.setdefault((unit, name), []).append(row["line"])
    missing = 0
    for unit in sorted(registers):
        for name, kind in sorted(registers[unit].items()):
            if kind == "reset":
                continue
            lines = sorted(set(matched.get((unit, name), [])))
            if not lines:
                faults.append(f"{unit} {name} ({kind}) has no reset and is not in the table")
                missing += 1
            elif len(lines) > 1:
                faults.append(f"{unit} {name} is in more than one row (lines {', '.join(map(str, lines))})")
    total = sum(1 for unit in registers for kind in registers[unit].values() if kind != "reset")
    for fault in faults:
        print(f"noreset_table: {fault}")
    if faults:
        sys.exit(f"noreset_table: FAIL, {len(faults)} faults, {missing} of {total} registers without reset "
                 f"not in the table")
    print(f"noreset_table: every one of the {total} registers without reset is in exactly one of the "
          f"{len(rows)} rows, and no row names a register with a reset")


if __name__ == "__main__":
    main()
