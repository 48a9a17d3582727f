#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from def_parse import DefError, options, point, statements

THRESHOLDS = {'SL': 'SLVT', 'L': 'LVT', 'R': 'RVT'}
CELL = re.compile(r'^(\w+?)_ASAP7_75t_(SL|L|R)$')
PHYSICAL = re.compile(r'^(TAPCELL|FILLER|DECAP)')
COMPONENT_OPTIONS = {'SOURCE', 'PLACED', 'FIXED', 'COVER', 'UNPLACED', 'REGION', 'WEIGHT', 'HALO', 'ROUTEHALO',
                     'PROPERTY', 'EEQMASTER', 'MASKSHIFT'}


def count_cells(path, macros):
    counts = collections.Counter()
    skipped = collections.Counter()
    unplaced = []
    for section, line, words in statements(path, {'COMPONENTS'}):
        if section != 'COMPONENTS':
            continue
        if len(words) < 3 or words[0] != '-':
            raise DefError(f'{path}:{line}: unparsed component {" ".join(words[:4])}')
        name, master = words[1], words[2]
        placed = False
        for keyword, arguments in options(words[3:], line, COMPONENT_OPTIONS):
            if keyword in ('PLACED', 'FIXED', 'COVER'):
                point(arguments, 0, line)
                placed = True
        if master in macros:
            skipped['macro'] += 1
            continue
        match = CELL.match(master)
        if not match:
            raise DefError(f'{path}:{line}: {master} is neither a kit cell nor a named macro')
        if PHYSICAL.match(match.group(1)):
            skipped['physical'] += 1
            continue
        if not placed:
            unplaced.append(name)
        counts[THRESHOLDS[match.group(2)]] += 1
    return counts, skipped, unplaced


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('--limit', type=float, default=32.0, help='largest SLVT share in percent')
    parser.add_argument('--macro', action='append', default=[], help='master left out of the count, repeatable')
    args = parser.parse_args()

    try:
        counts, skipped, unplaced = count_cells(args.def_file, set(args.macro))
    except DefError as error:
        print(f'FAIL {error}')
        return 1

    total = sum(counts.values())
    if total == 0:
        print(f'FAIL no logic cells in {args.def_file}')
        return 1
    print(f'{"threshold":<10} {"cells":>8} {"share %":>8}')
    for threshold in ('SLVT', 'LVT', 'RVT'):
        print(f'{threshold:<10} {counts[threshold]:>8} {100.0 * counts[threshold] / total:>8.1f}')
    print(f'{"total":<10} {total:>8}    (not counted: {skipped["physical"]} tap, fill and decap cells, '
          f'{skipped["macro"]} macros)')

    if unplaced:
        print(f'FAIL {len(unplaced)} cells are not placed, first {unplaced[0]}')
        return 1
    share = 100.0 * counts['SLVT'] / total
    if share > args.limit:
        print(f'FAIL SLVT share {share:.1f}% is over {args.limit:g}%')
        return 1
    print(f'PASS SLVT share {share:.1f}% within {args.limit:g}%')
    return 0


if __name__ == '__main__':
    sys.exit(main())
