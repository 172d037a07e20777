#!/usr/bin/env python3
"""Compare the logic of two routed databases, as written by scripts/netlist_hash.tcl.

usage: netlist_compare.py FIRST SECOND

Each endpoint's driving logic is hashed again with the inputs of a cell that
are interchangeable taken as a set: all inputs of AND, OR, NAND, NOR, XOR and
XNOR cells, the inputs of one group (A1, A2, ...), and B with C of the 211
cells. Exits 1 when any endpoint differs or is missing, naming up to 20.
"""
import collections
import hashlib
import re
import sys

sys.setrecursionlimit(1000000)


def load(stem):
    gates = {}
    with open(stem + ".gates") as handle:
        for line in handle:
            words = line.split()
            inputs = {}
            for word in words[3:]:
                pin, _, values = word.partition("=")
                inputs[pin] = values.split("|") if "|" in values else [values]
            gates[words[0]] = (words[2], inputs)
    ends = {}
    with open(stem) as handle:
        for line in handle:
            name, value = line.split()
            ends[name] = value
    return gates, ends


def group(cell, pin):
    if re.match(r"(AND|OR|NAND|NOR|XOR|XNOR)\d", cell):
        return "S"
    if re.match(r"(A|O)A?I?211$", cell) and pin in ("B", "C"):
        return "BC"
    return re.sub(r"\d+$", "", pin)


def hasher(gates):
    memo = {}

    def value(key):
        if key in memo:
            return memo[key]
        if key not in gates:
            memo[key] = key
            return key
        cell, inputs = gates[key]
        groups = collections.defaultdict(list)
        for pin, values in inputs.items():
            groups[group(cell, pin)] += [value(item) for item in values]
        text = cell + " " + " ".join(name + "=" + "|".join(sorted(items)) for name, items in sorted(groups.items()))
        memo[key] = hashlib.md5(text.encode()).hexdigest()
        return memo[key]

    return value


def main():
    first_gates, first_ends = load(sys.argv[1])
    second_gates, second_ends = load(sys.argv[2])
    first, second = hasher(first_gates), hasher(second_gates)
    missing = sorted(set(first_ends) ^ set(second_ends))
    differ = [name for name in sorted(set(first_ends) & set(second_ends))
              if first(first_ends[name]) != second(second_ends[name])]
    print(f"netlist compare: {len(first_ends)} and {len(second_ends)} endpoints, "
          f"{len(differ)} differ, {len(missing)} in one only")
    for name in (differ + missing)[:20]:
        print("  " + name)
    if not first_ends or differ or missing:
        sys.exit(1)


if __name__ == "__main__":
    main()
