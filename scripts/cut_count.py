#!/usr/bin/env python3
import argparse
import bisect
import collections
import os
import re
import sys

from def_parse import DefError, point, statements, unescape
from defread import kit_lefs

HORIZONTAL = ('M2', 'M4', 'M6')
LAYERS = ('M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7', 'M8', 'M9')
SETUP = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'flow', 'setup.tcl')
TRANSPARENT = re.compile(r'^(BUF|INV|HB\d|CKINVDC)')
SKIPPED = re.compile(r'^(FILLER|TAPCELL|DECAP)')
CLOCK_PINS = {'CLK', 'clk'}
SCAN_PINS = {'SI', 'SE'}
ROUTE_KEYS = {'ROUTED', 'FIXED', 'COVER', 'NOSHIELD'}
CONE_LIMIT = 12
TOP_ROWS = 14


def fail(message):
    print(f'CUT FAIL {message}', file=sys.stderr)
    sys.exit(2)


# KIT DATA
def read_lefs(paths):
    """Class, size, pins (direction, use, boxes) and obstructions of every macro, in microns."""
    masters = {}
    for path in paths:
        macro = macro_name = pin = pin_name = layer = None
        in_obstruction = False
        with open(path) as handle:
            for line in handle:
                words = line.replace(';', ' ').split()
                if not words:
                    continue
                key = words[0]
                if key == 'MACRO':
                    macro_name = words[1]
                    macro = masters[macro_name] = dict(kind=None, size=(0.0, 0.0), pins={}, blockages=[])
                    pin = None
                    in_obstruction = False
                elif macro is None:
                    continue
                elif key == 'CLASS' and macro['kind'] is None:
                    macro['kind'] = words[1]
                elif key == 'SIZE':
                    macro['size'] = (float(words[1]), float(words[3]))
                elif key == 'PIN':
                    pin_name = words[1]
                    pin = macro['pins'][pin_name] = dict(direction='INPUT', use='SIGNAL', boxes=[])
                elif key == 'DIRECTION' and pin is not None:
                    pin['direction'] = words[1]
                elif key == 'USE' and pin is not None:
                    pin['use'] = words[1]
                elif key == 'OBS':
                    in_obstruction = True
                    pin = None
                elif key == 'LAYER':
                    layer = words[1]
                elif key == 'RECT':
                    numbers = [float(word) for word in words[1:] if re.match(r'^-?[\d.]+$', word)][:4]
                    if pin is not None:
                        pin['boxes'].append((layer, tuple(numbers)))
                    elif in_obstruction:
                        macro['blockages'].append((layer, tuple(numbers)))
                elif key == 'END' and len(words) > 1:
                    if pin is not None and words[1] == pin_name:
                        pin = None
                    elif words[1] == macro_name:
                        macro = None
    return masters


def layer_adjustments(path):
    adjustments = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*set_global_routing_layer_adjustment\s+(M\d)\s+([\d.]+)', line)
            if match:
                adjustments[match.group(1)] = float(match.group(2))
    missing = [layer for layer in HORIZONTAL if layer not in adjustments]
    if missing:
        fail(f'{path} gives no global routing adjustment for {" ".join(missing)}')
    return adjustments


# DEF
def parse_points(words, start):
    """Points, vias and patches of one routing statement from words[start]; yields (layer, p1, p2) wires."""
    layer = None
    previous = None
    index = start
    while index < len(words):
        word = words[index]
        if word in ('ROUTED', 'NEW', 'FIXED', 'COVER', 'NOSHIELD'):
            layer = words[index + 1]
            previous = None
            index += 2
        elif word == '(':
            end = words.index(')', index)
            values = words[index + 1:end]
            x = previous[0] if values[0] == '*' else int(values[0])
            y = previous[1] if values[1] == '*' else int(values[1])
            if previous is not None:
                yield layer, previous, (x, y)
            previous = (x, y)
            index = end + 1
        elif word == 'RECT':
            index = words.index(')', index) + 1
        elif word == 'VIRTUAL':
            end = words.index(')', index)
            values = words[index + 2:end]
            previous = (previous[0] if values[0] == '*' else int(values[0]),
                        previous[1] if values[1] == '*' else int(values[1]))
            index = end + 1
        elif word in ('MASK', 'STYLE', 'TAPERRULE'):
            index += 2
        elif word == '+':
            if index + 1 < len(words) and words[index + 1] in ROUTE_KEYS:
                index += 1
                continue
            if index + 1 < len(words) and words[index + 1] == 'SHAPE':
                index += 3
                continue
            break
        else:
            index += 1


