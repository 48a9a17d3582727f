#!/usr/bin/env python3
import argparse
import os
import re
import sys

from abutment_check import ORIENTATIONS, Unreadable, read_def, route_shapes, router_violations
from defread import sections


# KIT
def read_tech(path):
    """Routing layer widths in microns, cut layer names and the fixed vias' shapes."""
    widths, cuts, vias = {}, set(), {}
    layer = via = via_layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split('#')[0].replace(';', ' ; ').split()
            if not words:
                continue
            if words[0] == 'LAYER' and via is None and len(words) >= 2 and words[1] != ';':
                layer = words[1]
            elif words[0] == 'TYPE' and layer and via is None:
                if words[1] == 'CUT':
                    cuts.add(layer)
                elif words[1] == 'ROUTING':
                    widths.setdefault(layer, None)
            elif words[0] == 'WIDTH' and layer in widths and widths[layer] is None and words[-1] == ';' \
                    and len(words) == 3:
                widths[layer] = float(words[1])
            elif words[0] == 'VIA' and len(words) >= 2:
                layer = None
                via = words[1]
                vias[via] = []
            elif via and words[0] == 'LAYER':
                via_layer = words[1]
            elif via and words[0] == 'RECT':
                if len(words) != 6:
                    raise Unreadable(f'{path}:{number}: unread via shape: {line.strip()}')
                vias[via].append((via_layer, tuple(float(value) for value in words[1:5])))
            elif words[0] == 'END' and len(words) >= 2 and words[1] in (via, layer):
                via = via_layer = layer = None
    missing = sorted(name for name, width in widths.items() if width is None)
    if not widths or missing or not vias:
        raise Unreadable(f'no routing layers, widths ({missing}) or vias in {path}')
    return widths, cuts, vias


def def_vias(path, units):
    """Vias of the DEF's own VIAS section, as (layer, box) lists in DEF units about the via point."""
    vias = {}
    point = r'\(\s*(-?\d+)\s+(-?\d+)\s*\)'
    for section, statement in sections(path):
        if section != 'VIAS':
            continue
        words = statement.split()
        if words[0] != '-':
            raise Unreadable(f'unread via: {statement}')
        shapes = [(layer, (int(x1), int(y1), int(x2), int(y2)))
                  for layer, x1, y1, x2, y2 in re.findall(rf'\+ RECT (\S+) {point} {point}', statement)]
        rule = re.search(r'\+ CUTSIZE (\d+) (\d+) \+ LAYERS (\S+) (\S+) (\S+) \+ CUTSPACING (\d+) (\d+) '
                         r'\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)', statement)
        if rule:
            cut_x, cut_y = int(rule.group(1)), int(rule.group(2))
            space_x, space_y = int(rule.group(6)), int(rule.group(7))
            rows, columns = 1, 1
            rowcol = re.search(r'\+ ROWCOL (\d+) (\d+)', statement)
            if rowcol:
                rows, columns = int(rowcol.group(1)), int(rowcol.group(2))
            half_x = (columns * cut_x + (columns - 1) * space_x) // 2
            half_y = (rows * cut_y + (rows - 1) * space_y) // 2
            for layer, enclose_x, enclose_y in ((rule.group(3), rule.group(8), rule.group(9)),
                                                (rule.group(5), rule.group(10), rule.group(11))):
                reach_x, reach_y = half_x + int(enclose_x), half_y + int(enclose_y)
                shapes.append((layer, (-reach_x, -reach_y, reach_x, reach_y)))
            if re.search(r'\+ (ORIGIN|OFFSET|PATTERN)', statement):
                raise Unreadable(f'via with origin, offset or pattern not handled: {statement}')
        if not shapes:
            raise Unreadable(f'unread via: {statement}')
        vias[words[1]] = shapes
    return vias


# ABSTRACT
def read_pins(path):
    """Pin shapes of the abstract, by pin, with its size."""
    size = None
    pins = {}
    pin = layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(';', ' ;').split()
            if not words:
                continue
            if words[0] == 'SIZE':
                size = (float(words[1]), float(words[3]))
            elif words[0] == 'PIN':
                pin = words[1]
                pins[pin] = []
            elif pin and words[0] == 'LAYER':
                layer = words[1]
            elif pin and words[0] == 'RECT':
                if len(words) != 6:
                    raise Unreadable(f'{path}:{number}: unread pin shape: {line.strip()}')
                pins[pin].append((layer, tuple(float(value) for value in words[1:5])))
            elif words[0] == 'END' and len(words) >= 2 and words[1] == pin:
                pin = layer = None
    empty = sorted(name for name, shapes in pins.items() if not shapes)
    if size is None or not pins or empty:
        raise Unreadable(f'no SIZE, no pins or pins without shapes ({empty[:3]}) in {path}')
    return size, pins


