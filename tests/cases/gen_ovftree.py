#!/usr/bin/env python3
# Generates tests/cases/ovftree/ with the reference model: python3 tests/cases/gen_ovftree.py
#
# Each row is split, and one planned slice (or four) holds a cluster of columns, each from its
# own B row of one entry. The row's entries list the cluster's columns so that the first two of
# them inside any slice of the recursion are that slice's lowest and highest. Every slice with
# more columns than the limit then overflows and splits into halves of equal column counts.
import os
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases
from gen_cases import Case, value
from spgemm import Csr, row_products

gen_cases.SCRIPT = "tests/cases/gen_ovftree.py"

NCOLS = 1000000
SPACING = 10
LIMITS = (1, 2, 3, 4)


def level_order(count):
    order = []
    seen = set()
    intervals = [(0, count - 1)]
    while intervals:
        following = []
        for low, high in intervals:
            for k in (low, high):
                if k not in seen:
                    seen.add(k)
                    order.append(k)
            if high > low:
                middle = (low + high) // 2
                following += [(low, middle), (middle + 1, high)]
        intervals = following
    return order


# planned ranges as the dispatcher divides the span
def planned(products, limit, low, high):
    width = (high - low) // ((products - 1) // limit + 1)
    ranges = []
    while low + width < high:
        ranges.append((low, low + width))
        low += width + 1
    ranges.append((low, high))
    return ranges


# overflow reports of one slice and its halves, and the deepest level reached
def reports(columns, limit, low, high, depth=0):
    met = []
    for column in columns:
        if low <= column <= high and column not in met:
            met.append(column)
    if len(met) <= limit:
        return 0, depth
    middle = (min(met[:limit + 1]) + max(met[:limit + 1])) // 2
    left = reports(columns, limit, low, middle, depth + 1)
    right = reports(columns, limit, middle + 1, high, depth + 1)
    return 1 + left[0] + right[0], max(left[1], right[1])


def build():
    case = Case("ovftree", 113)
    case.offsets()
    rng = case.rng
    case.ncols = NCOLS
    case.limit = 1
    b = [[(0, value(rng))], [(NCOLS - 1, value(rng))]]
    a = []

    # clusters: (first column, columns) of each row
    layout = [
        [(500100, 64)],
        [(121300, 16), (363700, 16), (606100, 16), (848600, 16)],
        [(500100, 128)],
    ]
    for clusters in layout:
        levels = []
        for start, count in clusters:
            rows = []
            for k in range(count):
                rows.append(len(b))
                b.append([(start + SPACING * k, value(rng))])
            levels.append([rows[k] for k in level_order(count)])
        entries = [0, 1]
        for step in range(max(len(order) for order in levels)):
            entries += [order[step] for order in levels if step < len(order)]
        a.append([(k, value(rng)) for k in entries])

    case.b_rows = len(b)
    case.a = Csr(a)
    case.b = Csr(b)
    case.jobs = [(i, 1, 0x51 + i, 0) for i in range(len(a))]

    # every cluster lies inside one planned slice at each limit
    for i, clusters in enumerate(layout):
        products = row_products(case.a, case.b, i)
        columns = [case.b.row(k)[0][0] for k, _ in a[i]]
        for limit in LIMITS:
            ranges = planned(products, limit, 0, NCOLS - 1)
            total = 0
            deepest = 0
            for start, count in clusters:
                end = start + SPACING * (count - 1)
                inside = [r for r in ranges if r[0] <= start and end <= r[1]]
                assert len(inside) == 1, (i, limit, start)
                made, depth = reports(columns, limit, *inside[0])
                total += made
                deepest = max(deepest, depth)
            print("row %d limit %d: %d planned slices, %d overflow reports, %d levels"
                  % (i, limit, len(ranges), total, deepest))
    return case


if __name__ == "__main__":
    build().write()