class Block:
    def __init__(self, path, masters):
        self.units = 1000
        self.die = None
        self.tracks = collections.defaultdict(set)
        self.gcell_rows = []
        self.instances = {}
        self.ports = {}
        self.blockages = []
        self.straps = []
        self.nets = []
        self.net_use = []
        self.net_rule = []
        self.connections = []
        self.wires = []
        pins_of = collections.defaultdict(dict)
        wanted = {'COMPONENTS', 'PINS', 'BLOCKAGES', 'SPECIALNETS', 'NETS'}
        for section, line, words in statements(path, wanted):
            if section is None:
                if words[0] == 'UNITS':
                    self.units = int(words[3])
                elif words[0] == 'DIEAREA':
                    (x1, y1), index = point(words, 1, line)
                    (x2, y2), _ = point(words, index, line)
                    self.die = (x1, y1, x2, y2)
                elif words[0] == 'TRACKS' and words[1] == 'Y':
                    start, count, step = int(words[2]), int(words[4]), int(words[6])
                    for layer in words[words.index('LAYER') + 1:]:
                        self.tracks[layer].update(start + step * i for i in range(count))
                elif words[0] == 'GCELLGRID' and words[1] == 'Y':
                    start, count, step = int(words[2]), int(words[4]), int(words[6])
                    self.gcell_rows = [start + step * i for i in range(count)]
            elif section == 'COMPONENTS':
                master = words[2]
                if SKIPPED.match(master):
                    continue
                if master not in masters:
                    raise DefError(f'line {line}: {master} is in no LEF read')
                for key in ('PLACED', 'FIXED', 'FIRM', 'COVER'):
                    if key in words:
                        at = words.index(key)
                        (x, y), index = point(words, at + 1, line)
                        self.instances[unescape(words[1])] = (master, x, y, words[index])
            elif section == 'PINS':
                name = unescape(words[1])
                direction = words[words.index('DIRECTION') + 1] if 'DIRECTION' in words else 'INPUT'
                for key in ('PLACED', 'FIXED', 'COVER'):
                    if key in words:
                        (x, y), _ = point(words, words.index(key) + 1, line)
                        self.ports[name] = (direction, x, y)
            elif section == 'BLOCKAGES' and words[1] == 'LAYER':
                (x1, y1), index = point(words, words.index('RECT') + 1, line)
                (x2, y2), _ = point(words, index, line)
                self.blockages.append((words[2], (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif section == 'SPECIALNETS':
                self.read_special(words)
            elif section == 'NETS':
                self.read_net(words, pins_of)
        if self.die is None:
            raise DefError(f'{path}: no DIEAREA')
        if not self.nets:
            raise DefError(f'{path}: no NETS')
        self.pins_of = pins_of

    def read_special(self, words):
        index = 0
        while index < len(words):
            if words[index] in ('ROUTED', 'NEW', 'FIXED', 'COVER') and index + 2 < len(words):
                layer, width = words[index + 1], words[index + 2]
                if not width.isdigit():
                    index += 1
                    continue
                half = int(width) // 2
                cursor = index + 3
                while cursor < len(words) and words[cursor] == '+':
                    cursor += 3
                points = []
                while cursor < len(words) and words[cursor] == '(':
                    end = words.index(')', cursor)
                    values = words[cursor + 1:end]
                    x = points[-1][0] if values[0] == '*' else int(values[0])
                    y = points[-1][1] if values[1] == '*' else int(values[1])
                    points.append((x, y))
                    cursor = end + 1
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    if y1 == y2 and x1 != x2:
                        self.straps.append((layer, (min(x1, x2), y1 - half, max(x1, x2), y1 + half)))
                index = cursor
            else:
                index += 1

    def read_net(self, words, pins_of):
        number = len(self.nets)
        name = unescape(words[1])
        self.nets.append(name)
        use = 'SIGNAL'
        rule = False
        connections = []
        index = 2
        while index < len(words) and words[index] == '(':
            end = words.index(')', index)
            owner, pin = unescape(words[index + 1]), words[index + 2]
            if owner == 'PIN':
                connections.append((None, unescape(pin)))
            else:
                connections.append((owner, pin))
                pins_of[owner][pin] = number
            index = end + 1
        for position, word in enumerate(words[index:], index):
            if word == 'USE' and words[position - 1] == '+':
                use = words[position + 1]
            elif word == 'NONDEFAULTRULE' and words[position - 1] == '+':
                rule = True
            elif word in ROUTE_KEYS and words[position - 1] == '+':
                for layer, (x1, y1), (x2, y2) in parse_points(words, position):
                    if y1 == y2 and x1 != x2:
                        self.wires.append((number, layer, y1, min(x1, x2), max(x1, x2)))
                break
        self.net_use.append(use)
        self.net_rule.append(rule)
        self.connections.append(connections)


# NET ENDPOINTS
class Netlist:
    """Pin places, drivers and loads, and the registers at either end of each net."""

    def __init__(self, block, masters):
        self.block = block
        self.masters = masters
        self.drivers = []
        self.loads = []
        self.pin_points = []
        dbu = block.units
        for number, connections in enumerate(block.connections):
            drivers = []
            loads = []
            points = []
            for owner, pin in connections:
                if owner is None:
                    port = block.ports.get(pin)
                    if port is None:
                        continue
                    direction, x, y = port
                    points.append((x, y))
                    (drivers if direction == 'INPUT' else loads).append((None, pin))
                    continue
                if owner not in block.instances:
                    continue
                master, x, y, orient = block.instances[owner]
                lef = masters[master]
                pin_lef = lef['pins'].get(pin)
                if pin_lef is None or pin_lef['use'] in ('POWER', 'GROUND'):
                    continue
                points.append(self.pin_place(owner, pin, dbu))
                (drivers if pin_lef['direction'] == 'OUTPUT' else loads).append((owner, pin))
            self.drivers.append(drivers)
            self.loads.append(loads)
            self.pin_points.append(points)
        self.boxes = {}
        for net, points in enumerate(self.pin_points):
            if len(points) > 1:
                xs = [x for x, y in points]
                ys = [y for x, y in points]
                self.boxes[net] = (min(xs), min(ys), max(xs), max(ys))
        self.shapes = cell_shapes(block, masters)
        self.back_memo = {}
        self.ahead_memo = {}
        self.function_memo = {}

    def function(self, net):
        if net not in self.function_memo:
            self.function_memo[net] = function_of(self, net)
        return self.function_memo[net]

    def pin_place(self, owner, pin, dbu):
        master, x, y, orient = self.block.instances[owner]
        lef = self.masters[master]
        width, height = lef['size'][0] * dbu, lef['size'][1] * dbu
        if orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        boxes = lef['pins'][pin]['boxes']
        if lef['kind'] != 'BLOCK' or not boxes:
            return (round(x + width / 2), round(y + height / 2))
        box = boxes[0][1]
        px, py = (box[0] + box[2]) / 2 * dbu, (box[1] + box[3]) / 2 * dbu
        if orient in ('FN', 'S'):
            px = width - px
        if orient in ('S', 'FS'):
            py = height - py
        return (round(x + px), round(y + py))

    def kind(self, owner):
        master = self.block.instances[owner][0]
        lef = self.masters[master]
        if lef['kind'] == 'BLOCK':
            return 'macro'
        if any(pin in CLOCK_PINS for pin in lef['pins']):
            return 'register'
        if TRANSPARENT.match(master):
            return 'buffer'
        return 'logic'

    def inputs(self, owner):
        master = self.block.instances[owner][0]
        pins = self.masters[master]['pins']
        return [net for pin, net in self.block.pins_of[owner].items()
                if pins[pin]['direction'] != 'OUTPUT' and pins[pin]['use'] not in ('POWER', 'GROUND')]

    def outputs(self, owner):
        master = self.block.instances[owner][0]
        pins = self.masters[master]['pins']
        return [net for pin, net in self.block.pins_of[owner].items() if pins[pin]['direction'] == 'OUTPUT']

    # First cells past any buffers, upstream and downstream.
    def direct_driver(self, net, depth=0):
        for owner, pin in self.drivers[net]:
            if owner is not None and self.kind(owner) == 'buffer' and depth < 64:
                for upstream in self.inputs(owner):
                    return self.direct_driver(upstream, depth + 1)
            return (owner, pin)
        return None

    def direct_loads(self, net, depth=0):
        found = []
        for owner, pin in self.loads[net]:
            if owner is not None and self.kind(owner) == 'buffer' and depth < 64:
                for downstream in self.outputs(owner):
                    found.extend(self.direct_loads(downstream, depth + 1))
            else:
                found.append((owner, pin))
        return found

    # Registers, macro pins and ports that a net's logic cone reaches, by bus label.
    def back(self, net):
        if net in self.back_memo:
            return self.back_memo[net]
        self.back_memo[net] = frozenset()
        labels = set()
        for owner, pin in self.drivers[net]:
            if owner is None:
                labels.add(port_label(pin))
            elif self.kind(owner) in ('register', 'macro'):
                labels.add(endpoint_label(owner, pin, self.kind(owner)))
            else:
                for upstream in self.inputs(owner):
                    labels |= self.back(upstream)
                    if len(labels) > CONE_LIMIT:
                        break
        self.back_memo[net] = frozenset(labels)
        return self.back_memo[net]

    def ahead(self, net):
        if net in self.ahead_memo:
            return self.ahead_memo[net]
        self.ahead_memo[net] = frozenset()
        labels = set()
        for owner, pin in self.loads[net]:
            if owner is None:
                labels.add(port_label(pin))
            elif self.kind(owner) in ('register', 'macro'):
                labels.add(endpoint_label(owner, pin, self.kind(owner)))
            else:
                for downstream in self.outputs(owner):
                    labels |= self.ahead(downstream)
            if len(labels) > CONE_LIMIT:
                break
        self.ahead_memo[net] = frozenset(labels)
        return self.ahead_memo[net]


def bus_name(name):
    name = re.sub(r'\$_.*$', '', name)
    name = re.sub(r'\[\d+\]$', '', name)
    return re.sub(r'\b(g_(?!col\b)\w+)\[\d+\]', r'\1[*]', name)


def port_label(pin):
    return 'port ' + re.sub(r'\[\d+\]$', '', pin)


def endpoint_label(owner, pin, kind):
    if kind == 'macro':
        return bus_name(owner) + ':' + re.sub(r'\[\d+\]$', '', pin)
    if pin in SCAN_PINS:
        return 'scan'
    if pin in CLOCK_PINS:
        return 'clock'
    return bus_name(owner)


def unit_of(owner):
    if owner is None:
        return 'port'
    return owner.split('.', 1)[0] if '.' in owner else 'top'


# FUNCTION
# Functions are read from the registers and SRAM pins at either end, as the trace buffer's RTL
# names them. A net between logic cells takes the registers of its logic cone.
def function_of(netlist, net):
    block = netlist.block
    if block.net_use[net] == 'CLOCK':
        return 'clock'
    driver = netlist.direct_driver(net)
    loads = netlist.direct_loads(net)
    load_pins = {pin for owner, pin in loads}
    if driver and driver[0] is None and re.match(r'scan_(en|in)', driver[1]):
        return 'scan'
    if loads and load_pins <= SCAN_PINS | {None} and all(
            owner is not None or pin.startswith('scan_out') for owner, pin in loads):
        return 'scan'
    if loads and load_pins <= CLOCK_PINS:
        return 'clock'
    sources = netlist.back(net)
    sinks = netlist.ahead(net)
    both = sources | sinks
    if any(':rd_out' in label or label.endswith('.read_word_q') for label in both):
        return 'SRAM read data'
    if any(label.endswith('.row_data_q') or label.endswith('.write_word_q') or ':wd_in' in label
           for label in both):
        return 'row-bus write data'
    address = ('write_index', 'read_index', 'write_address_q', 'read_address_q')
    if any(':addr_in' in label or label.rsplit('.', 1)[-1] in address for label in both):
        return 'addresses'
    if any(label.startswith('u_buffer.') or ':ce_in' in label or ':we_in' in label for label in both):
        return 'enables and control'
    if sinks == {'scan'}:
        return 'scan'
    units = {label.split('.', 1)[0] for label in both if '.' in label}
    if 'u_queue' in units and 'u_packer' in units:
        return 'record queue to packer'
    if units == {'u_packer'}:
        return 'packer pipeline'
    if units == {'u_queue'}:
        return 'record queue'
    if units and units <= {'u_capture', 'u_rlc', 'u_merger', 'u_sync_gen', 'u_queue'}:
        return 'front end to queue'
    return 'other'


def unit_path(netlist, net):
    driver = netlist.direct_driver(net)
    loads = netlist.direct_loads(net)
    source = unit_of(driver[0]) if driver else '-'
    targets = sorted({unit_of(owner) for owner, pin in loads} - {source}) or [source]
    if targets == [source]:
        return source
    return source + ' > ' + ','.join(targets)


def bus_path(netlist, net):
    sources = sorted(label for label in netlist.back(net) if label not in ('scan', 'clock'))
    sinks = sorted(label for label in netlist.ahead(net) if label not in ('scan', 'clock'))
    if not sinks:
        sinks = sorted(netlist.ahead(net))
    shorten = lambda labels: (labels[0] + (f' +{len(labels) - 1}' if len(labels) > 1 else '')) if labels else '-'
    return shorten(sources), shorten(sinks)


# SUPPLY
def placed_box(box, x, y, orient, width, height, dbu):
    bx1, by1, bx2, by2 = (value * dbu for value in box)
    if orient in ('FN', 'S'):
        bx1, bx2 = width - bx2, width - bx1
    if orient in ('S', 'FS'):
        by1, by2 = height - by2, height - by1
    return (round(x + bx1), round(y + by1), round(x + bx2), round(y + by2))


def cell_shapes(block, masters):
    """Shapes on the horizontal layers of the placed cells and SRAMs: pins and obstructions."""
    macros = []
    cells = collections.defaultdict(list)
    dbu = block.units
    for owner, (master, x, y, orient) in block.instances.items():
        lef = masters[master]
        width, height = lef['size'][0] * dbu, lef['size'][1] * dbu
        shapes = [(layer, box) for layer, box in lef['blockages'] if layer in HORIZONTAL]
        for pin in lef['pins'].values():
            if pin['use'] not in ('POWER', 'GROUND'):
                shapes.extend((layer, box) for layer, box in pin['boxes'] if layer in HORIZONTAL)
        for layer, box in shapes:
            placed = placed_box(box, x, y, orient, width, height, dbu)
            if lef['kind'] == 'BLOCK':
                macros.append((layer, placed))
                continue
            for column in range(placed[0] // dbu, placed[2] // dbu + 1):
                cells[column].append((layer, placed))
    return macros, cells


def track_supply(block, shapes, cut, band, adjustments):
    """Tracks of each horizontal layer across the cut inside the band, and what takes them."""
    y1, y2 = band
    rows = block.gcell_rows + [block.die[3]]
    supply = {}
    for layer in HORIZONTAL:
        tracks = sorted(y for y in block.tracks[layer] if y1 <= y < y2 and block.die[1] <= y < block.die[3])

        def covered(boxes):
            hit = set()
            for kind, (bx1, by1, bx2, by2) in boxes:
                if kind == layer and bx1 <= cut <= bx2:
                    hit.update(tracks[bisect.bisect_left(tracks, by1):bisect.bisect_right(tracks, by2)])
            return hit

        macros, cells = shapes
        reserved = covered(block.blockages)
        straps = covered(block.straps) - reserved
        sram = covered(macros) - reserved - straps
        pins = covered(cells.get(cut // block.units, [])) - reserved - straps - sram
        free = [y for y in tracks if y not in reserved and y not in straps and y not in sram and y not in pins]
        # The adjustment is applied to each gcell row and truncated to whole tracks, which is
        # closer to the router's own edge capacities than one product over the whole band.
        adjusted = 0
        for low, high in zip(rows, rows[1:]):
            count = bisect.bisect_left(free, high) - bisect.bisect_left(free, low)
            adjusted += int(count * (1 - adjustments[layer]) + 1e-9)
        supply[layer] = dict(tracks=len(tracks), reserved=len(reserved), straps=len(straps), sram=len(sram),
                             cells=len(pins), free=len(free), adjusted=adjusted)
    return supply


# COUNT
class Cut:
    def __init__(self, x):
        self.x = x
        self.crossings = []


def count_cuts(block, cuts):
    positions = [cut.x for cut in cuts]
    for net, layer, y, x1, x2 in block.wires:
        first = bisect.bisect_left(positions, x1)
        last = bisect.bisect_right(positions, x2 - 1)
        for index in range(first, last):
            cuts[index].crossings.append((net, layer, y))


def band_nets(netlist, cut, band):
    """Nets crossing in the band by route, split by pins on both sides, and nets crossing by pin box."""
    y1, y2 = band
    routed = set()
    wires = collections.Counter()
    rule_wires = collections.Counter()
    seen = set()
    for net, layer, y in cut.crossings:
        if not y1 <= y < y2 or (net, layer, y) in seen:
            continue
        seen.add((net, layer, y))
        routed.add(net)
        wires[layer] += 1
        if netlist.block.net_rule[net]:
            rule_wires[layer] += 1
    must = set()
    for net in routed:
        xs = [x for x, y in netlist.pin_points[net]]
        if xs and min(xs) < cut.x <= max(xs):
            must.add(net)
    boxed = {net for net, (bx1, by1, bx2, by2) in netlist.boxes.items()
             if bx1 < cut.x <= bx2 and by1 < y2 and by2 >= y1}
    return routed, must, boxed, wires, rule_wires


# REPORT
def table(headers, rows, aligns=None):
    aligns = aligns or ['<'] + ['>'] * (len(headers) - 1)
    widths = [max(len(str(value)) for value in column) for column in zip(headers, *rows)]
    line = lambda values: '  '.join(f'{str(value):{align}{width}}' for value, align, width in zip(values, aligns, widths))
    print(line(headers))
    print('  '.join('-' * width for width in widths))
    for row in rows:
        print(line(row))
    print()


def register_places(block):
    places = collections.defaultdict(list)
    for owner, (master, x, y, orient) in block.instances.items():
        places[bus_name(owner)].append((x, y))
    return places


def where(places, label, dbu):
    label = label.split(' +')[0].split(':')[0]
    points = places.get(label)
    if not points:
        return '-'
    xs = sorted(x for x, y in points)
    ys = [y for x, y in points]
    return (f'x {xs[0] / dbu:.0f}-{xs[-1] / dbu:.0f} (mean {sum(xs) / len(xs) / dbu:.0f}), '
            f'y {sum(ys) / len(ys) / dbu:.0f}')


def report_detail(netlist, cut, band, adjustments, places):
    block = netlist.block
    dbu = block.units
    routed, must, boxed, wires, rule_wires = band_nets(netlist, cut, band)
    supply = track_supply(block, netlist.shapes, cut.x, band, adjustments)
    print(f'CUT x {cut.x / dbu:.2f} um, band y {band[0] / dbu:.2f} to {band[1] / dbu:.2f} um')
    print()

    rows = []
    for layer in LAYERS:
        if layer not in HORIZONTAL and not wires[layer]:
            continue
        if layer in HORIZONTAL:
            entry = supply[layer]
            share = f'{100 * wires[layer] / entry["adjusted"]:.0f}%' if entry['adjusted'] else '-'
            rows.append((layer, wires[layer], rule_wires[layer], entry['tracks'], entry['reserved'], entry['straps'],
                         entry['sram'], entry['cells'], entry['free'], f'{adjustments[layer]:.2f}', entry['adjusted'],
                         share))
        else:
            rows.append((layer + ' (wrong way)', wires[layer], rule_wires[layer], '-', '-', '-', '-', '-', '-', '-', '-',
                         '-'))
    total_wires = sum(wires[layer] for layer in HORIZONTAL)
    total_supply = sum(supply[layer]['adjusted'] for layer in HORIZONTAL)
    rows.append(('M2+M4+M6', total_wires, sum(rule_wires[layer] for layer in HORIZONTAL),
                 sum(supply[layer]['tracks'] for layer in HORIZONTAL),
                 sum(supply[layer]['reserved'] for layer in HORIZONTAL),
                 sum(supply[layer]['straps'] for layer in HORIZONTAL),
                 sum(supply[layer]['sram'] for layer in HORIZONTAL),
                 sum(supply[layer]['cells'] for layer in HORIZONTAL),
                 sum(supply[layer]['free'] for layer in HORIZONTAL), '', total_supply,
                 f'{100 * total_wires / total_supply:.0f}%' if total_supply else '-'))
    table(('Layer', 'Wires', 'NDR', 'Tracks', 'Reserved', 'Supply', 'SRAM', 'Cells', 'Free', 'Adjust', 'Capacity', 'Use'),
          rows)

    units = collections.defaultdict(lambda: [0, 0, 0])
    functions = collections.defaultdict(lambda: [0, 0, 0])
    buses = collections.Counter()
    for net in routed | boxed:
        unit = unit_path(netlist, net)
        function = netlist.function(net)
        for bucket in (units[unit], functions[function]):
            bucket[0] += net in must
            bucket[1] += net in routed and net not in must
            bucket[2] += net in boxed
        if net in must:
            buses[bus_path(netlist, net)] += 1
    headers = ('Must cross', 'Detour', 'Pin box')
    ordered = sorted(units.items(), key=lambda item: (-item[1][0], -item[1][2], item[0]))
    shown = ordered[:TOP_ROWS]
    rest = [sum(values[i] for _, values in ordered[TOP_ROWS:]) for i in range(3)]
    rows = [(unit, *values) for unit, values in shown]
    if ordered[TOP_ROWS:]:
        rows.append((f'{len(ordered) - TOP_ROWS} other unit paths', *rest))
    rows.append(('all nets', len(must), len(routed - must), len(boxed)))
    table(('Unit (driver > loads)',) + headers, rows)

    rows = [(function, *functions[function]) for function, _ in FUNCTIONS if function in functions]
    table(('Function',) + headers, rows)

    rows = []
    for (source, sink), count in buses.most_common(TOP_ROWS):
        rows.append((count, source, where(places, source, dbu), sink, where(places, sink, dbu)))
    table(('Nets', 'From registers', 'Placed at (um)', 'To registers', 'Placed at (um)'), rows,
          ['>', '<', '<', '<', '<'])


FUNCTIONS = (('row-bus write data', 'Write'), ('SRAM read data', 'Read'), ('addresses', 'Addr'),
             ('enables and control', 'Ctrl'), ('record queue to packer', 'Q>P'), ('packer pipeline', 'Packer'),
             ('record queue', 'Queue'), ('front end to queue', 'Front'), ('clock', 'Clock'), ('scan', 'Scan'),
             ('other', 'Other'))


def report_summary(netlist, cuts, band, adjustments):
    dbu = netlist.block.units
    print(f'CUTS band y {band[0] / dbu:.2f} to {band[1] / dbu:.2f} um')
    print()
    rows = []
    function_rows = []
    for cut in cuts:
        routed, must, boxed, wires, rule_wires = band_nets(netlist, cut, band)
        functions = collections.Counter(netlist.function(net) for net in must)
        function_rows.append((f'{cut.x / dbu:.1f}', *(functions[name] for name, _ in FUNCTIONS)))
        supply = track_supply(netlist.block, netlist.shapes, cut.x, band, adjustments)
        cells = []
        for layer in HORIZONTAL:
            cells.append(f'{wires[layer]}/{supply[layer]["adjusted"]}')
        demand = sum(wires[layer] for layer in HORIZONTAL)
        capacity = sum(supply[layer]['adjusted'] for layer in HORIZONTAL)
        rows.append((f'{cut.x / dbu:.1f}', len(must), len(routed - must), len(boxed), *cells,
                     f'{demand}/{capacity}', f'{100 * demand / capacity:.0f}%' if capacity else '-'))
    table(('x (um)', 'Must cross', 'Detour', 'Pin box', 'M2', 'M4', 'M6', 'Wires/capacity', 'Use'), rows)
    table(('x (um)',) + tuple(short for _, short in FUNCTIONS), function_rows)


def main():
    parser = argparse.ArgumentParser(
        description='Nets and wires that cross vertical cut lines of a routed block, against the tracks there.')
    parser.add_argument('def_file')
    parser.add_argument('--cut', type=float, action='append', default=[],
                        help='x of a cut in um, reported in detail; may be repeated')
    parser.add_argument('--step', type=float, help='also a summary row for a cut every STEP um')
    parser.add_argument('--band', type=float, nargs=2, action='append', metavar=('Y1', 'Y2'),
                        help='y band in um; may be repeated; default the full height')
    parser.add_argument('--setup', default=SETUP, help='flow script holding the global routing adjustments')
    args = parser.parse_args()
    if not args.cut and not args.step:
        parser.error('give --cut or --step')
    if args.step is not None and args.step <= 0:
        parser.error('--step must be positive')

    if not os.environ.get('FLOW_HOME'):
        fail('FLOW_HOME must name the flow folder that holds the kit LEFs')
    adjustments = layer_adjustments(args.setup)
    lefs = kit_lefs()
    if not lefs or not all(os.path.isfile(path) for path in lefs):
        fail('kit LEFs not found under FLOW_HOME')
    masters = read_lefs(lefs)
    try:
        block = Block(args.def_file, masters)
    except (DefError, OSError, ValueError, IndexError) as error:
        fail(f'cannot read {args.def_file}: {error}')
    if not block.wires:
        fail(f'{args.def_file} holds no routed wires')
    dbu = block.units
    x_low, y_low, x_high, y_high = block.die

    bands = [(round(y1 * dbu), round(y2 * dbu)) for y1, y2 in (args.band or [(y_low / dbu, y_high / dbu)])]
    for y1, y2 in bands:
        if y2 <= y1 or y2 <= y_low or y1 >= y_high:
            fail(f'band y {y1 / dbu} to {y2 / dbu} um holds no part of the block')
        if not any(y1 <= y < y2 for layer in HORIZONTAL for y in block.tracks[layer]):
            fail(f'band y {y1 / dbu} to {y2 / dbu} um holds no horizontal track')
    detail = sorted({round(x * dbu) for x in args.cut})
    positions = set(detail)
    if args.step:
        step = round(args.step * dbu)
        positions.update(range(x_low + step, x_high, step))
    for x in positions:
        if not x_low < x < x_high:
            fail(f'cut x {x / dbu} um lies outside the block')
    cuts = [Cut(x) for x in sorted(positions)]
    count_cuts(block, cuts)

    netlist = Netlist(block, masters)
    places = register_places(block)
    sys.setrecursionlimit(100000)
    print(f'CUT {args.def_file}: {len(block.nets)} nets, {len(block.wires)} straight wires, '
          f'die {x_high / dbu:.2f} x {y_high / dbu:.2f} um')
    print()
    for band in bands:
        report_summary(netlist, cuts, band, adjustments)
        for cut in cuts:
            if cut.x in detail:
                report_detail(netlist, cut, band, adjustments, places)


if __name__ == '__main__':
    main()
