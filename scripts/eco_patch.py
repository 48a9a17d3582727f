#!/usr/bin/env python3
import argparse
import fnmatch
import math
import re
import sys
from collections import defaultdict

from def_parse import DefError, options, point, statements, unescape

SEQUENTIAL = re.compile(r'^(SDF|DFF|DHL|DLL|ICG|fakeram)')
FLOP = re.compile(r'^(SDF|DFF)')
GATE = re.compile(r'^ICG')
BUFFER = re.compile(r'^(BUF|HB|INV|CKINV)\w*_ASAP7')
INVERTER = re.compile(r'^(CK)?INV')
SCAN_FLOP = re.compile(r'^SDF[HL]x\d+_')
LOCKUP = re.compile(r'^DLLx\d+_')
SCAN_TWIN = re.compile(r'^DFFHQNx(\d+)_ASAP7_75t_(\w+)$')
CLOCK_PINS = {'CLK'}
DOMAINS = ('ring_clk', 'core_clk', 'atb_clk')
COMPONENT_OPTIONS = {'SOURCE', 'PLACED', 'FIXED', 'COVER', 'UNPLACED', 'REGION', 'WEIGHT', 'HALO', 'ROUTEHALO',
                     'PROPERTY', 'EEQMASTER', 'MASKSHIFT'}
NET_OPTIONS = {'USE', 'ROUTED', 'FIXED', 'COVER', 'NOSHIELD', 'SHAPE', 'MASK', 'RECT', 'VIRTUAL', 'SOURCE', 'WEIGHT',
               'NONDEFAULTRULE', 'PROPERTY', 'ORIGINAL', 'PATTERN', 'ESTCAP', 'SHIELDNET', 'VPIN', 'SUBNET',
               'XTALK', 'FREQUENCY', 'FIXEDBUMP'}


class EcoError(Exception):
    pass


# CELL PINS
def read_lef_pins(paths):
    """Pin directions and cell sizes (in microns) of every macro in the LEF files."""
    directions = defaultdict(dict)
    sizes = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == 'SIZE' and macro and pin is None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == 'END' and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = pin = None
    return directions, sizes


# NETLIST FROM SYNTHESIS
def odb_name(token):
    """The database's name for a netlist identifier: an escaped identifier keeps its text, with brackets escaped."""
    if token.startswith('\\'):
        return re.sub(r'([\[\]])', r'\\\1', token[1:])
    return token


def read_verilog(path):
    """Instances as name -> (cell, {pin: net}) and ports as name -> direction, in the database's names."""
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    body = text[text.index(');', text.index('module')) + 2:text.rindex('endmodule')]
    instances = {}
    ports = {}
    for statement in body.split(';'):
        words = statement.split()
        if not words:
            continue
        if words[0] in ('input', 'output', 'inout', 'wire'):
            rest = ' '.join(words[1:])
            match = re.match(r'\[(\d+):(\d+)\]\s*(.*)', rest)
            names = (match.group(3) if match else rest).replace(',', ' ').split()
            if words[0] == 'wire':
                continue
            for name in names:
                if match:
                    high, low = int(match.group(1)), int(match.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f'{name}[{bit}]'] = words[0]
                else:
                    ports[name] = words[0]
            continue
        if words[0] == 'assign':
            raise EcoError(f'{path}: assign statements are not handled ({statement.strip()[:60]})')
        cell = words[0]
        rest = statement.strip()[len(cell):].strip()
        if rest.startswith('\\'):
            name, rest = rest.split(None, 1)
        else:
            match = re.match(r'(\S+?)\s*(\(.*)', rest, re.S)
            name, rest = match.group(1), match.group(2)
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\(\s*((?:\\\S+)|[^()\s]*)\s*\)', rest):
            if not net:
                continue
            if re.match(r"^\d+'b[01]$", net):
                raise EcoError(f'{path}: constant {net} on {name}/{pin} is not handled')
            pins[pin] = odb_name(net)
        instances[odb_name(name)] = (cell, pins)
    return instances, ports


# ROUTED DATABASE
def read_def(path):
    components = {}
    nets = {}
    pin_nets = {}
    net_of = {}
    for section, line, words in statements(path, {'COMPONENTS', 'NETS'}):
        if section == 'COMPONENTS':
            name, master = words[1], words[2]
            location = None
            for keyword, arguments in options(words[3:], line, COMPONENT_OPTIONS):
                if keyword in ('PLACED', 'FIXED'):
                    location, _ = point(arguments, 0, line)
            components[name] = (master, location)
        elif section == 'NETS':
            name = words[1]
            terminals = []
            index = 2
            while index < len(words) and words[index] == '(':
                close = words.index(')', index)
                terminals.append((words[index + 1], words[index + 2]))
                index = close + 1
            nets[name] = terminals
            for instance, pin in terminals:
                if instance == 'PIN':
                    pin_nets[unescape(pin)] = name
                else:
                    net_of[(instance, pin)] = name
    return components, nets, pin_nets, net_of


