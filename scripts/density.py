#!/usr/bin/env python3
import argparse
import collections
import sys

from defread import Design

DESIGNS = {}


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('--bin', type=float, default=8.64, help='bin side in um')
    parser.add_argument('--limit', type=float, default=60.0, help='largest local density in percent')
    parser.add_argument('--before', help='layout before a change: a bin over the limit passes if it was as full there')
    parser.add_argument('--without-prefix', help='also give the figures without the cells whose names start with this')
    parser.add_argument('--top', type=int, default=5, help='fullest bins listed with --without-prefix')
    args = parser.parse_args()
    judged, status = measure(args.def_file, args, report=True)
    if args.without_prefix:
        compare(args.def_file, args)
    if not args.before:
        return status
    before, _ = measure(args.before, args, report=False)
    worse = [key for key, density in judged.items()
             if density > args.limit and density > before.get(key, 0.0) + 0.05]
    over = sum(1 for density in judged.values() if density > args.limit)
    print(f'{over} bins over {args.limit}%, {len(worse)} of them fuller than before the change')
    if worse:
        key = max(worse, key=lambda item: judged[item] - before.get(item, 0.0))
        print(f'FAIL bin {key} rose from {before.get(key, 0.0):.1f}% to {judged[key]:.1f}%')
        return 1
    print('PASS no bin over the limit is fuller than before the change')
    return 0


