#!/usr/bin/env python3
import argparse
import collections
import glob
import gzip
import re
import sys

INSTANCE = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(')
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule', 'reg'}


def liberty_areas(paths):
    areas = {}
    cell = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
    area = re.compile(r'^\s*area\s*:\s*([0-9.eE+-]+)')
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        current = None
        with opener(path, 'rt') as handle:
            for line in handle:
                match = cell.match(line)
                if match:
                    current = match.group(1)
                    continue
                match = area.match(line)
                if match and current and current not in areas:
                    areas[current] = float(match.group(1))
    return areas


def unit_of(name):
    parts = name.lstrip('\\').split('.')
    if parts[0].startswith('g_') and len(parts) > 1:
        return parts[0] + '.' + parts[1]
    return parts[0] if len(parts) > 1 else '(top)'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--lib', action='append', default=[])
    parser.add_argument('--group-slots', action='store_true')
    args = parser.parse_args()

    libs = []
    for pattern in args.lib:
        libs.extend(glob.glob(pattern))
    areas = liberty_areas(libs)

    counts = collections.Counter()
    area = collections.Counter()
    flops = collections.Counter()
    with open(args.netlist) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            master, name = match.groups()
            unit = unit_of(name)
            if args.group_slots:
                unit = re.sub(r'\[\d+\]', '[*]', unit)
            counts[unit] += 1
            area[unit] += areas.get(master, 0.0)
            if master.startswith(('DFF', 'SDF')):
                flops[unit] += 1

    width = max(len(unit) for unit in counts)
    print(f"{'unit':<{width}} {'cells':>8} {'flops':>8} {'area_um2':>10}")
    for unit in sorted(counts):
        print(f"{unit:<{width}} {counts[unit]:>8} {flops[unit]:>8} {area[unit]:>10.1f}")
    print(f"{'total':<{width}} {sum(counts.values()):>8} {sum(flops.values()):>8} {sum(area.values()):>10.1f}")
    return 0


if __name__ == '__main__':
    sys.exit(main())
