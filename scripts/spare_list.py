#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import re
import statistics
import sys

from def_parse import DefError, unescape
from defread import kit_lefs, lef_sizes
from scan_chains import SCAN_FLOP, taken_spares, trace
from spare_check import Layout, group_boxes, kind_of, spares_of

CLOCK = 'core_clk'
RING_CLOCK = 'ring_clk'
BUFFER = re.compile(r'^(BUF|HB|CKINV|INV)\w*_ASAP7')
CLOCK_GATE = re.compile(r'^ICGx')
REGISTER = re.compile(r'^(SDF|DFF|ASYNC_DFF|DLL)')
SRAM = re.compile(r'^fakeram')


def clock_pin(master):
    if REGISTER.match(master):
        return 'CLK'
    if SRAM.match(master):
        return 'clk'
    return None


def clock_tree(layout, through_gates, clock=CLOCK):
    """Every net reached from the clock port through buffers and inverters, and through clock gates if asked,
    as net -> (driver, driver cell)."""
    port = next((net for net, terminals in layout.nets.items() if ('PIN', clock) in terminals), None)
    if port is None:
        return {}
    drivers = {port: (clock, 'port')}
    pending = [port]
    while pending:
        net = pending.pop()
        for instance, pin in layout.nets[net]:
            if instance == 'PIN':
                continue
            master = layout.cells[instance]['master']
            if BUFFER.match(master) and pin == 'A':
                output = layout.net_of.get((instance, 'Y'))
            elif through_gates and CLOCK_GATE.match(master) and pin == 'CLK':
                output = layout.net_of.get((instance, 'GCLK'))
            else:
                continue
            if output and output not in drivers:
                drivers[output] = (instance, master)
                pending.append(output)
    return drivers


def registers_on(layout, nets):
    """(instance, net, x, y) of every register clock pin of the design on the given nets, at the cell origin."""
    found = []
    for net in nets:
        for instance, pin in layout.nets[net]:
            if instance == 'PIN' or instance.startswith('spare_'):
                continue
            cell = layout.cells[instance]
            if cell['place'] is not None and pin == clock_pin(cell['master']):
                found.append((instance, net, *cell['place']))
    return found


def chains_of(layout):
    """Chain number of every flop on a scan chain, traced from the scan_in ports."""
    masters = {name: cell['master'] for name, cell in layout.cells.items()}
    pin_nets = {unescape(pin): net for net, terminals in layout.nets.items() for instance, pin in terminals
                if instance == 'PIN'}
    chains = sorted(int(match.group(1)) for port in pin_nets for match in [re.fullmatch(r'scan_in\[(\d+)\]', port)] if match)
    chain_of = {}
    for chain in chains:
        members = []
        trace(chain, masters, layout.nets, pin_nets, layout.net_of, members)
        chain_of.update((name, chain) for name in members)
    return chain_of


def nearest(centre, candidates):
    x, y = centre
    return min(candidates, key=lambda item: abs(item[2] - x) + abs(item[3] - y))


def distance(layout, centre, item):
    return f'{layout.um(abs(item[2] - centre[0]) + abs(item[3] - centre[1])):.2f}'