def measure(def_file, args, report, without=None, figures=None):
    """Density of every judged bin, and the exit status of the limit check, printed when report is set.

    Cells whose names start with without are left out, and figures, when given, receives the totals."""
    if def_file not in DESIGNS:
        DESIGNS[def_file] = Design(def_file)
    design = DESIGNS[def_file]
    units = design.units
    row_height = 270 * units / 1000
    side = round(args.bin * units)
    x0, y0, x1, y1 = design.die
    columns = (x1 - x0 + side - 1) // side
    lines = (y1 - y0 + side - 1) // side

    # Room: the rows, so macros, their keep-outs and cut rows count as no room.
    room = collections.Counter()
    for row_x1, row_y, row_x2 in design.rows:
        box = (row_x1, row_y, row_x2, row_y + row_height)
        for column in range(max(0, (row_x1 - x0) // side), min(columns, (row_x2 - x0) // side + 1)):
            line = (row_y - y0) // side
            cell = (x0 + column * side, y0 + line * side, x0 + (column + 1) * side, y0 + (line + 1) * side)
            room[(column, line)] += overlap(box, cell)

    used = collections.Counter()
    region_area = collections.Counter()
    region_cells = collections.Counter()
    cell_area = 0.0
    macro_area = 0.0
    left_out = 0
    left_out_area = 0
    # Fill cells of a finished layout occupy free room, so they are not counted.
    for name, component in design.components.items():
        if component['place'] is None or component['master'].startswith('FILLER'):
            continue
        box = design.outline(name)
        area = (box[2] - box[0]) * (box[3] - box[1])
        if without and name.startswith(without):
            left_out += 1
            left_out_area += area
            continue
        if component['height'] > 1.0:
            macro_area += area
            continue
        cell_area += area
        region = component['region'] or 'top'
        region_area[region] += area
        region_cells[region] += 1
        for column in range(max(0, (box[0] - x0) // side), min(columns, (box[2] - x0) // side + 1)):
            for line in range(max(0, (box[1] - y0) // side), min(lines, (box[3] - y0) // side + 1)):
                cell = (x0 + column * side, y0 + line * side, x0 + (column + 1) * side, y0 + (line + 1) * side)
                used[(column, line)] += overlap(box, cell)

    def bin_box(key):
        column, line = key
        return (x0 + column * side, y0 + line * side, x0 + (column + 1) * side, y0 + (line + 1) * side)

    def region_of(key):
        box = bin_box(key)
        for name, boxes in design.regions.items():
            if any(overlap(box, region_box) * 2 >= side * side for region_box in boxes):
                return name
        return 'top'

    def region_room(region):
        if region == 'top':
            return total_room - sum(region_room(name) for name in design.regions)
        area = 0
        for row_x1, row_y, row_x2 in design.rows:
            row = (row_x1, row_y, row_x2, row_y + row_height)
            area += sum(overlap(row, box) for box in design.regions[region])
        return area

    # Bins with under half their area in rows (at macro edges) are too small to judge.
    total_room = sum(room.values())
    judged = {key: 100.0 * used[key] / room[key] for key in room if room[key] * 2 >= side * side}
    worst_by_region = {}
    for key, density in judged.items():
        region = region_of(key)
        if region not in worst_by_region or density > worst_by_region[region][0]:
            worst_by_region[region] = (density, key)

    core = (x1 - x0) * (y1 - y0)
    if figures is not None:
        figures.update(cells=cell_area, macros=macro_area, room=total_room, core=core, left_out=left_out,
                       left_out_area=left_out_area, bin_box=bin_box)
    if not report:
        return judged, 0
    print(f'core {design.um(x1 - x0):.2f} x {design.um(y1 - y0):.2f} um, '
          f'utilization {100.0 * (cell_area + macro_area) / core:.1f}% with macros, '
          f'{100.0 * cell_area / total_room:.1f}% of the rows')
    print(f'{"region":<12} {"cells":>7} {"util %":>7} {"worst bin %":>12}  at (um)')
    for region in sorted(worst_by_region):
        density, key = worst_by_region[region]
        room_area = region_room(region) or 1
        box = bin_box(key)
        print(f'{region:<12} {region_cells[region]:>7} {100.0 * region_area[region] / room_area:>7.1f} '
              f'{density:>12.1f}  ({design.um(box[0]):.1f}, {design.um(box[1]):.1f})')
    worst = max(judged.values())
    worst_key = max(judged, key=judged.get)
    box = bin_box(worst_key)
    print(f'worst bin {worst:.1f}% at ({design.um(box[0]):.1f}, {design.um(box[1]):.1f}) um, '
          f'{args.bin} um bins, limit {args.limit}%')
    over = sum(1 for density in judged.values() if density > args.limit)
    if over:
        print(f'{"note" if args.before else "FAIL"} {over} of {len(judged)} bins over {args.limit}%')
        return judged, 1
    print(f'PASS all {len(judged)} bins within {args.limit}%')
    return judged, 0


def compare(def_file, args):
    """Utilization and the fullest bins with and without the cells named by the prefix."""
    prefix = args.without_prefix
    full = {}
    part = {}
    judged, _ = measure(def_file, args, report=False, figures=full)
    without, _ = measure(def_file, args, report=False, without=prefix, figures=part)
    design = DESIGNS[def_file]

    def where(key):
        box = full['bin_box'](key)
        return f'({design.um(box[0]):.1f}, {design.um(box[1]):.1f})'

    def utilization(figures):
        return (f'{100.0 * (figures["cells"] + figures["macros"]) / figures["core"]:.1f}% with macros, '
                f'{100.0 * figures["cells"] / figures["room"]:.1f}% of the rows')

    print(f'without the {part["left_out"]} {prefix}* cells ({part["left_out_area"] / design.units ** 2:.1f} um2): '
          f'utilization {utilization(part)}')
    print(f'{"fullest bins at (um)":<22} {"with %":>7} {"without %":>10}')
    for key in sorted(judged, key=judged.get, reverse=True)[:args.top]:
        print(f'{where(key):<22} {judged[key]:>7.1f} {without[key]:>10.1f}')
    key = max(without, key=without.get)
    print(f'worst bin without the {prefix}* cells {without[key]:.1f}% at {where(key)} um')
    key = max(judged, key=lambda item: judged[item] - without[item])
    print(f'the {prefix}* cells add at most {judged[key] - without[key]:.1f}% to a bin, '
          f'{without[key]:.1f}% to {judged[key]:.1f}% at {where(key)} um')


if __name__ == '__main__':
    sys.exit(main())
