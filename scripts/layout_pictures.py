#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

from def_parse import DefError
from defread import kit_lefs

SEQUENTIAL = re.compile(r'^(SDF|DFF|DHL|DLL|ICG|ASYNC)|^fakeram')
CLOCK_GATE = re.compile(r'^ICG')
SCAN_PINS = {'SI', 'SE'}
PHYSICAL = re.compile(r'^(FILLER|TAPCELL|DECAP)')
SRAM_NAME = re.compile(r'g_col\[(\d+)\]\.g_bank\[(\d+)\]')
POINT = re.compile(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)')

# UNITS
# Colours follow the data from the retire pins to the ATB pins.
UNITS = [
    ('lanes', 'capture and lane slices', 0x4e79a7),
    ('coder', 'merger, coder and sync', 0xf28e2b),
    ('queue', 'record queue', 0xe15759),
    ('slots', 'packet slots', 0x76b7b2),
    ('packer', 'packer', 0x59a14f),
    ('buffer', 'trace buffer control', 0xedc948),
    ('atb', 'row FIFO and ATB master', 0xb07aa1),
    ('ring', 'ring and registers', 0xff9da7),
    ('spares', 'spare cells', 0x101010),
    ('other', 'trees, resets, other', 0xbab0ac),
]
PREFIXES = {
    'u_capture': 'lanes', 'u_merger': 'coder', 'u_rlc': 'coder', 'u_sync_gen': 'coder',
    'u_queue': 'queue', 'u_packer': 'packer', 'u_buffer': 'buffer', 'u_fifo': 'atb', 'u_atb': 'atb',
    'u_ring': 'ring', 'u_regs': 'ring', 'u_cfg': 'ring',
}
# Repair and hold cells and the top level's glue logic carry no unit path, so they take
# the unit of the cell that drives them.
ADDED = re.compile(r'^(rebuffer|hold|remap|load_slew|split|wire|max_cap|max_length|_\d+_)')


# LIBRARY
def lef_masters(paths):
    """Size and pin directions of every macro."""
    masters = {}
    macro = pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                    masters[macro] = {'size': (0.0, 0.0), 'outputs': set()}
                elif macro and words[0] == 'SIZE':
                    masters[macro]['size'] = (float(words[1]), float(words[3]))
                elif macro and words[0] == 'PIN':
                    pin = words[1]
                elif macro and pin and words[0] == 'DIRECTION' and words[1] == 'OUTPUT':
                    masters[macro]['outputs'].add(pin)
                elif words[0] == 'END' and len(words) > 1 and words[1] in (pin, macro):
                    if words[1] == macro:
                        macro = None
                    pin = None
    return masters