def main():
    parser = argparse.ArgumentParser(description='spare cells of the final layout as a table')
    parser.add_argument('def_file')
    parser.add_argument('-o', '--output', required=True, help='CSV file to write')
    parser.add_argument('--taken', help='list of spares taken by a metal-only change, one instance a line, '
                        'which adds the column taken')
    args = parser.parse_args()

    if not os.environ.get('FLOW_HOME'):
        print('SPARE LIST FAIL FLOW_HOME must name the flow folder that holds the kit LEFs')
        return 1
    try:
        layout = Layout(args.def_file)
    except (DefError, OSError, ValueError, IndexError) as error:
        print(f'SPARE LIST FAIL {args.def_file} cannot be read: {error}')
        return 1
    spares, odd = spares_of(layout)
    unplaced = sorted(name for name in spares if layout.cells[name]['place'] is None)
    problem = ('no spare cell' if not spares else f'{len(odd)} spares named out of pattern, first {odd[0]}' if odd
               else f'{len(unplaced)} spares not placed, first {unplaced[0]}' if unplaced else None)
    if problem:
        print(f'SPARE LIST FAIL {args.def_file}: {problem}')
        return 1
    taken = set()
    if args.taken:
        try:
            taken = taken_spares(args.taken)
        except OSError as error:
            print(f'SPARE LIST FAIL {args.taken} cannot be read: {error}')
            return 1
        strangers = sorted(taken - set(spares))
        if strangers:
            print(f'SPARE LIST FAIL {len(strangers)} names in {args.taken} are no spares of the layout, '
                  f'first {strangers[0]}')
            return 1

    # CLOCK LEAVES AND CHAIN FLOPS
    # A free leaf is a net of the ungated tree with register clock pins on it. Spare cells do not count as
    # registers, so a taken spare clocked from a leaf or from its own spare gate leaves the leaves as they were.
    # The chain flop may sit behind a clock gate, because a chain cut needs only the clock domain.
    drivers = {}
    leaves = {}
    for clock in (CLOCK, RING_CLOCK):
        drivers[clock] = clock_tree(layout, through_gates=False, clock=clock)
        leaves[clock] = registers_on(layout, drivers[clock])
        if not leaves[clock]:
            print(f'SPARE LIST FAIL {args.def_file}: no register on a free {clock} leaf')
            return 1
    chain_of = chains_of(layout)
    domain = registers_on(layout, clock_tree(layout, through_gates=True))
    chain_flops = [item for item in domain if item[0] in chain_of and SCAN_FLOP.match(layout.cells[item[0]]['master'])]
    if not chain_flops:
        print(f'SPARE LIST FAIL {args.def_file}: no {CLOCK} flop on a scan chain')
        return 1

    groups = collections.defaultdict(dict)
    for name, (group, role, index) in spares.items():
        groups[group][f'{role}{index}'] = layout.cells[name]['master']
    boxes = group_boxes(layout, groups, lef_sizes(kit_lefs()))
    details = {}
    for group, box in boxes.items():
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        details[group] = {}
        for clock in (CLOCK, RING_CLOCK):
            leaf = nearest(centre, leaves[clock])
            driver, driver_cell = drivers[clock][leaf[1]]
            details[group][clock] = [unescape(leaf[1]), unescape(driver), driver_cell, distance(layout, centre, leaf)]
        flop = nearest(centre, chain_flops)
        details[group]['flop'] = [unescape(flop[0]), chain_of[flop[0]], distance(layout, centre, flop)]

    rows = []
    for name, (group, _, _) in spares.items():
        cell = layout.cells[name]
        x, y = cell['place']
        rows.append([group, kind_of(groups[group]), name, cell['master'], f'{layout.um(x):.3f}', f'{layout.um(y):.3f}',
                     cell['orient']] + details[group][CLOCK] + details[group]['flop'] + details[group][RING_CLOCK]
                    + (['yes' if name in taken else 'no'] if args.taken else []))
    rows.sort()

    # Written to a temporary file first to avoid leaving half a table after a failed run.
    temporary = args.output + '.new'
    with open(temporary, 'w', newline='') as handle:
        handle.write('# Generated by make views from the final layout by scripts/spare_list.py. Do not edit.\n')
        writer = csv.writer(handle, lineterminator='\n')
        writer.writerow(['group', 'kind', 'instance', 'cell', 'x_um', 'y_um', 'orientation',
                         'free_leaf_net', 'leaf_driver', 'leaf_driver_cell', 'leaf_distance_um',
                         'chain_flop', 'chain', 'chain_flop_distance_um',
                         'ring_clk_leaf_net', 'ring_clk_leaf_driver', 'ring_clk_leaf_driver_cell',
                         'ring_clk_leaf_distance_um'] + (['taken'] if args.taken else []))
        writer.writerows(rows)
    os.replace(temporary, args.output)

    kinds = collections.Counter(kind_of(members) for members in groups.values())
    print(f'SPARE LIST {len(rows)} spare cells of {len(groups)} groups ({kinds["logic"]} logic, '
          f'{kinds["channel"]} channel) written to {args.output}'
          + (f', {len(taken)} of them taken' if args.taken else ''))

    # Only the logic groups hold flops and a clock gate to clock.
    for clock in (CLOCK, RING_CLOCK):
        spread = [float(details[group][clock][3]) for group in details if kind_of(groups[group]) == 'logic']
        if spread:
            print(f'SPARE LIST nearest free {clock} leaf {statistics.median(spread):.1f} um from a logic group centre '
                  f'in the median, {max(spread):.1f} um at most, over 20 um for {sum(value > 20 for value in spread)} '
                  f'groups ({len(leaves[clock])} register clock pins on {len({leaf[1] for leaf in leaves[clock]})} '
                  f'free leaves)')
    return 0


if __name__ == '__main__':
    sys.exit(main())
