#!/usr/bin/env python3
"""Where a detailed-routing DRC report's violations lie (a diagnostic).

drc_bins.py REPORT [BIN_UM]: the violations counted in square bins of BIN_UM
(10 um by default), the densest bins with their layers and kinds, the share
of the densest 10 to 200 bins, and the counts by bin column and row. Any line
of the report that it cannot read ends it with status 1.
"""
import collections
import re
import sys

BBOX = re.compile(r'bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)$')


def main(argv):
    if len(argv) not in (2, 3):
        sys.exit(__doc__)
    size = float(argv[2]) if len(argv) == 3 else 10.0
    bins = collections.Counter()
    kinds = collections.defaultdict(collections.Counter)
    columns = collections.Counter()
    rows = collections.Counter()
    kind = None
    count = 0
    with open(argv[1]) as report:
        for number, line in enumerate(report, 1):
            line = line.strip()
            if not line:
                continue
            if line.startswith('violation type:'):
                kind = line.split(':', 1)[1].strip()
            elif line.startswith(('srcs:', 'congestion information:', 'comment:')):
                pass
            elif line.startswith('bbox'):
                match = BBOX.match(line)
                if not match or kind is None:
                    sys.exit(f'drc_bins: {argv[1]}:{number}: unread line: {line}')
                x = (float(match[1]) + float(match[3])) / 2
                y = (float(match[2]) + float(match[4])) / 2
                key = (int(x // size), int(y // size))
                bins[key] += 1
                kinds[key][f'{match[5]} {kind}'] += 1
                columns[key[0]] += 1
                rows[key[1]] += 1
                count += 1
                kind = None
            else:
                sys.exit(f'drc_bins: {argv[1]}:{number}: unread line: {line}')
    if not count:
        sys.exit(f'drc_bins: {argv[1]}: no violation read')
    print(f'{count} violations in {len(bins)} bins of {size:g} um')
    print('densest bins (lower left corner, um): violations, first layers and kinds')
    for key, n in bins.most_common(20):
        top = ', '.join(f'{k} {v}' for k, v in kinds[key].most_common(3))
        print(f'  ({key[0] * size:5.0f}, {key[1] * size:5.0f})  {n:6d}  {top}')
    held = 0
    for rank, (_, n) in enumerate(bins.most_common(), 1):
        held += n
        if rank in (10, 25, 50, 100, 200):
            print(f'  the densest {rank} bins hold {held} ({100 * held / count:.0f}%)')
    print('by column (x um: violations):', ' '.join(f'{k * size:g}:{v}' for k, v in sorted(columns.items())))
    print('by row (y um: violations):', ' '.join(f'{k * size:g}:{v}' for k, v in sorted(rows.items())))


if __name__ == '__main__':
    main(sys.argv)