# DESIGN
class Layout:
    def __init__(self, path):
        """Components and the connections of every net."""
        if not os.path.isfile(path):
            raise DefError(f'{path}: no such file')
        self.path = path
        self.masters = lef_masters(kit_lefs())
        self.units = 1000
        self.die = None
        self.cells = {}
        self.nets = {}
        section = None
        net = None
        finished = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                head = words[0]
                if section is None:
                    finished = finished or words[:2] == ['END', 'DESIGN']
                    if head in ('COMPONENTS', 'NETS'):
                        section = head
                    elif head == 'UNITS':
                        self.units = int(words[3])
                    elif head == 'DIEAREA':
                        points = [tuple(map(int, p)) for p in POINT.findall(line)]
                        self.die = kdb.Box(points[0][0], points[0][1], points[1][0], points[1][1])
                    continue
                if head == 'END' and words[1:2] == [section]:
                    section = None
                    continue
                if section == 'COMPONENTS':
                    if head == '-' and not PHYSICAL.match(words[2]):
                        self.add_cell(words)
                    continue
                if head == '-':
                    net = words[1].replace('\\', '')
                    self.nets[net] = []
                    words = words[2:]
                if net is None:
                    continue
                for index, word in enumerate(words):
                    if word in ('+', ';'):
                        net = None
                        break
                    if word == '(':
                        self.nets[net].append((words[index + 1].replace('\\', ''), words[index + 2]))
        if not finished:
            raise DefError(f'{path}: ends before END DESIGN')
        if self.die is None or not self.cells:
            raise DefError(f'{path}: no die area or no placed cells')

    def read_wires(self, names):
        """Straight segments (layer, start, end) of the routed nets named."""
        wires = collections.defaultdict(list)
        section = None
        net = None
        with open(self.path) as handle:
            for line in handle:
                if section is None:
                    section = 'NETS' if line.startswith('NETS ') else None
                    continue
                words = line.split()
                if not words:
                    continue
                if words[0] == 'END':
                    break
                if words[0] == '-':
                    net = words[1].replace('\\', '')
                    net = net if net in names else None
                if net is None or not ('ROUTED' in words or words[0] == 'NEW'):
                    continue
                text = re.sub(r'RECT \([^)]*\)', '', ' '.join(words))
                for part in re.split(r'\bNEW\b|\bROUTED\b', text)[1:]:
                    layer = part.split()[0]
                    previous = None
                    for match in POINT.finditer(part):
                        x = previous[0] if match.group(1) == '*' else int(match.group(1))
                        y = previous[1] if match.group(2) == '*' else int(match.group(2))
                        if previous is not None and (x, y) != previous:
                            wires[net].append((layer, previous, (x, y)))
                        previous = (x, y)
        return wires

    def add_cell(self, words):
        name = words[1].replace('\\', '')
        master = words[2]
        for key in ('PLACED', 'FIXED'):
            if key in words:
                index = words.index(key)
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                break
        else:
            return
        width, height = self.masters.get(master, {'size': (0.0, 0.0)})['size']
        width, height = round(width * self.units), round(height * self.units)
        if orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        self.cells[name] = (master, kdb.Box(x, y, x + width, y + height))

    def is_sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    def is_output(self, name, pin):
        master = self.masters.get(self.cells[name][0])
        return master is not None and pin in master['outputs']

    def graph(self):
        """Driver and sinks of every net, as cell names; ports drive or sink as 'PIN'."""
        drivers = {}
        sinks = {}
        for net, pins in self.nets.items():
            driver = None
            loads = []
            for owner, pin in pins:
                if owner == 'PIN' or owner not in self.cells:
                    continue
                if self.is_output(owner, pin):
                    driver = owner
                else:
                    loads.append((owner, pin))
            drivers[net] = driver
            sinks[net] = loads
        return drivers, sinks

    def srams(self):
        result = []
        for name, (master, box) in self.cells.items():
            match = SRAM_NAME.search(name)
            if master.startswith('fakeram') and match:
                result.append((int(match.group(1)), int(match.group(2)), box))
        if not result:
            raise DefError('no SRAM macro with g_col[c].g_bank[b] in its name')
        return sorted(result)


# UNIT OF EVERY CELL
def unit_by_name(name):
    if name.startswith('spare_'):
        return 'spares'
    parts = name.split('.')
    if parts[0] == 'u_queue' and len(parts) > 2 and parts[1].startswith('g_lane['):
        return 'lanes'
    if len(parts) > 1 and parts[0] in PREFIXES:
        return PREFIXES[parts[0]]
    if ADDED.match(name):
        return None
    return 'other'


def cone(design, drivers, sinks, starts, forward):
    """Combinational cells reached from the start registers, forward from their outputs or
    backward from their data inputs, up to the next registers."""
    inputs = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for net, driver in drivers.items():
        if driver:
            outputs[driver].append(net)
        for load, pin in sinks[net]:
            inputs[load].append((net, pin))
    reached = set()
    pending = list(starts)
    while pending:
        cell = pending.pop()
        if forward:
            nexts = [load for net in outputs[cell] for load, _ in sinks[net]]
        else:
            nexts = [drivers[net] for net, pin in inputs[cell] if pin not in SCAN_PINS and drivers[net]]
        for other in nexts:
            if other not in reached and not design.is_sequential(other):
                reached.add(other)
                pending.append(other)
    return reached


