#!/usr/bin/env python3
# ==============================================================
# cg_top_wiring.py   Top of the gated RTL against its release
# ==============================================================
"""usage: cg_top_wiring.py GOLDEN_TOP CANDIDATE_TOP HELD...

The top holds no logic of its own, only instances and their wiring, and
the clock gating adds a scan enable pin to some of them. This check
reads both top files as token streams (comments and spacing dropped)
and exits 0 only when the candidate is the golden with connections of
pins named in HELD to the input scan_en added, and nothing else. It
prints the first other difference and exits 1.
"""
import difflib
import re
import sys

TOKEN = re.compile(r"\\\S+|\w+|'[sd]?[bhd][0-9a-fA-F_xz]+|\S")


def tokens(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"cg_top_wiring: cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return [(match.group(0), text.count("\n", 0, match.start()) + 1) for match in TOKEN.finditer(text)]


def connections(stream):
    """Each '.pin (net)' with a plain net becomes one token."""
    merged, index = [], 0
    while index < len(stream):
        group = [token for token, _ in stream[index:index + 5]]
        if len(group) == 5 and group[0] == "." and group[2] == "(" and group[4] == ")" \
                and re.fullmatch(r"\w+", group[1]) and re.fullmatch(r"\w+", group[3]):
            merged.append((f".{group[1]}({group[3]})", stream[index][1]))
            index += 5
        else:
            merged.append(stream[index])
            index += 1
    return merged


def held_only(inserted, held):
    """True when the inserted tokens are connections of held pins to scan_en and their commas."""
    pins = [token for token in inserted if token != ","]
    commas = len(inserted) - len(pins)
    return bool(pins) and commas == len(pins) and all(token in {f".{name}(scan_en)" for name in held} for token in pins)


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    held = set(sys.argv[3:])
    golden, candidate = connections(tokens(sys.argv[1])), connections(tokens(sys.argv[2]))
    matcher = difflib.SequenceMatcher(None, [t for t, _ in golden], [t for t, _ in candidate], autojunk=False)
    added = 0
    for kind, g_start, g_end, c_start, c_end in matcher.get_opcodes():
        if kind == "equal":
            continue
        inserted = [t for t, _ in candidate[c_start:c_end]]
        if kind == "insert" and held_only(inserted, held):
            added += len(inserted) // 2
            continue
        where = golden[g_start][1] if g_start < len(golden) else golden[-1][1]
        print(f"cg_top_wiring: golden line {where}: '{' '.join(t for t, _ in golden[g_start:g_end])}' "
              f"became '{' '.join(inserted)}' at candidate line {candidate[c_start][1] if c_start < len(candidate) else '-'}")
        sys.exit(1)
    print(f"cg_top_wiring: equal to the golden token for token, apart from {added} added connections of "
          f"{', '.join(sorted(held))} to scan_en")


if __name__ == "__main__":
    main()
