#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

from defread import Design
from scan_chains import taken_spares

OUTPUT_PINS = {'Y', 'QN', 'Q', 'GCLK', 'CON', 'SN', 'H', 'L'}
SIDES = {
    'north': [r'retire_data\[\d+\]', 'retire_stall', 'core_clk', 'core_rst_n'],
    'south': [r'atb_\w+(\[\d+\])?'],
    'west': [r'ring_in_\w+(\[\d+\])?', 'ring_clk', 'ring_rst_n', r'scan_\w+(\[\d+\])?'],
    'east': [r'ring_out_\w+(\[\d+\])?'],
}
CENTRED = {'core_clk': 'north', 'core_rst_n': 'north', 'retire_stall': 'north',
           'atb_clk': 'south', 'atb_rst_n': 'south'}


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(('PASS ' if ok else 'FAIL ') + text)
        if not ok:
            self.failures += 1


def bare(name):
    return name.replace('\\', '')


def side_of(design, location):
    x, y = location
    x0, y0, x1, y1 = design.die
    distances = {'west': x - x0, 'east': x1 - x, 'south': y - y0, 'north': y1 - y}
    return min(distances, key=distances.get)


def check_outline(design, report, args):
    x0, y0, x1, y1 = design.die
    width, height = design.um(x1 - x0), design.um(y1 - y0)
    report.check(4.0 <= width / height <= 5.0, f'outline {width:.2f} x {height:.2f} um, aspect {width / height:.2f} (4.0 to 5.0)')
    # Fill cells of a finished layout are not counted.
    cells = sum(c['width'] * c['height'] for c in design.components.values()
                if c['place'] and c['height'] <= 1.0 and not c['master'].startswith('FILLER'))
    macros = sum(c['width'] * c['height'] for c in design.components.values() if c['place'] and c['height'] > 1.0)
    utilization = 100.0 * (cells + macros) / (width * height)
    report.check(args.min_util <= utilization <= args.max_util,
                 f'utilization {utilization:.1f}% with macros ({args.min_util} to {args.max_util}%)')
    tile = 8.64
    report.check(all(abs(size / tile - round(size / tile)) < 1e-6 for size in (width, height)),
                 f'outline on the {tile} um tile, so the reserved-track pattern repeats across copies')


def check_macros(design, report, args):
    srams = {name: c for name, c in design.components.items() if c['master'] == 'fakeram_256x64'}
    report.check(len(srams) == 20, f'{len(srams)} SRAMs placed (20)')
    fixed = all(c['status'] in ('FIXED', 'FIRM') for c in srams.values())
    report.check(fixed, 'SRAMs fixed')
    on_edge = all(c['place'][1] == design.die[1] for c in srams.values())
    report.check(on_edge, 'SRAM row flush with the south edge')

    # Pin edge: west in N (R0), east in FN (MY).
    boxes = sorted((design.outline(name), c['place'][2], name) for name, c in srams.items())
    pin_edges = []
    for box, orient, name in boxes:
        if orient not in ('N', 'FN'):
            report.check(False, f'{bare(name)} orientation {orient} (N or FN)')
            continue
        pin_edges.append((box[0] if orient == 'N' else box[2], 'west' if orient == 'N' else 'east', name))
    faced = 0
    for (x_east, facing_east, _), (x_west, facing_west, _) in zip(pin_edges, pin_edges[1:]):
        if facing_east == 'east' and facing_west == 'west':
            faced += 1
            report.check(design.um(x_west - x_east) >= args.channel,
                         f'channel at {design.um(x_east):.2f} um is {design.um(x_west - x_east):.2f} um wide (at least {args.channel})')
    report.check(faced == 10, f'{faced} mirrored pairs face a shared channel (10)')

    centre = (design.die[0] + design.die[2]) / 2
    columns = collections.defaultdict(list)
    for box, orient, name in boxes:
        match = re.search(r'g_col\\?\[(\d+)\\?\]\.g_bank\\?\[(\d+)\\?\]', name)
        if match:
            columns[int(match.group(1))].append((box, int(match.group(2))))
    for column, members in sorted(columns.items()):
        west = column < 2
        placed_west = all(box[2] <= centre for box, _ in members) if west else all(box[0] >= centre for box, _ in members)
        in_order = [bank for _, bank in sorted(members)] == sorted(bank for _, bank in members)
        report.check(placed_west and in_order,
                     f'column group {column} {"west" if west else "east"} of centre, banks in order')

    # Keep-out: no standard cell within the halo of an SRAM.
    halo = round(args.halo * design.units)
    intruders = 0
    for name, component in design.components.items():
        if component['place'] is None or component['height'] > 1.0:
            continue
        box = design.outline(name)
        for sram_box, _, _ in boxes:
            if box[0] < sram_box[2] + halo and box[2] > sram_box[0] - halo and \
               box[1] < sram_box[3] + halo and box[3] > sram_box[1] - halo:
                intruders += 1
                break
    report.check(intruders == 0, f'{intruders} cells inside the {args.halo} um SRAM keep-out')