def assign_units(design):
    units = {name: unit_by_name(name) for name in design.cells}
    drivers, sinks = design.graph()
    flops = [name for name in design.cells if design.is_sequential(name)]

    # Slot logic is flattened into the queue and the packer: it is the logic between the
    # slot request registers and the packer's group registers.
    requests = [name for name in flops if name.startswith('u_queue.g_request[')]
    groups = [name for name in flops if name.startswith('u_packer.g_group[')]
    slots = cone(design, drivers, sinks, requests, True) & cone(design, drivers, sinks, groups, False)
    for name in slots:
        units[name] = 'slots'

    # Flat queue logic that feeds lane registers alone belongs to the lane slices.
    lanes = cone(design, drivers, sinks, [n for n in flops if units[n] == 'lanes'], False)
    central = cone(design, drivers, sinks, [n for n in flops if units[n] != 'lanes'], False)
    for name in lanes - central:
        if units[name] == 'queue' and name.startswith('u_queue.'):
            units[name] = 'lanes'

    # Added cells: follow the drivers back to a cell with a unit.
    driver_of = {}
    for net, driver in drivers.items():
        for load, _ in sinks[net]:
            driver_of.setdefault(load, driver)
    for name, unit in list(units.items()):
        seen = set()
        cell = name
        while units.get(cell) is None and cell and cell not in seen:
            seen.add(cell)
            cell = driver_of.get(cell)
        units[name] = (units.get(cell) or 'other') if cell else 'other'
    return units


# DRAWING
class Picture:
    """A layout of boxes, lines and texts in um, drawn to PNG by the layout viewer."""

    def __init__(self, design):
        self.design = design
        self.layout = kdb.Layout()
        self.layout.dbu = 1.0 / design.units
        self.top = self.layout.create_cell('picture')
        self.styles = []
        self.extent = kdb.Box(design.die)

    def style(self, fill=None, frame=None, width=1, hollow=False):
        """A new layer; layers are drawn in the order of creation, later ones on top."""
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, frame, width, hollow))
        return index

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)

    def line(self, layer, start, end):
        self.top.shapes(layer).insert(kdb.Path([kdb.Point(*start), kdb.Point(*end)], 0))

    def text(self, layer, string, x, y, size, halign=0, valign=0):
        text = kdb.Text(string, kdb.Trans(kdb.Vector(round(x), round(y))))
        text.size = round(size)
        text.font = 2
        text.halign = halign
        text.valign = valign
        self.top.shapes(layer).insert(text)

        # The viewer gives a text no extent, so its box is estimated for the picture's area.
        width = 0.8 * size * len(string)
        left = x - width * halign / 2
        bottom = y - size * (2 - valign) / 2
        self.extent += kdb.Box(round(left), round(bottom), round(left + width), round(bottom + size))

    def um(self, value):
        return round(value * self.design.units)

    def legend(self, layer, entries, x, y, size, bar=0):
        """Swatches with their labels in rows below y, as wide as the die, and a scale bar of
        bar um at the end. Entries are (style, label) pairs. A character of the text is taken
        as 0.8 of its height wide, and each entry has two characters more of space."""
        left, top = x, y
        items = [(swatch, label, size * (5.0 + 0.8 * len(label))) for swatch, label in entries]
        if bar:
            items.append((None, f'{bar} um', self.um(bar) + size * (1.5 + 0.8 * 6)))
        for swatch, label, width in items:
            if left > x and left + width > self.design.die.right:
                left, top = x, top - size * 1.8
            if swatch is None:
                self.box(layer, kdb.Box(round(left), round(top - size * 0.6), round(left) + self.um(bar),
                                        round(top - size * 0.4)))
                self.text(layer, label, left + self.um(bar) + size * 0.5, top - size / 2, size, 0, 1)
            else:
                self.box(swatch, kdb.Box(round(left), round(top - size), round(left + size * 1.6), round(top)))
                self.text(layer, label, left + size * 2.2, top - size / 2, size, 0, 1)
            left += width

    def save(self, path, width):
        view = klay.LayoutView()
        for key, value in (('background-color', '#ffffff'), ('grid-visible', 'false'),
                           ('text-visible', 'true'), ('apply-text-trans', 'true'),
                           ('text-lazy-rendering', 'false'), ('text-point-mode', 'false'),
                           ('bitmap-oversampling', '2')):
            view.set_config(key, value)
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index, fill, frame, line, hollow in self.styles:
            properties = klay.LayerPropertiesNode()
            info = self.layout.get_info(index)
            properties.source = f'{info.layer}/{info.datatype}@1'
            properties.fill_color = fill if fill is not None else 0xffffff
            properties.frame_color = frame if frame is not None else properties.fill_color
            properties.dither_pattern = 1 if hollow or fill is None else 0
            properties.width = line
            properties.transparent = False
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        bounds = (self.extent + self.top.bbox()).to_dtype(self.layout.dbu)
        margin = bounds.width() * 0.01
        area = bounds.enlarged(margin, margin)
        height = round(width * area.height() / area.width())
        view.save_image_with_options(path, width, height, 0, 2, 0, area, False)
        if not os.path.isfile(path) or os.path.getsize(path) < 1000:
            raise RuntimeError(f'{path}: no picture written')