def placed(box, origin, size, orient, units):
    x, y = origin
    sense_x, sense_y = ORIENTATIONS[orient]
    width, height = round(size[0] * units), round(size[1] * units)
    xs = [x + round(value * units) if sense_x > 0 else x + width - round(value * units) for value in box[0::2]]
    ys = [y + round(value * units) if sense_y > 0 else y + height - round(value * units) for value in box[1::2]]
    return (min(xs), min(ys), max(xs), max(ys))


# CONNECTIVITY
def touching(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def open_terminals(terminals, pieces):
    """Terminals, by name, that are not joined to the first one. Each item is a list of (layer, box)."""
    nodes = list(terminals.values()) + pieces
    parent = list(range(len(nodes)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first in range(len(nodes)):
        for second in range(first + 1, len(nodes)):
            if root(first) == root(second):
                continue
            if any(layer == other_layer and touching(box, other_box)
                   for layer, box in nodes[first] for other_layer, other_box in nodes[second]):
                parent[root(second)] = root(first)
    names = list(terminals)
    return [name for index, name in enumerate(names) if root(index) != root(0)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file', help='routed floor plan of the two copies and the gap')
    parser.add_argument('abstract')
    parser.add_argument('--log', required=True, help='log of the routing session')
    parser.add_argument('--drc', required=True, help="the router's violation report")
    parser.add_argument('--tech', default=os.path.join(os.environ.get('FLOW_HOME', ''), 'platforms', 'asap7', 'lef',
                                                       'asap7_tech_1x_201209.lef'))
    args = parser.parse_args()

    try:
        widths, cuts, tech_vias = read_tech(args.tech)
        size, lef_pins = read_pins(args.abstract)
        design = read_def(args.def_file)
        units = design['units']
        vias = {name: [(layer, tuple(round(value * units) for value in box)) for layer, box in shapes]
                for name, shapes in tech_vias.items()}
        vias.update(def_vias(args.def_file, units))
        connections = {}
        for section, statement in sections(args.def_file):
            if section == 'NETS' and statement.split()[0] == '-':
                head = statement.split('+')[0]
                connections[statement.split()[1]] = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)
        violations, kinds = router_violations(args.log, args.drc, prefix='ACCESS')
    except (OSError, UnicodeDecodeError, ValueError, IndexError, KeyError, Unreadable) as error:
        print(f'FAIL cannot run the check: {error}')
        return 1

    failures = 0
    checks = 0

    # Copies and the gap between them.
    copies = {name: (x, y, orient) for name, (master, x, y, orient) in design['components'].items()}
    if sorted(copies) != ['copy0', 'copy1'] or any(orient not in ORIENTATIONS for _, _, orient in copies.values()):
        print(f'FAIL cannot run the check: components {sorted(copies)}, expected copy0 and copy1 in a handled orientation')
        return 1
    gap_west = copies['copy0'][0] + round(size[0] * units)
    gap_east = copies['copy1'][0]
    print(f'gap {(gap_east - gap_west) / units:.3f} um between copy0 and copy1, '
          f'x = {gap_west / units:.3f} to {gap_east / units:.3f} um')

    # Nets that the abstract's west-edge pins call for.
    west = sorted(name for name, shapes in lef_pins.items() if any(box[0] == 0 for _, box in shapes))
    expected = {}
    for pin in west:
        output = pin.replace('ring_in_', 'ring_out_', 1)
        if pin.startswith('ring_in_') and output in lef_pins:
            expected[('copy1', pin)] = ('copy0', output)
        else:
            expected[('copy1', pin)] = 'PIN'
    by_terminal = {terminal: net for net, terminals in connections.items() for terminal in terminals}
    wrong = []
    for terminal, partner in sorted(expected.items()):
        net = by_terminal.get(terminal)
        others = [other for other in connections.get(net, []) if other != terminal]
        if net is None or len(others) != 1 or (partner == 'PIN' and others[0][0] != 'PIN') \
                or (partner != 'PIN' and others[0] != partner):
            wrong.append(f'{terminal[0]} {terminal[1]}: net {net} with {others}')
    ring = sum(partner != 'PIN' for partner in expected.values())
    ok = not wrong and len(connections) == len(expected) and ring > 0 and ring < len(expected)
    print(f"{'PASS' if ok else 'FAIL'} nets: {len(west)} west-edge pins on the abstract, {ring} ring pairs and "
          f"{len(expected) - ring} die pins expected, {len(connections)} nets in the DEF, {len(wrong)} wrong")
    for line in wrong[:10]:
        print(f'  {line}')
    checks += 1
    failures += not ok

    # Die pins within the gap.
    outside = []
    for net, terminals in sorted(connections.items()):
        for component, pin in terminals:
            if component == 'PIN':
                box = design['pins'].get(pin, (None, (0, 0, 0, 0)))[1]
                if box[0] < gap_west or box[2] > gap_east:
                    outside.append(f'{pin} at x = {box[0] / units:.3f} to {box[2] / units:.3f} um')
    die_pins = sum(component == 'PIN' for terminals in connections.values() for component, _ in terminals)
    ok = not outside and die_pins > 0
    print(f"{'PASS' if ok else 'FAIL'} die pins: {die_pins} on the north die edge, {len(outside)} outside the gap")
    for line in outside[:5]:
        print(f'  {line}')
    checks += 1
    failures += not ok

    # Connectivity of every net, from its routed shapes.
    opened = []
    joined = 0
    for net, terminals in sorted(connections.items()):
        try:
            shapes = {}
            for component, pin in terminals:
                if component == 'PIN':
                    layer, box = design['pins'][pin]
                    shapes[f'PIN {pin}'] = [(layer, box)]
                else:
                    x, y, orient = copies[component]
                    shapes[f'{component} {pin}'] = [(layer, placed(box, (x, y), size, orient, units))
                                                     for layer, box in lef_pins[pin]]
            pieces = []
            route = design['nets'].get(net, ([], ''))[1]
            for layer, box, kind in route_shapes(route, widths, units) if route else []:
                if kind.startswith('via '):
                    name = kind[4:]
                    if name not in vias:
                        raise Unreadable(f'via {name} defined neither in the DEF nor in the kit')
                    pieces.append([(via_layer, (box[0] + shape[0], box[1] + shape[1], box[0] + shape[2], box[1] + shape[3]))
                                   for via_layer, shape in vias[name] if via_layer not in cuts])
                else:
                    pieces.append([(layer, box)])
        except (KeyError, ValueError, IndexError, TypeError, Unreadable) as error:
            opened.append(f'{net}: cannot read: {error}')
            continue
        apart = open_terminals(shapes, pieces) if len(shapes) > 1 else list(shapes)
        if apart:
            opened.append(f'{net}: {", ".join(apart)} not joined to {next(iter(shapes))}')
        else:
            joined += 1
    ok = not opened and joined == len(connections) > 0
    print(f"{'PASS' if ok else 'FAIL'} connectivity: {joined} of {len(connections)} nets join all their pins, "
          f"{len(opened)} open")
    for line in opened[:40]:
        print(f'  {line}')
    checks += 1
    failures += not ok

    # Ring pairs as straight wires at the height of their pins.
    bent = []
    for net, terminals in sorted(connections.items()):
        if any(component == 'PIN' for component, _ in terminals) or len(terminals) != 2:
            continue
        heights = set()
        for component, pin in terminals:
            x, y, orient = copies[component]
            heights |= {(layer, placed(box, (x, y), size, orient, units)[1::2]) for layer, box in lef_pins[pin]}
        try:
            route = design['nets'].get(net, ([], ''))[1]
            shapes = route_shapes(route, widths, units) if route else []
        except (ValueError, IndexError, TypeError, Unreadable) as error:
            bent.append(f'{net}: cannot read: {error}')
            continue
        if len(heights) != 1 or not shapes or \
                any((layer, box[1::2]) not in heights or kind != 'wire' for layer, box, kind in shapes):
            bent.append(f'{net}: {len(shapes)} shapes, pins at {sorted(heights)}')
    ring_nets = sum(1 for terminals in connections.values() if all(component != 'PIN' for component, _ in terminals))
    ok = not bent and ring_nets > 0
    print(f"{'PASS' if ok else 'FAIL'} ring: {ring_nets - len(bent)} of {ring_nets} pairs joined by one straight wire "
          f"at the height of their pins")
    for line in bent[:10]:
        print(f'  {line}')
    checks += 1
    failures += not ok

    ok = violations == 0
    print(f"{'PASS' if ok else 'FAIL'} router violations: {violations}")
    for (kind, layer, sources), count in kinds.most_common(10):
        print(f'  {count} {kind} on {layer}: {sources}')
    checks += 1
    failures += not ok

    print(f'{checks - failures} passed, {failures} failed')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