class Patch:
    def __init__(self, args):
        self.directions, self.sizes = read_lef_pins(args.lef)
        self.new, self.ports = read_verilog(args.netlist)
        self.components, self.nets, self.pin_nets, self.net_of = read_def(args.def_file)
        self.dbu = 1000.0
        self.args = args
        self.lines = []
        self.report = []
        self.created_nets = {}
        self.created = {}
        self.location = {}
        self.net_map = {}

    # HELPERS
    def output_pins(self, cell):
        return [pin for pin, direction in self.directions[cell].items() if direction == 'OUTPUT']

    def is_output(self, cell, pin):
        if cell not in self.directions:
            raise EcoError(f'no LEF macro {cell}')
        return self.directions[cell].get(pin) == 'OUTPUT'

    def centre(self, name):
        master, location = self.components[name]
        width, height = self.sizes.get(master, (0.0, 0.0))
        return (location[0] / self.dbu + width / 2, location[1] / self.dbu + height / 2)

    def driver_of_new(self, net):
        return self.new_drivers.get(net)

    def old_driver(self, net):
        for instance, pin in self.nets.get(net, []):
            if instance != 'PIN' and self.is_output(self.components[instance][0], pin):
                return instance, pin
        return None

    def old_loads(self, net):
        return [(instance, pin) for instance, pin in self.nets.get(net, [])
                if instance != 'PIN' and not self.is_output(self.components[instance][0], pin)]

    def emit(self, line):
        self.lines.append(line)

    # ANALYSIS
    def run(self):
        args = self.args
        self.new_drivers = {}
        self.new_loads = defaultdict(list)
        for name, (cell, pins) in self.new.items():
            for pin, net in pins.items():
                if self.is_output(cell, pin):
                    self.new_drivers[net] = (name, pin)
                else:
                    self.new_loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == 'input':
                self.new_drivers[port] = ('PIN', port)

        registers = {name for name, (cell, _) in self.new.items() if SEQUENTIAL.match(cell)}
        added = sorted(name for name in registers if name not in self.components)
        changed = sorted(name for name in registers if name in self.components
                         and any(fnmatch.fnmatchcase(unescape(name), pattern) for pattern in args.changed))
        if not changed:
            raise EcoError('no register matches the changed patterns')
        missing = [name for name, (master, _) in self.components.items()
                   if SEQUENTIAL.match(master) and name not in self.new and not name.startswith('scan_lockup_')]
        if missing:
            raise EcoError(f'{len(missing)} registers of the database are not in the new netlist, such as {missing[0]}')
        self.added = added
        self.changed = changed

        # Cones, from each target's inputs back to registers and ports
        cone = set()
        pending = []
        for name in added + changed:
            cell, pins = self.new[name]
            for pin, net in pins.items():
                if pin not in CLOCK_PINS and not self.is_output(cell, pin):
                    pending.append(net)
        boundary = set()
        while pending:
            net = pending.pop()
            driver = self.new_drivers.get(net)
            if driver is None:
                raise EcoError(f'net {net} of the new netlist has no driver')
            instance, _ = driver
            if instance == 'PIN' or instance in registers:
                boundary.add(net)
                continue
            if instance in cone:
                continue
            cone.add(instance)
            cell, pins = self.new[instance]
            for pin, input_net in pins.items():
                if not self.is_output(cell, pin):
                    pending.append(input_net)
        self.cone = sorted(cone)
        self.cone_set = set(cone)
        self.added_set = set(added)

        # Every reader of a new register must be copied or listed as changed
        copied = set(cone) | set(added) | set(changed)
        for name in added:
            cell, pins = self.new[name]
            for pin, net in pins.items():
                if not self.is_output(cell, pin):
                    continue
                for load, _ in self.new_loads[net]:
                    if load not in copied:
                        raise EcoError(f'{load} reads new register {name} but is neither copied nor listed as changed')

        self.place_new(boundary)
        self.write_edits(boundary)
        self.stitch_scan()

    # CLOCK AND SIBLINGS
    def clock_net_of_new(self, name):
        cell, pins = self.new[name]
        return pins.get('CLK')

    def siblings(self):
        table = {}
        for entry in self.args.sibling:
            new, old = entry.split('=')
            table[odb_name('\\' + new) if '[' in new else new] = old
        return table

    def place_new(self, boundary):
        sibling = self.siblings()
        self.sibling_of = sibling
        anchors = {}
        self.clock_join = {}
        for name in self.added:
            cell, _ = self.new[name]
            clock = self.clock_net_of_new(name)
            driver = self.new_drivers.get(clock)
            if GATE.match(cell) or driver is None or driver[0] == 'PIN':
                if name not in sibling:
                    raise EcoError(f'{name} hangs on a clock port: give it a sibling (--sibling NEW=OLD)')
                old = sibling[name]
                if old not in self.components:
                    raise EcoError(f'sibling {old} of {name} is not in the database')
                self.clock_join[name] = self.net_of[(old, 'CLK')]
                anchors[name] = self.centre(old)
        for name in self.added:
            if name in anchors:
                continue
            clock = self.clock_net_of_new(name)
            gate, _ = self.new_drivers[clock]
            if gate in self.added:
                self.clock_join[name] = ('new', clock)
                anchors[name] = anchors[gate]
                continue
            # An existing gate: take the database net that carries most of its other flops.
            counts = defaultdict(list)
            for load, pin in self.new_loads[clock]:
                if load in self.components and pin in CLOCK_PINS:
                    counts[self.net_of[(load, 'CLK')]].append(load)
            if not counts:
                raise EcoError(f'{name}: its gate {gate} clocks no flop of the database')
            net, flops = max(counts.items(), key=lambda item: len(item[1]))
            self.clock_join[name] = net
            points = [self.centre(flop) for flop in flops]
            anchors[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

        # Flops that share an anchor are spread on a grid around it, 5 um apart, so that they
        # do not raise the local density by more than a few points.
        groups = defaultdict(list)
        for name in self.added:
            if FLOP.match(self.new[name][0]):
                groups[anchors[name]].append(name)
        for (x, y), members in groups.items():
            side = math.ceil(math.sqrt(len(members)))
            for index, name in enumerate(sorted(members)):
                column, row = index % side, index // side
                anchors[name] = (x + (column - (side - 1) / 2) * 5.0, y + (row - (side - 1) / 2) * 5.0)

        # Gates of the cones settle at the mean of what they connect to.
        fixed = dict(anchors)
        movable = list(self.cone)
        position = {}
        for name in movable:
            position[name] = None
        neighbours = defaultdict(list)
        for name in movable + self.added + self.changed:
            cell, pins = self.new[name]
            for pin, net in pins.items():
                if pin in CLOCK_PINS:
                    continue
                members = [driver for driver in [self.new_drivers.get(net)] if driver] + self.new_loads[net]
                if len(members) > 12:
                    continue
                for other, _ in members:
                    if other != name:
                        neighbours[name].append(other)
        for name in self.changed:
            fixed[name] = self.centre(name)
        start = (sum(p[0] for p in fixed.values()) / len(fixed), sum(p[1] for p in fixed.values()) / len(fixed))
        for _ in range(60):
            for name in movable:
                points = []
                for other in neighbours[name]:
                    if other in fixed:
                        points.append(fixed[other])
                    elif other in position and position[other] is not None:
                        points.append(position[other])
                    elif other in self.components and other not in self.cone_set and SEQUENTIAL.match(self.new[other][0]):
                        points.append(self.centre(other))
                if points:
                    position[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        for name in movable:
            anchors[name] = position[name] or start
        self.location = self.spread(anchors)

    def spread(self, anchors):
        """Moves new cells out of bins that they would fill past the placement's density limit.

        Bins are 8.64 um squares, as in the density check. New cells fill a bin up to 52% of its room,
        counting what the release already holds there, which leaves room for the repair buffers that follow
        up to the check's 60%. A cell that does not fit goes to the nearest bin with room left."""
        side = 8.64
        limit = 0.52
        die_x = max(location[0] for _, location in self.components.values() if location) / self.dbu + side
        die_y = max(location[1] for _, location in self.components.values() if location) / self.dbu + side
        columns, lines = int(die_x // side) + 1, int(die_y // side) + 1
        used = defaultdict(float)
        blocked = defaultdict(float)
        for name, (master, location) in self.components.items():
            if location is None or master.startswith('FILLER'):
                continue
            width, height = self.sizes.get(master, (0.0, 0.0))
            x, y = location[0] / self.dbu, location[1] / self.dbu
            target = blocked if height > 1.0 else used
            for column in range(int(x // side), int((x + width) // side) + 1):
                for line in range(int(y // side), int((y + height) // side) + 1):
                    overlap_x = min(x + width, (column + 1) * side) - max(x, column * side)
                    overlap_y = min(y + height, (line + 1) * side) - max(y, line * side)
                    if overlap_x > 0 and overlap_y > 0:
                        target[(column, line)] += overlap_x * overlap_y
        capacity = {}
        for column in range(columns):
            for line in range(lines):
                room = side * side - blocked[(column, line)]
                capacity[(column, line)] = limit * room - used[(column, line)] if room > side * side / 2 else 0.0

        placed = {}
        moved = 0
        order = sorted(anchors, key=lambda name: (not FLOP.match(self.new[name][0]), name))
        for name in order:
            x, y = anchors[name]
            cell = self.new[name][0]
            master = self.components[self.sibling_of[name]][0] if name in self.sibling_of else cell
            width, height = self.sizes.get(master, self.sizes.get(cell, (0.5, 0.27)))
            area = width * height
            home = (int(x // side), int(y // side))
            best = None
            for radius in range(0, max(columns, lines)):
                for column in range(home[0] - radius, home[0] + radius + 1):
                    for line in range(home[1] - radius, home[1] + radius + 1):
                        if max(abs(column - home[0]), abs(line - home[1])) != radius:
                            continue
                        if (column, line) not in capacity or capacity[(column, line)] < area:
                            continue
                        centre = ((column + 0.5) * side, (line + 0.5) * side)
                        distance = math.dist(centre, (x, y))
                        if best is None or distance < best[0]:
                            best = (distance, (column, line))
                if best:
                    break
            if best is None:
                raise EcoError(f'no bin has room for {name}')
            key = best[1]
            capacity[key] -= area
            if key == home:
                placed[name] = (x, y)
            else:
                moved += 1
                placed[name] = (min(max(x, key[0] * side + 0.5), (key[0] + 1) * side - width - 0.5),
                                min(max(y, key[1] * side + 0.2), (key[1] + 1) * side - height - 0.2))
        self.report.append(f'ECO1 {moved} of {len(order)} new cells moved to bins with room')
        return placed

    # EDITS
    def net_ref(self, net):
        """Tcl expression for the database net that stands for a new-netlist net."""
        if net in self.net_map:
            return self.net_map[net]
        driver = self.new_drivers[net]
        instance, pin = driver
        if instance == 'PIN':
            old = self.pin_nets.get(pin)
            if old is None:
                raise EcoError(f'port {pin} has no net in the database')
            reference = f'[$block findNet {{{old}}}]'
        elif instance in self.components and instance not in self.cone_set and instance not in self.added_set:
            old = self.net_of.get((instance, pin))
            if old is None:
                variable = f'eco_net({len(self.created_nets)})'
                self.created_nets[net] = variable
                self.emit(f'set {variable} [odb::dbNet_create $block {{eco1_{instance}_{pin}}}]')
                self.emit(f'eco_connect [[$block findInst {{{instance}}}] findITerm {pin}] ${variable}')
                reference = f'${variable}'
            else:
                reference = f'[$block findNet {{{old}}}]'
        else:
            variable = f'eco_net({len(self.created_nets)})'
            self.created_nets[net] = variable
            self.emit(f'set {variable} [odb::dbNet_create $block {{{self.new_net_name(net)}}}]')
            reference = f'${variable}'
        self.net_map[net] = reference
        return reference

    def new_net_name(self, net):
        base = net.rsplit('.', 1)
        name = f'{base[0]}.eco1_{base[1]}' if len(base) == 2 else f'eco1_{net}'
        if name in self.nets:
            raise EcoError(f'net name {name} is taken')
        return name

    def new_instance_name(self, name):
        if name in self.added:
            return name
        base = name.rsplit('.', 1)
        fresh = f'{base[0]}.eco1_{base[1]}' if len(base) == 2 else f'eco1_{name}'
        if fresh in self.components:
            raise EcoError(f'instance name {fresh} is taken')
        return fresh

    def leaf_net(self, port, near):
        """The leaf of the port's buffer tree nearest to a point, or the port's own net."""
        net = self.pin_nets[port]
        best = None
        pending = [(net, False)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            loads = self.old_loads(current)
            buffers = [instance for instance, pin in loads if BUFFER.match(self.components[instance][0]) and pin == 'A']
            if (len(buffers) < len(loads) or not loads) and not inverted:
                driver = self.old_driver(current)
                where = self.centre(driver[0]) if driver else near
                distance = math.dist(where, near)
                if best is None or distance < best[0]:
                    best = (distance, current)
            for instance in buffers:
                output = self.net_of.get((instance, 'Y'))
                if output:
                    pending.append((output, inverted ^ bool(INVERTER.match(self.components[instance][0]))))
        if best is None:
            raise EcoError(f'no leaf of the {port} tree found')
        return best[1]

    def write_edits(self, boundary):
        self.emit('set block [ord::get_db_block]')
        self.emit('set db [ord::get_db]')
        self.emit('set dbu [$block getDbUnitsPerMicron]')
        scan_enable_nets = set(self.args.tree_port)
        counts = defaultdict(int)

        # New cells
        for name in self.added + self.cone:
            cell, pins = self.new[name]
            twin = SCAN_TWIN.match(cell)
            master = f'SDFHx{twin.group(1)}_ASAP7_75t_{twin.group(2)}' if twin else cell
            if name in self.sibling_of:
                # A new clock gate takes its sibling's cell, which the tree builder sized for the tree.
                master = self.components[self.sibling_of[name]][0]
            if FLOP.match(cell) and not twin:
                raise EcoError(f'{name}: flop {cell} has no scan twin')
            instance = self.new_instance_name(name)
            self.created[name] = instance
            x, y = self.location[name]
            self.emit(f'set inst [odb::dbInst_create $block [$db findMaster {master}] {{{instance}}}]')
            self.emit(f'$inst setLocation [expr {{round({x:.3f} * $dbu)}}] [expr {{round({y:.3f} * $dbu)}}]')
            self.emit('$inst setPlacementStatus PLACED')
            self.emit('lappend eco_cells $inst')
            for pin, net in pins.items():
                if pin in CLOCK_PINS and name in self.added:
                    join = self.clock_join[name]
                    if isinstance(join, tuple):
                        reference = self.net_ref(join[1])
                    else:
                        reference = f'[$block findNet {{{join}}}]'
                elif net in self.new_drivers and self.new_drivers[net][0] == 'PIN' and net in scan_enable_nets:
                    reference = f'[$block findNet {{{self.leaf_net(net, (x, y))}}}]'
                else:
                    reference = self.net_ref(net)
                self.emit(f'eco_connect [$inst findITerm {pin}] {reference}')
            if twin:
                self.emit(f'eco_connect [$inst findITerm SE] [$block findNet {{{self.leaf_net("scan_en", (x, y))}}}]')
                self.emit(f'lappend eco_scan_flops $inst')
            counts['flops' if FLOP.match(cell) else 'gates' if GATE.match(cell) else 'logic'] += 1

        # Changed registers take their new cones
        dropped = set()
        for name in self.changed:
            cell, pins = self.new[name]
            for pin, net in pins.items():
                if pin in CLOCK_PINS or self.is_output(cell, pin):
                    continue
                old = self.net_of.get((name, pin))
                reference = self.net_ref(net)
                if reference == f'[$block findNet {{{old}}}]':
                    continue
                self.emit(f'set iterm [[$block findInst {{{name}}}] findITerm {pin}]')
                self.emit('eco_disconnect $iterm')
                self.emit(f'eco_connect $iterm {reference}')
                if old:
                    dropped.add(old)

        # Old cone cells that now drive nothing
        self.removed = []
        loads = {net: set(self.old_loads(net)) for net in self.nets}
        for name in self.changed:
            cell, pins = self.new[name]
            for pin in pins:
                if pin in CLOCK_PINS or self.is_output(cell, pin):
                    continue
                old = self.net_of.get((name, pin))
                if old and old in loads:
                    loads[old].discard((name, pin))
        pending = sorted(dropped)
        while pending:
            net = pending.pop()
            if loads[net] or any(instance == 'PIN' for instance, _ in self.nets[net]):
                continue
            driver = self.old_driver(net)
            if driver is None or SEQUENTIAL.match(self.components[driver[0]][0]):
                continue
            instance = driver[0]
            if instance in self.removed:
                continue
            master = self.components[instance][0]
            outputs = [self.net_of.get((instance, pin)) for pin in self.output_pins(master)]
            if any(output and loads[output] for output in outputs):
                continue
            self.removed.append(instance)
            for pin in self.directions[master]:
                if self.is_output(master, pin):
                    continue
                input_net = self.net_of.get((instance, pin))
                if input_net and input_net in loads:
                    loads[input_net].discard((instance, pin))
                    pending.append(input_net)
        for instance in self.removed:
            self.emit(f'eco_remove [$block findInst {{{instance}}}]')
        self.counts = counts
        self.report.append(f'ECO1 new registers {len(self.added)}, changed registers {len(self.changed)}, '
                           f'cone cells {len(self.cone)}, removed cells {len(self.removed)}')
        self.report.append('ECO1 new cells: ' + ', '.join(f'{kind} {count}' for kind, count in sorted(counts.items())))

    # SCAN
    def element(self, instance):
        master = self.components[instance][0]
        if SCAN_FLOP.match(master):
            return 'SI', 'QN', 'flop'
        if LOCKUP.match(master):
            return 'D', 'Q', 'latch'
        return None

    def clock_root(self, net, seen=None):
        seen = seen or set()
        if net in seen:
            return None
        seen.add(net)
        for instance, pin in self.nets.get(net, []):
            if instance == 'PIN':
                return unescape(pin)
        driver = self.old_driver(net)
        if driver is None:
            return None
        master = self.components[driver[0]][0]
        upstream = self.net_of.get((driver[0], 'CLK' if GATE.match(master) else 'A'))
        return self.clock_root(upstream, seen) if upstream else None

    def trace_chains(self):
        """Each chain as a list of (element, head) from its scan_in, where head is the load terminal on the
        previous element's output net that starts the path to this element, with the path's end terminal."""
        chains = []
        for chain in range(self.args.chains):
            net = self.pin_nets[f'scan_in[{chain}]']
            members = []
            while True:
                found = []
                pending = [(net, None)]
                while pending:
                    current, head = pending.pop()
                    for instance, pin in self.nets[current]:
                        if instance == 'PIN':
                            if unescape(pin) == f'scan_out[{chain}]':
                                found.append((('PIN', unescape(pin)), head))
                            continue
                        if self.is_output(self.components[instance][0], pin):
                            continue
                        this_head = head or (instance, pin, current)
                        element = self.element(instance)
                        if element and pin == element[0]:
                            found.append(((instance, pin), this_head))
                        elif BUFFER.match(self.components[instance][0]) and pin == 'A':
                            pending.append((self.net_of[(instance, 'Y')], this_head))
                if len(found) != 1:
                    raise EcoError(f'chain {chain}: after {len(members)} elements {net} leads to {len(found)} stages')
                (instance, pin), head = found[0]
                members.append((instance, head))
                if instance == 'PIN':
                    break
                net = self.net_of[(instance, self.element(instance)[1])]
            chains.append(members)
        return chains

    def movable_terminal(self, head, sink):
        """The first terminal of the path from the head to the sink after which every buffer drives only the
        path, so that moving it takes no other load along."""
        instance, pin, _ = head
        path = [(instance, pin)]
        while instance != sink and BUFFER.match(self.components[instance][0]) and pin == 'A':
            output = self.net_of[(instance, 'Y')]
            loads = [terminal for terminal in self.nets[output]
                     if terminal[0] == 'PIN' or not self.is_output(self.components[terminal[0]][0], terminal[1])]
            onward = [terminal for terminal in loads if terminal[0] == 'PIN' or terminal[0] == sink
                      or BUFFER.match(self.components[terminal[0]][0])]
            path.append((instance, pin, len(loads)))
            following = [terminal for terminal in onward if self.reaches(terminal, sink)]
            if not following:
                break
            instance, pin = following[0]
            path.append((instance, pin))
        steps = [step for step in path if len(step) == 3]
        terminals = [step for step in path if len(step) == 2]
        choice = len(terminals) - 1
        for index in range(len(steps) - 1, -1, -1):
            if steps[index][2] != 1:
                break
            choice = index
        return terminals[choice]

    def reaches(self, terminal, sink):
        instance, pin = terminal
        while True:
            if instance == sink or instance == 'PIN':
                return True
            if not (BUFFER.match(self.components[instance][0]) and pin == 'A'):
                return False
            output = self.net_of.get((instance, 'Y'))
            if output is None:
                return False
            nexts = [t for t in self.nets[output] if t[0] == 'PIN' or not self.is_output(self.components[t[0]][0], t[1])]
            candidates = [t for t in nexts if t[0] == sink or t[0] == 'PIN' or BUFFER.match(self.components[t[0]][0])]
            if not candidates:
                return False
            if len(candidates) > 1:
                return any(self.reaches(t, sink) for t in candidates)
            instance, pin = candidates[0]

    def stitch_scan(self):
        chains = self.trace_chains()
        before = [sum(1 for instance, _ in members if instance != 'PIN' and self.element(instance)[2] == 'flop')
                  for members in chains]
        order = []
        head_of = {}
        for chain, members in enumerate(chains):
            for instance, head in members:
                head_of[instance if instance != 'PIN' else f'PIN scan_out[{chain}]'] = head
                if instance != 'PIN':
                    order.append(instance)
        first_of_chain = {chains[chain][0][0]: chain for chain in range(len(chains))}
        domain = {}
        for instance in order:
            domain[instance] = self.clock_root(self.net_of[(instance, 'CLK')])

        # New flops go after the nearest flop of their clock that does not end its clock's run.
        new_flops = [name for name in self.added if FLOP.match(self.new[name][0])]
        new_domain = {}
        for name in new_flops:
            net = self.clock_net_of_new(name)
            while True:
                driver = self.new_drivers[net]
                if driver[0] == 'PIN':
                    new_domain[name] = driver[1]
                    break
                cell = self.new[driver[0]][0]
                net = self.new[driver[0]][1]['CLK' if GATE.match(cell) else 'A']
        # The flops of one clock gate go in as one run, after the flop nearest to their middle and in the
        # order of a walk from that flop, so that only the link into the run joins two clock branches and
        # needs hold repair.
        inserted_after = defaultdict(list)
        groups = defaultdict(list)
        for name in new_flops:
            groups[self.clock_net_of_new(name)].append(name)
        for clock in sorted(groups):
            members = groups[clock]
            middle = (sum(self.location[name][0] for name in members) / len(members),
                      sum(self.location[name][1] for name in members) / len(members))
            group_domain = new_domain[members[0]]
            best = None
            for index, instance in enumerate(order):
                if domain[instance] != group_domain or self.element(instance)[2] != 'flop':
                    continue
                if index + 1 < len(order) and domain[order[index + 1]] != domain[instance]:
                    continue
                if index + 1 < len(order) and self.element(order[index + 1])[2] == 'latch':
                    continue
                distance = math.dist(self.centre(instance), middle)
                if best is None or distance < best[0]:
                    best = (distance, instance)
            if best is None:
                raise EcoError(f'no chain position for the flops on {clock} in {group_domain}')
            here = self.centre(best[1])
            left = sorted(members)
            while left:
                name = min(left, key=lambda item: math.dist(self.location[item], here))
                left.remove(name)
                inserted_after[best[1]].append(name)
                here = self.location[name]
        combined = []
        for instance in order:
            combined.append(instance)
            combined.extend(self.created[name] for name in inserted_after.get(instance, []))
        new_set = {self.created[name] for name in new_flops}
        for name in new_flops:
            domain[self.created[name]] = new_domain[name]

        def is_flop(instance):
            return instance in new_set or self.element(instance)[2] == 'flop'

        total = sum(1 for instance in combined if is_flop(instance))
        chains_count = self.args.chains
        lengths = [total // chains_count + (1 if chain < total % chains_count else 0) for chain in range(chains_count)]
        sequences = []
        start = 0
        for length in lengths:
            members = []
            flops = 0
            while flops < length:
                instance = combined[start]
                members.append(instance)
                start += 1
                flops += is_flop(instance)
            sequences.append(members)
        if start != len(combined):
            raise EcoError(f'{len(combined) - start} chain elements are left after the cut')
        for chain, members in enumerate(sequences):
            if self.element(members[0]) and self.element(members[0])[2] == 'latch' or \
               self.element(members[-1]) and self.element(members[-1])[2] == 'latch':
                raise EcoError(f'chain {chain} would start or end on a lockup latch')
            last = members[-1]
            if last not in new_set and re.search(r'stage1_q', last):
                members[-2], members[-1] = members[-1], members[-2]

        # Links. An old path keeps its buffers when one of its ends stays: a new source near the old
        # one takes its head, a new sink near the old one takes its tail. A path whose ends both change is
        # given to the nearest new link that has none, and the rest are joined directly.
        old_source = {}
        for chain, members in enumerate(chains):
            previous = f'PIN scan_in[{chain}]'
            for instance, _ in members:
                sink = instance if instance != 'PIN' else f'PIN scan_out[{chain}]'
                old_source[sink] = previous
                previous = sink
        links = []
        for chain, members in enumerate(sequences):
            previous = f'PIN scan_in[{chain}]'
            for sink in members + [f'PIN scan_out[{chain}]']:
                links.append((previous, sink))
                previous = sink
        new_source = {sink: source for source, sink in links}
        path_from = {source: sink for sink, source in old_source.items()}
        used = set()
        plan = {}
        for source, sink in links:
            if sink not in new_set and old_source.get(sink) == source:
                plan[sink] = ('keep', sink)
                used.add(sink)
        for source, sink in links:
            if sink.startswith('PIN ') and sink not in plan:
                plan[sink] = ('head', sink)
                used.add(sink)
        for source, sink in links:
            if sink in plan:
                continue
            path = path_from.get(source)
            if path and path not in used and not path.startswith('PIN ') and new_source.get(path) != source:
                plan[sink] = ('tail', path)
                used.add(path)
        for source, sink in links:
            if sink in plan or sink in new_set:
                continue
            if sink not in used and not old_source[sink].startswith('PIN '):
                plan[sink] = ('head', sink)
                used.add(sink)
        orphans = [sink for sink in old_source if sink not in used and not sink.startswith('PIN ')
                   and not old_source[sink].startswith('PIN ')]

        def where(name):
            if name.startswith('PIN '):
                return None
            if name in new_set:
                return self.location[next(key for key, value in self.created.items() if value == name)]
            return self.centre(name)

        for source, sink in links:
            if sink in plan:
                continue
            best = None
            for orphan in orphans:
                if self.movable_terminal(head_of[orphan], orphan)[0] == orphan:
                    continue
                ends = [where(source), where(old_source[orphan]), where(sink), where(orphan)]
                if None in ends:
                    continue
                distance = math.dist(ends[0], ends[1]) + math.dist(ends[2], ends[3])
                if distance < 50.0 and (best is None or distance < best[0]):
                    best = (distance, orphan)
            if best:
                plan[sink] = ('both', best[1])
                orphans.remove(best[1])
            else:
                plan[sink] = ('direct', None)

        def end_terminal(sink):
            return (sink, self.element(sink)[0]) if sink not in new_set else (sink, 'SI')

        # Each pin gets one net. A pin asked for twice with different nets is an error.
        assign = {}

        def put(terminal, key):
            if terminal in assign and assign[terminal] != key:
                raise EcoError(f'scan pin {terminal[0]}/{terminal[1]} is asked onto two nets')
            assign[terminal] = key

        moves = defaultdict(int)
        for source, sink in links:
            kind, path = plan[sink]
            if kind == 'keep':
                continue
            moves[kind] += 1
            wanted = self.source_key(source)
            if kind in ('head', 'both'):
                head = head_of[path]
                target = 'PIN' if path.startswith('PIN ') else path
                instance, pin = self.movable_terminal(head, target)
                if instance == 'PIN':
                    raise EcoError(f'the scan path into {path} starts at a port')
                put((instance, pin), wanted)
            if kind in ('tail', 'both'):
                put(end_terminal(sink), ('old', self.net_of[end_terminal(path)]))
            if kind == 'direct':
                if sink.startswith('PIN '):
                    raise EcoError(f'{sink} would need a new path')
                put(end_terminal(sink), wanted)
        for (instance, pin), key in assign.items():
            reference = f'[$block findNet {{{key[1]}}}]' if key[0] == 'old' else key[1]
            if instance in self.components:
                self.emit(f'set iterm [[$block findInst {{{instance}}}] findITerm {pin}]')
                self.emit('eco_disconnect $iterm')
                self.emit(f'eco_connect $iterm {reference}')
            else:
                self.emit(f'eco_connect [[$block findInst {{{instance}}}] findITerm {pin}] {reference}')
        dangling = [orphan for orphan in orphans if self.movable_terminal(head_of[orphan], orphan)[0] != orphan]
        if dangling:
            raise EcoError(f'{len(dangling)} buffered scan paths are left without a link, such as the one into {dangling[0]}')
        self.verify_chains(assign, new_set, sequences)
        moved = sum(moves.values())
        after = [sum(1 for instance in members if is_flop(instance)) for members in sequences]
        self.report.append(f'ECO1 scan chains before: {min(before)} to {max(before)} flops, {sum(before)} in all')
        self.report.append(f'ECO1 scan chains after: {min(after)} to {max(after)} flops, {sum(after)} in all, '
                           f'{moved} links changed (' + ', '.join(f'{kind} {count}' for kind, count in sorted(moves.items())) + ')')
        self.report.append('ECO1 chain lengths ' + ' '.join(str(length) for length in after))

    def source_key(self, source):
        """('old', net name) or ('var', Tcl variable) of the net that a chain element or scan_in port drives."""
        if source.startswith('PIN '):
            return ('old', self.pin_nets[source[4:]])
        if source in self.components:
            pin = self.element(source)[1]
            net = self.net_of.get((source, pin))
            if net is None:
                raise EcoError(f'{source} has no {pin} net')
            return ('old', net)
        name = next(key for key, value in self.created.items() if value == source)
        return ('var', self.net_ref(self.new[name][1]['QN']))

    def verify_chains(self, assign, new_set, sequences):
        """Traces the chains again on the connections as the edits leave them, and compares them with the plan."""
        saved = (self.nets, self.net_of, self.components)
        nets = {name: list(terminals) for name, terminals in self.nets.items()}
        net_of = dict(self.net_of)
        components = dict(self.components)
        for name in new_set:
            original = next(key for key, value in self.created.items() if value == name)
            master = 'SDFHx1_ASAP7_75t_R'
            components[name] = (master, (0, 0))
            key = self.source_key(name)
            nets.setdefault(key[1], []).append((name, 'QN'))
            net_of[(name, 'QN')] = key[1]
        for terminal, key in assign.items():
            old = net_of.get(terminal)
            if old is not None and terminal in nets.get(old, []):
                nets[old].remove(terminal)
            nets.setdefault(key[1], []).append(terminal)
            net_of[terminal] = key[1]
        self.nets, self.net_of, self.components = nets, net_of, components
        try:
            traced = self.trace_chains()
        finally:
            self.nets, self.net_of, self.components = saved
        for chain, (members, planned) in enumerate(zip(traced, sequences)):
            found = [instance for instance, _ in members if instance != 'PIN']
            if found != planned:
                raise EcoError(f'chain {chain} traced after the edits differs from the plan ({len(found)} against '
                               f'{len(planned)} elements)')

    def source_ref(self, source):
        if source.startswith('PIN '):
            return f'[$block findNet {{{self.pin_nets[source[4:]]}}}]'
        if source in self.components:
            pin = self.element(source)[1]
            net = self.net_of.get((source, pin))
            if net is None:
                raise EcoError(f'{source} has no {pin} net')
            return f'[$block findNet {{{net}}}]'
        name = next(key for key, value in self.created.items() if value == source)
        return self.net_ref(self.new[name][1]['QN'])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file', help='routed DEF of the frozen database')
    parser.add_argument('netlist', help='netlist synthesized from the changed RTL')
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--changed', action='append', default=[], help='registers whose fan-in changed (pattern)')
    parser.add_argument('--sibling', action='append', default=[], help='NEW=OLD: a new clock gate and the gate beside it')
    parser.add_argument('--tree-port', action='append', default=['scan_en'])
    parser.add_argument('--chains', type=int, default=16)
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--removed', help='list of removed cells to write')
    args = parser.parse_args()
    try:
        patch = Patch(args)
        patch.run()
    except (EcoError, DefError) as error:
        print(f'ECO1 FAIL {error}')
        return 1
    with open(args.tcl, 'w') as handle:
        handle.write('\n'.join(patch.lines) + '\n')
    if args.removed:
        with open(args.removed, 'w') as handle:
            handle.write('\n'.join(unescape(name) for name in patch.removed) + '\n')
    for line in patch.report:
        print(line)
    return 0


if __name__ == '__main__':
    sys.exit(main())