def check_pins(design, report):
    misplaced = []
    for name, pin in design.pins.items():
        if name in ('VDD', 'VSS') or pin['location'] is None:
            continue
        plain = bare(name)
        wanted = [side for side, patterns in SIDES.items() if any(re.fullmatch(p, plain) for p in patterns)]
        if wanted and side_of(design, pin['location']) not in wanted:
            misplaced.append(f'{plain} on {side_of(design, pin["location"])}')
    report.check(not misplaced, 'pins on their interface edge' + (': ' + ', '.join(misplaced[:8]) if misplaced else ''))

    x0, y0, x1, y1 = design.die
    for name, side in CENTRED.items():
        pin = design.pins.get(name)
        if not pin:
            report.check(False, f'{name} missing')
            continue
        off = abs(pin['location'][0] - (x0 + x1) / 2) if side == 'north' else None
        if side == 'south':
            south = sorted(p['location'][0] for n, p in design.pins.items() if bare(n).startswith('atb_') and p['location'])
            off = abs(pin['location'][0] - (south[0] + south[-1]) / 2)
        report.check(design.um(off) <= 5.0, f'{name} within 5 um of the centre of its pin group ({design.um(off):.2f})')

    lanes = []
    for lane in range(8):
        xs = [design.pins[n]['location'][0] for n in design.pins
              if re.fullmatch(r'retire_data\\?\[(\d+)\\?\]', n) and
              int(re.search(r'(\d+)', n).group(1)) // 64 == lane]
        lanes.append((min(xs), max(xs)) if xs else None)
    ordered = all(lanes[i] and lanes[i + 1] and lanes[i][1] < lanes[i + 1][0] for i in range(7))
    report.check(ordered, 'retire lanes in order along the north edge, lane 0 at the west end')


def check_layers(design, report, flow_dir):
    signal_layers = set()
    for name, pin in design.pins.items():
        if name not in ('VDD', 'VSS'):
            signal_layers.update(pin['layers'])
    signal_layers.update(layer for _, layer in design.routes)
    high = [layer for layer in signal_layers if int(layer[1:]) > 7]
    report.check(not high, f'signal pins and wires on {", ".join(sorted(signal_layers))} (M1 to M7)')
    supply = set(design.pins.get('VDD', {}).get('layers', [])) | set(design.pins.get('VSS', {}).get('layers', []))
    report.check(supply == {'M9'}, f'supply pins on {", ".join(sorted(supply))} (M9)')

    settings = []
    for file_name in sorted(os.listdir(flow_dir)):
        if file_name.endswith('.tcl'):
            with open(os.path.join(flow_dir, file_name)) as handle:
                settings += re.findall(r'set_routing_layers\s+(.*)', handle.read())
    ranges = [r for setting in settings for r in re.findall(r'-(?:signal|clock)\s+(M\d)-(M\d)', setting)]
    report.check(bool(ranges) and all(int(high[1:]) <= 7 for _, high in ranges),
                 f'flow routing ranges {", ".join(l + "-" + h for l, h in ranges) or "none"} stay at or below M7')
    clock = [r for setting in settings for r in re.findall(r'-clock\s+(M\d)-(M\d)', setting)]
    report.check(('M5', 'M7') in clock, 'clock trunks held to M5-M7 in the flow settings')


def check_reserved(design, report, period, phase):
    for layer, axis in (('M6', 'Y'), ('M7', 'X')):
        start, count, step = design.tracks[(layer, axis)]
        reserved = [start + step * index for index in range(count) if index % period == phase]
        span = (design.die[0], design.die[2]) if axis == 'Y' else (design.die[1], design.die[3])
        covered = set()
        for kind, x1, y1, x2, y2 in design.blockages:
            if kind != layer:
                continue
            low, high, along = (y1, y2, (x1, x2)) if axis == 'Y' else (x1, x2, (y1, y2))
            if along[0] <= span[0] and along[1] >= span[1]:
                covered.add((low + high) // 2)
        missing = [t for t in reserved if t not in covered]
        report.check(not missing, f'{len(reserved)} reserved {layer} tracks each held by a full-length obstruction'
                     + (f' ({len(missing)} missing)' if missing else ''))

        half = 16
        spacing = 32
        hits = 0
        shapes = [box for shape_layer, box in design.special if shape_layer == layer]
        for name, pin in design.pins.items():
            if layer in pin['layers']:
                hits += 1
        for box in shapes:
            low, high = (box[1], box[3]) if axis == 'Y' else (box[0], box[2])
            for track in reserved:
                if low < track + half + spacing and high > track - half - spacing:
                    hits += 1
                    break
        report.check(hits == 0, f'no grid shape or pin on or beside a reserved {layer} track ({len(shapes)} shapes checked)')


def check_chains(design, report, count, taken=frozenset()):
    drivers = {}
    loads = collections.defaultdict(list)
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst == 'PIN':
                if re.match(r'scan_in', bare(pin)) or pin in design.pins and not re.match(r'scan_out', bare(pin)):
                    drivers[net] = (inst, pin)
            elif pin in OUTPUT_PINS:
                drivers[net] = (inst, pin)
        for inst, pin in connections:
            loads[(inst, pin)].append(net)
    net_of = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net

    flops = {name for name, c in design.components.items() if c['master'].startswith('SDFH') and not name.startswith('spare_')}
    spares = {name for name, c in design.components.items() if c['master'].startswith('SDFH') and name.startswith('spare_')}
    lengths = []
    seen = set()
    for chain in range(count):
        net = net_of.get(('PIN', f'scan_out[{chain}]')) or net_of.get(('PIN', f'scan_out\\[{chain}\\]'))
        length = 0
        steps = 0
        while net and steps < 100000:
            steps += 1
            inst, pin = drivers.get(net, (None, None))
            if inst is None or inst == 'PIN':
                break
            master = design.components[inst]['master']
            if master.startswith('SDFH'):
                length += 1
                seen.add(inst)
                net = net_of.get((inst, 'SI'))
            elif master.startswith('DLL'):
                net = net_of.get((inst, 'D'))
            elif master.startswith(('BUF', 'INV', 'CKINV', 'HB')):
                net = net_of.get((inst, 'A'))
            else:
                break
        start = drivers.get(net, (None, None)) if net else (None, None)
        ok = start[0] == 'PIN' and bare(start[1]) == f'scan_in[{chain}]'
        report.check(ok, f'chain {chain}: scan_out[{chain}] back to scan_in[{chain}] through {length} flops')
        lengths.append(length)
    if lengths:
        report.check(max(lengths) - min(lengths) <= 1, f'chains balanced: {min(lengths)} to {max(lengths)} flops')
    # A spare flop that a change lists as taken counts with the scan flops once it is on a chain.
    flops |= seen & spares & taken
    spares -= taken
    report.check(seen == flops, f'{len(seen & flops)} of {len(flops)} scan flops on a chain')
    report.check(not seen & spares, f'{len(seen & spares)} of {len(spares)} spare flops on a chain'
                 + (' (spares listed as taken not counted)' if taken else ''))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('--flow', default='flow')
    parser.add_argument('--min-util', type=float, default=45.0)
    parser.add_argument('--max-util', type=float, default=60.0)
    parser.add_argument('--channel', type=float, default=3.3, help='least SRAM channel in um')
    parser.add_argument('--halo', type=float, default=0.5, help='SRAM keep-out in um')
    parser.add_argument('--chains', type=int, default=16)
    parser.add_argument('--period', type=int, default=5)
    parser.add_argument('--phase', type=int, default=0)
    parser.add_argument('--taken', help='list of spares taken by a metal-only change, one instance a line')
    args = parser.parse_args()

    design = Design(args.def_file)
    report = Report()
    check_outline(design, report, args)
    check_macros(design, report, args)
    check_pins(design, report)
    check_layers(design, report, args.flow)
    check_reserved(design, report, args.period, args.phase)
    check_chains(design, report, args.chains, taken_spares(args.taken) if args.taken else frozenset())
    print(f'{report.failures} failed' if report.failures else 'all passed')
    return 1 if report.failures else 0


if __name__ == '__main__':
    sys.exit(main())