def draw_srams(picture, label_layer, frame_layer, size):
    for column, bank, box in picture.design.srams():
        picture.box(frame_layer, box)
        center = box.center()
        picture.text(label_layer, f'c{column}', center.x, center.y + size * 0.7, size, 1, 1)
        picture.text(label_layer, f'b{bank}', center.x, center.y - size * 0.7, size, 1, 1)


def axes(picture, layer, step_um, size):
    """Ticks and coordinates in um along the south and west edges of the die."""
    die = picture.design.die
    tick = round(size * 0.6)
    picture.box(layer, kdb.Box(die.left, die.bottom - 30, die.right, die.bottom))
    picture.box(layer, kdb.Box(die.left - 30, die.bottom, die.left, die.top))
    step = picture.um(step_um)
    for x in range(die.left, die.right + 1, step):
        picture.box(layer, kdb.Box(x - 40, die.bottom - tick, x + 40, die.bottom))
        picture.text(layer, f'{(x - die.left) // picture.design.units}', x, die.bottom - tick * 1.3, size, 1, 0)
    for y in range(die.bottom, die.top + 1, step // 2):
        picture.box(layer, kdb.Box(die.left - tick, y - 40, die.left, y + 40))
        picture.text(layer, f'{(y - die.bottom) // picture.design.units}', die.left - tick * 1.3, y, size, 2, 1)
    picture.text(layer, 'um', die.right + tick, die.bottom - tick * 1.3, size, 0, 0)


# PICTURES
def picture_units(args):
    design = Layout(args.def_file)
    units = assign_units(design)
    picture = Picture(design)
    size = picture.um(args.text)
    die = design.die
    picture.box(picture.style(fill=0xf4f4f4, frame=0x808080), die)
    layers = {key: picture.style(fill=colour) for key, _, colour in UNITS}
    counts = collections.Counter()
    for name, (master, box) in design.cells.items():
        if master.startswith('fakeram'):
            continue
        counts[units[name]] += 1
        picture.box(layers[units[name]], box)
    frame = picture.style(fill=0xe8e8e8, frame=0x303030, width=2)
    labels = picture.style(fill=0x202020)
    draw_srams(picture, labels, frame, size)
    entries = [(layers[key], f'{label} ({counts[key]:,})') for key, label, _ in UNITS]

    # SRAM clock gates, ringed so that a single cell shows at the picture's scale
    gates = [box for name, (master, box) in design.cells.items()
             if master.startswith('ICG') and re.search(r'u_ram\W+u_gate', name)]
    if gates:
        marker = picture.style(frame=0xd00000, width=3, hollow=True)
        ring = picture.um(2.0)
        for box in gates:
            picture.box(marker, box.enlarged(ring, ring))
        entries.append((marker, f'SRAM clock gate ({len(gates)})'))
        print(f'PICTURE SRAM clock gates: {len(gates)}')

    # Spare groups, ringed as above
    groups = collections.defaultdict(list)
    for name, (master, box) in design.cells.items():
        found = re.match(r'spare_(\d+)_', name)
        if found:
            groups[found.group(1)].append(box)
    if groups:
        marker = picture.style(frame=0x101010, width=3, hollow=True)
        ring = picture.um(1.5)
        for boxes in groups.values():
            outline = boxes[0]
            for box in boxes[1:]:
                outline = outline + box
            picture.box(marker, outline.enlarged(ring, ring))
        entries.append((marker, f'spare group ({len(groups)})'))
        print(f'PICTURE spare groups: {len(groups)}')
    picture.legend(labels, entries, die.left, die.bottom - size * 1.2, size, bar=50)
    picture.save(args.png, args.width)
    for key, label, _ in UNITS:
        print(f'PICTURE {label}: {counts[key]} cells')
    print(f'PICTURE {len(design.srams())} SRAMs, written {args.png}')


def read_congestion(path):
    """Overflowing gcell edges of a global route's congestion report: (kind, tracks over, box)."""
    if not os.path.isfile(path):
        raise DefError(f'{path}: no such file')
    edges = []
    kind = over = None
    number = r'(-?[\d.]+)'
    with open(path) as handle:
        for line in handle:
            match = re.match(r'violation type:\s*(\w+)', line.strip())
            if match:
                kind = match.group(1).lower()
            match = re.search(r'congestion:(\d+)', line)
            if match:
                over = int(match.group(1))
            match = re.search(rf'bbox = \(\s*{number},\s*{number}\)\s*-\s*\(\s*{number},\s*{number}\)', line)
            if match:
                edges.append((kind, over, tuple(float(v) for v in match.groups())))
    return edges


def picture_congestion(args):
    design = Layout(args.def_file)
    edges = read_congestion(args.report)
    picture = Picture(design)
    size = picture.um(args.text)
    die = design.die
    picture.box(picture.style(fill=0xffffff, frame=0x808080), die)
    cells = picture.style(fill=0xd4d4d4)
    for name, (master, box) in design.cells.items():
        if not master.startswith('fakeram'):
            picture.box(cells, box)
    frame = picture.style(fill=0xededed, frame=0x707070, width=2)
    labels = picture.style(fill=0x202020)
    draw_srams(picture, labels, frame, size * 0.8)

    # Each edge is drawn as its gcell and a ring around it, because a gcell is only a few
    # pixels wide at this scale.
    levels = [(1, 'over by 1 track', 0xf0a030), (2, 'over by 2 tracks', 0xe03020), (3, 'over by 3 or more', 0x800020)]
    rings = {level: picture.style(frame=colour, width=3, hollow=True) for level, _, colour in levels}
    marks = {level: picture.style(fill=colour) for level, _, colour in levels}
    radius = picture.um(args.ring)
    over = 0
    for kind, tracks, (x1, y1, x2, y2) in edges:
        level = min(max(tracks, 1), 3)
        over += tracks
        box = kdb.Box(picture.um(x1), picture.um(y1), picture.um(x2), picture.um(y2))
        picture.box(marks[level], box)
        center = box.center()
        ring = kdb.Polygon.ellipse(kdb.Box(center.x - radius, center.y - radius, center.x + radius, center.y + radius), 48)
        picture.top.shapes(rings[level]).insert(ring)
    axes(picture, labels, 50, size)
    kinds = collections.Counter(kind for kind, *_ in edges)
    summary = ', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items())) or 'none'
    picture.text(labels, f'{len(edges)} gcell edges over capacity ({summary}), {over} tracks in all',
                 die.left, die.top + size * 0.6, size, 0, 2)
    entries = [(rings[level], label) for level, label, _ in levels]
    picture.legend(labels, entries, die.left, die.bottom - size * 3.6, size)
    picture.save(args.png, args.width)
    print(f'PICTURE {len(edges)} overflowing gcell edges, {over} tracks, written {args.png}')


def picture_clock(args):
    design = Layout(args.def_file)
    drivers, sinks = design.graph()
    by_driver = collections.defaultdict(list)
    for net, driver in drivers.items():
        if driver:
            by_driver[driver].append(net)

    # Walk the tree from the port through buffers, inverters and clock gates.
    start = [net for net, pins in design.nets.items() if ('PIN', args.clock) in pins]
    if not start:
        raise DefError(f'no net on port {args.clock}')
    tree = set(start[:1])
    buffers = set()
    gates = set()
    clocked = set()
    pending = start[:1]
    while pending:
        net = pending.pop()
        for load, pin in sinks[net]:
            gate = bool(CLOCK_GATE.match(design.cells[load][0]))
            if design.is_sequential(load) and not gate:
                clocked.add(load)
                continue
            (gates if gate else buffers).add(load)
            for out in by_driver[load]:
                if out not in tree:
                    tree.add(out)
                    pending.append(out)
    trunk = {net for net in tree if any(load in buffers or load in gates for load, _ in sinks[net])}
    wires = design.read_wires(tree)
    if not any(wires.values()):
        raise DefError(f'{args.def_file}: the nets of {args.clock} carry no routed wires')

    picture = Picture(design)
    size = picture.um(args.text)
    die = design.die
    picture.box(picture.style(fill=0xffffff, frame=0x808080), die)
    cells = picture.style(fill=0xe6e6e6)
    for name, (master, box) in design.cells.items():
        if not master.startswith('fakeram') and name not in buffers and name not in gates:
            picture.box(cells, box)
    frame = picture.style(fill=0xf2f2f2, frame=0x909090, width=2)
    labels = picture.style(fill=0x202020)
    draw_srams(picture, labels, frame, size * 0.8)
    leaf_layer = picture.style(frame=0x7fb3e0, width=1)
    trunk_layer = picture.style(frame=0xc0392b, width=2)
    buffer_layer = picture.style(fill=0x202020)
    gate_layer = picture.style(fill=0x2e9e44)
    length = collections.Counter()
    for net in tree:
        kind = 'trunk' if net in trunk else 'leaf'
        for layer, start_point, end_point in wires.get(net, []):
            picture.line(trunk_layer if kind == 'trunk' else leaf_layer, start_point, end_point)
            length[kind] += abs(end_point[0] - start_point[0]) + abs(end_point[1] - start_point[1])
    grow = picture.um(0.4)
    for name in buffers:
        picture.box(buffer_layer, design.cells[name][1].enlarged(grow, grow))
    for name in gates:
        picture.box(gate_layer, design.cells[name][1].enlarged(grow, grow))
    leaves = len(tree) - len(trunk)
    entries = [
        (trunk_layer, f'trunk nets ({len(trunk):,}, {length["trunk"] / design.units:,.0f} um)'),
        (leaf_layer, f'leaf nets ({leaves:,}, {length["leaf"] / design.units:,.0f} um)'),
        (buffer_layer, f'tree buffers and inverters ({len(buffers):,})'),
        (gate_layer, f'clock gates ({len(gates):,})'),
    ]
    picture.legend(labels, entries, die.left, die.bottom - size * 1.2, size, bar=50)
    picture.save(args.png, args.width)
    print(f'PICTURE {args.clock}: {len(trunk)} trunk and {leaves} leaf nets, {len(buffers)} buffers, '
          f'{len(gates)} gates, {len(clocked)} sinks, written {args.png}')


def picture_eco(args):
    """The changed layout's cells in grey, the cells that it adds in colour, and the places of the cells that it
    removed as frames. Taken spares of a metal-only change are ringed, and the wires of the nets whose pins it
    moved are drawn. Marks are drawn larger than the cells, so that they show at the picture's scale."""
    design = Layout(args.def_file)
    before = Layout(args.before)
    picture = Picture(design)
    size = picture.um(args.text)
    die = design.die
    picture.box(picture.style(fill=0xf4f4f4, frame=0x808080), die)
    kept = picture.style(fill=0xc8c8c8)
    added_logic = picture.style(fill=0x1f77b4)
    added_flops = picture.style(fill=0xd62728)
    removed = picture.style(fill=None, frame=0x2ca02c, width=2, hollow=True)
    grow = picture.um(args.mark) // 2
    counts = collections.Counter()
    for name, (master, box) in design.cells.items():
        if master.startswith('fakeram'):
            continue
        if name in before.cells:
            picture.box(kept, box)
            continue
        flop = design.is_sequential(name)
        counts['flops' if flop else 'logic'] += 1
        centre = box.center()
        picture.box(added_flops if flop else added_logic,
                    kdb.Box(centre.x - grow, centre.y - grow, centre.x + grow, centre.y + grow))
    for name, (master, box) in before.cells.items():
        if name not in design.cells and not master.startswith('fakeram'):
            counts['removed'] += 1
            centre = box.center()
            picture.box(removed, kdb.Box(centre.x - grow, centre.y - grow, centre.x + grow, centre.y + grow))
    frame = picture.style(fill=0xe8e8e8, frame=0x303030, width=2)
    labels = picture.style(fill=0x202020)
    draw_srams(picture, labels, frame, size)
    entries = [(kept, f'{args.label} cells')]
    if counts['flops'] or counts['logic'] or counts['removed'] or not args.taken:
        entries += [(added_flops, f'added flops and gates ({counts["flops"]})'),
                    (added_logic, f'added logic and buffers ({counts["logic"]})'),
                    (removed, f'removed cells ({counts["removed"]})')]

    # Rewired nets, then the taken spares on top
    if args.rerouted:
        with open(args.rerouted) as handle:
            names = {line.strip().replace('\\', '') for line in handle} - {''}
        wire_layer = picture.style(frame=0x2060c0, width=2)
        segments = 0
        for wires in design.read_wires(names).values():
            for layer, start, end in wires:
                picture.line(wire_layer, start, end)
                segments += 1
        entries.append((wire_layer, f'nets rewired ({len(names)})'))
        print(f'PICTURE {segments} wire segments of {len(names)} rewired nets')
    if args.taken:
        with open(args.taken) as handle:
            taken = {line.split('#', 1)[0].strip() for line in handle} - {''}
        missing = sorted(taken - set(design.cells))
        if missing:
            raise DefError(f'taken spares not in the layout: {" ".join(missing)}')
        taken_flops = picture.style(frame=0xd62728, width=4, hollow=True)
        taken_logic = picture.style(frame=0x101010, width=3, hollow=True)
        ring = picture.um(args.mark)
        flops = 0
        for name in sorted(taken):
            box = design.cells[name][1]
            flop = design.is_sequential(name)
            flops += flop
            picture.box(taken_flops if flop else taken_logic, box.enlarged(ring, ring))
        entries += [(taken_flops, f'taken spare flops ({flops})'),
                    (taken_logic, f'taken spare gates ({len(taken) - flops})')]
        print(f'PICTURE taken spares: {flops} flops and {len(taken) - flops} gates')
    picture.legend(labels, entries, die.left, die.bottom - size * 1.2, size, bar=50)
    picture.save(args.png, args.width)
    print(f'PICTURE added {counts["flops"]} flops and gates and {counts["logic"]} other cells, '
          f'removed {counts["removed"]}, written {args.png}')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--width', type=int, default=1600, help='picture width in pixels')
    parser.add_argument('--text', type=float, default=6.0, help='text height in um')
    commands = parser.add_subparsers(dest='command', required=True)
    units = commands.add_parser('units')
    units.add_argument('def_file')
    units.add_argument('png')
    congestion = commands.add_parser('congestion')
    congestion.add_argument('def_file')
    congestion.add_argument('report')
    congestion.add_argument('png')
    congestion.add_argument('--ring', type=float, default=2.5, help='ring radius in um')
    clock = commands.add_parser('clock')
    clock.add_argument('def_file')
    clock.add_argument('png')
    clock.add_argument('--clock', default='core_clk')
    eco = commands.add_parser('eco')
    eco.add_argument('def_file')
    eco.add_argument('png')
    eco.add_argument('--before', required=True, help='DEF of the layout before the change')
    eco.add_argument('--mark', type=float, default=2.0, help='side of the mark of an added or removed cell in um')
    eco.add_argument('--label', default='release 1.0', help='name of the layout before the change, for the legend')
    eco.add_argument('--taken', help='list of spares taken by a metal-only change, one instance a line')
    eco.add_argument('--rerouted', help='list of the nets whose pins the change moved, one a line')
    args = parser.parse_args()
    try:
        {'units': picture_units, 'congestion': picture_congestion, 'clock': picture_clock,
         'eco': picture_eco}[args.command](args)
    except DefError as error:
        print(f'PICTURE FAIL {error}')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
