#!/usr/bin/env python3
# ==============================================================
# compare_chains.py   Scan chains of two layouts, flop by flop
# ==============================================================
"""Usage: compare_chains.py BASE_CHAINS.txt OTHER_CHAINS.txt

Both lists have one line a flop: chain, clock, position, instance.
Exits 1 unless every chain has the same clock and the same flops in
the same order in both, or when a list holds no chain.
"""
import sys


def read_chains(path):
    chains = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 4 or not words[0].isdigit() or not words[2].isdigit():
                sys.exit(f"compare_chains: {path}:{number} is not 'chain clock position instance'")
            chain, clock, position, name = int(words[0]), words[1], int(words[2]), words[3]
            entry = chains.setdefault(chain, {"clocks": set(), "flops": []})
            if position != len(entry["flops"]):
                sys.exit(f"compare_chains: {path}:{number} gives position {position} after "
                         f"{len(entry['flops'])} flops of chain {chain}")
            entry["clocks"].add(clock)
            entry["flops"].append(name)
    if not chains:
        sys.exit(f"compare_chains: {path} lists no chain")
    return chains


base_path, other_path = sys.argv[1:3]
base = read_chains(base_path)
other = read_chains(other_path)

misses = 0
for chain in sorted(set(base) | set(other)):
    if chain not in other or chain not in base:
        print(f"MISS: chain {chain} is only in {base_path if chain in base else other_path}")
        misses += 1
        continue
    want, have = base[chain], other[chain]
    if want["clocks"] != have["clocks"]:
        print(f"MISS: chain {chain} is on {','.join(sorted(have['clocks']))}, "
              f"not {','.join(sorted(want['clocks']))}")
        misses += 1
    if len(want["flops"]) != len(have["flops"]):
        print(f"MISS: chain {chain} has {len(have['flops'])} flops, not {len(want['flops'])}")
        misses += 1
    moved = [index for index, (a, b) in enumerate(zip(want["flops"], have["flops"])) if a != b]
    for index in moved[:5]:
        print(f"MISS: chain {chain} position {index} holds {have['flops'][index]}, "
              f"not {want['flops'][index]}")
    if len(moved) > 5:
        print(f"MISS: chain {chain} differs at {len(moved) - 5} more positions")
    misses += len(moved)
    print(f"chain {chain}: {len(have['flops'])} flops, {len(moved)} out of order")

if misses:
    print(f"compare_chains: {misses} misses against {base_path}")
    sys.exit(1)
print(f"compare_chains: pass, {sum(len(c['flops']) for c in other.values())} flops "
      f"in {len(other)} chains as in {base_path}")
