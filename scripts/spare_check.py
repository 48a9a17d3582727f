#!/usr/bin/env python3
import argparse
import collections
import math
import os
import re
import sys

from def_parse import DefError, options, point, statements, unescape
from defread import kit_lefs
from eco_patch import read_lef_pins
from scan_chains import COMPONENT_OPTIONS, NET_OPTIONS, taken_spares

SPARE = re.compile(r'^spare_(\d+)_([a-z]+)(\d+)$')
TIE_NET = re.compile(r'^spare_(\d+)_low(\d+)$')
PHYSICAL = re.compile(r'^(FILLER|TAPCELL|DECAP)')
SRAM = re.compile(r'^fakeram')
FLOP = re.compile(r'^(ASYNC_DFF|DFF|SDF)')
SCAN_FLOP = re.compile(r'^SDF[HL]x')
CLOCK_GATE = re.compile(r'^ICGx')
TIE = re.compile(r'^TIE(LO|HI)x')
ROW_HEIGHT = 0.27

# Master each role may take
ROLES = {
    'flop': SCAN_FLOP,
    'gate': CLOCK_GATE,
    'nand': re.compile(r'^NAND2x'),
    'nor': re.compile(r'^NOR2x'),
    'inv': re.compile(r'^INVx'),
    'aoi': re.compile(r'^AOI22x'),
    'oai': re.compile(r'^OAI22x'),
    'xnor': re.compile(r'^X(N)?OR2x'),
    'buf': re.compile(r'^BUFx'),
    'delay': re.compile(r'^HB\d'),
    'tie': TIE,
}

# Cells of a channel group, which holds only delay and tie cells
CHANNEL_MIX = ('delay0', 'delay1', 'tie0')
KINDS = ('logic', 'channel')

# Least mix of a logic group besides its flops and clock gate
FLOOR = [('NAND2', 'nand', 2), ('NOR2', 'nor', 2), ('inverter', 'inv', 2), ('AOI22', 'aoi', 1),
         ('OAI22', 'oai', 1), ('XOR2 or XNOR2', 'xnor', 1), ('buffer', 'buf', 1)]


# LAYOUT
class Layout:
    def __init__(self, path):
        self.path = path
        self.units = 1000
        self.die = None
        self.rows = []
        self.cells = {}
        self.nets = {}
        self.net_of = {}
        found = set()
        for section, line, words in statements(path, {'COMPONENTS', 'NETS'}):
            found.add(section)
            if section is None:
                self.header(words, line)
            elif section == 'COMPONENTS':
                self.component(words, line)
            elif section == 'NETS':
                self.net(words, line)
        for section in ('COMPONENTS', 'NETS'):
            if section not in found:
                raise DefError(f'{path}: no {section} section')
        if self.die is None:
            raise DefError(f'{path}: no DIEAREA')

    def header(self, words, line):
        if words[0] == 'UNITS':
            self.units = int(words[3])
        elif words[0] == 'DIEAREA':
            low, index = point(words, 1, line)
            high, _ = point(words, index, line)
            self.die = low + high
        elif words[0] == 'ROW':
            x, y = int(words[3]), int(words[4])
            count, step = int(words[7]), int(words[11])
            self.rows.append((x, y, x + count * step))

    def component(self, words, line):
        if len(words) < 3 or words[0] != '-':
            raise DefError(f'{self.path}:{line}: unparsed component {" ".join(words[:4])}')
        status = place = orient = None
        for key, arguments in options(words[3:], line, COMPONENT_OPTIONS):
            if key in ('PLACED', 'FIXED', 'COVER'):
                status = key
                place, index = point(arguments, 0, line)
                orient = arguments[index] if index < len(arguments) else None
            elif key == 'UNPLACED':
                status = key
        self.cells[words[1]] = dict(master=words[2], status=status, place=place, orient=orient)

    def net(self, words, line):
        if len(words) < 2 or words[0] != '-':
            raise DefError(f'{self.path}:{line}: unparsed net {" ".join(words[:4])}')
        name = words[1]
        index = 2
        terminals = []
        while index < len(words) and words[index] == '(':
            close = words.index(')', index)
            inside = words[index + 1:close]
            if len(inside) < 2:
                raise DefError(f'{self.path}:{line}: bad connection on net {name}')
            terminals.append((inside[0], inside[1]))
            index = close + 1
        options(words[index:], line, NET_OPTIONS)
        self.nets[name] = terminals
        for terminal in terminals:
            self.net_of[terminal] = name

    def um(self, value):
        return value / self.units

    def box(self, name, sizes):
        cell = self.cells[name]
        width, height = sizes.get(cell['master'], (0.0, 0.0))
        if cell['orient'] in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        x, y = cell['place']
        return (x, y, x + round(width * self.units), y + round(height * self.units))


def spares_of(layout):
    """Spare cells as name -> (group, role, index), and the names that start like one but do not parse."""
    spares = {}
    odd = []
    for name in layout.cells:
        if not name.startswith('spare_'):
            continue
        match = SPARE.match(name)
        if match:
            spares[name] = (int(match.group(1)), match.group(2), int(match.group(3)))
        else:
            odd.append(name)
    return spares, sorted(odd)


def standard(master):
    return not PHYSICAL.match(master) and not SRAM.match(master)


def most_used(layout, spares, pattern):
    counts = collections.Counter(cell['master'] for name, cell in layout.cells.items()
                                 if name not in spares and pattern.match(cell['master']))
    if not counts:
        return None, 0, 0
    master, count = counts.most_common(1)[0]
    return master, count, sum(counts.values())


def listed(items, limit=4, joiner=', '):
    items = list(items)
    text = joiner.join(items[:limit])
    return text + (f' and {len(items) - limit} more' if len(items) > limit else '')


class Report:
    def __init__(self):
        self.checks = 0
        self.failures = 0

    def check(self, ok, text):
        self.checks += 1
        self.failures += not ok
        print(f'SPARES {"PASS" if ok else "FAIL"} {text}')

    def note(self, text):
        print(f'SPARES note {text}')


def spans(numbers):
    """Group numbers as runs, such as '0 to 52' or '3, 5 and 7 to 9'."""
    runs = []
    for number in sorted(numbers):
        if runs and number == runs[-1][1] + 1:
            runs[-1][1] = number
        else:
            runs.append([number, number])
    texts = [f'{low}' if low == high else f'{low} to {high}' for low, high in runs]
    return ' and '.join([', '.join(texts[:-1]), texts[-1]]) if len(texts) > 1 else ''.join(texts)


def kind_of(members):
    """'channel' for a group of delay and tie cells only, else 'logic'."""
    return 'channel' if all(re.sub(r'\d+$', '', role) in ('delay', 'tie') for role in members) else 'logic'


def group_boxes(layout, groups, sizes):
    """Box around the placed cells of every group, in DEF units."""
    boxes = {}
    for group, members in groups.items():
        cells = [layout.box(f'spare_{group}_{role}', sizes) for role in members
                 if layout.cells[f'spare_{group}_{role}']['place'] is not None]
        if cells:
            boxes[group] = (min(b[0] for b in cells), min(b[1] for b in cells),
                            max(b[2] for b in cells), max(b[3] for b in cells))
    return boxes


def sram_row(layout, sizes):
    """Top of the SRAM row, its middle gap (x1, x2) and its pin channels [(x1, x2)] in DEF units, or None.

    A pin channel lies between an SRAM mirrored to face east (FN) and the next SRAM, which faces west (N)."""
    srams = sorted((layout.box(name, sizes), cell['orient']) for name, cell in layout.cells.items()
                   if SRAM.match(cell['master']) and cell['place'])
    if not srams:
        return None
    pairs = list(zip(srams, srams[1:]))
    gaps = [(right[0] - left[2], left[2], right[0]) for (left, _), (right, _) in pairs]
    middle = max(gaps)[1:] if gaps else (0, 0)
    channels = [(left[2], right[0]) for (left, facing), (right, other) in pairs if (facing, other) == ('FN', 'N')]
    return dict(top=max(box[3] for box, _ in srams), gap=middle, channels=channels)


def differences(members, usual):
    lost = sorted(set(usual) - set(members))
    extra = sorted(set(members) - set(usual))
    changed = sorted(role for role in set(usual) & set(members) if usual[role] not in (None, members[role]))
    parts = ([f'no {listed(lost)}'] if lost else []) + ([f'extra {listed(extra)}'] if extra else []) + \
            ([f'{listed(changed)} of another cell'] if changed else [])
    return ' and '.join(parts)


# GROUP MIX
def check_mix(layout, spares, odd, reference, report):
    groups = collections.defaultdict(dict)
    for name, (group, role, index) in spares.items():
        groups[group][f'{role}{index}'] = layout.cells[name]['master']
    kinds = {group: kind_of(members) for group, members in groups.items()}
    numbers = sorted(groups)
    count = numbers[-1] + 1
    missing = sorted(set(range(count)) - set(numbers))
    of_kind = {kind: [group for group in numbers if kinds[group] == kind] for kind in KINDS}
    report.check(not odd, 'every spare named spare_<group>_<role><index>' + (f' ({listed(odd)} not)' if odd else ''))
    report.check(not missing, f'groups numbered 0 to {count - 1} ('
                 + ', '.join(f'{kind} {spans(of_kind[kind])}' for kind in KINDS if of_kind[kind]) + ')'
                 + (f' (no group {listed(map(str, missing))})' if missing else ''))

    # Same cells in every group of a kind
    logic = of_kind['logic']
    if not logic:
        report.check(False, 'no logic group, only delay and tie cells')
    else:
        mixes = collections.Counter(tuple(sorted(groups[group].items())) for group in logic)
        usual = dict(mixes.most_common(1)[0][0])
        odd_groups = [f'group {group} {differences(groups[group], usual)}' for group in logic if groups[group] != usual]
        report.check(not odd_groups, f'every logic group holds the same {len(usual)} cells'
                     + (f' ({listed(odd_groups, 3, "; ")})' if odd_groups else ''))

    channel = of_kind['channel']
    if channel:
        mixes = collections.Counter(tuple(sorted(groups[group].items())) for group in channel
                                    if sorted(groups[group]) == list(CHANNEL_MIX))
        usual = dict(mixes.most_common(1)[0][0]) if mixes else dict.fromkeys(CHANNEL_MIX)
        roles = collections.defaultdict(list)
        for role, master in sorted(usual.items()):
            roles[master].append(role)
        cells = ', '.join(' and '.join(names) + (f' {master}' if master else '') for master, names in roles.items())
        odd_groups = [f'group {group} {differences(groups[group], usual)}' for group in channel if groups[group] != usual]
        report.check(not odd_groups, f'every channel group holds the same two delay cells and a tie cell ({cells})'
                     + (f' ({listed(odd_groups, 3, "; ")})' if odd_groups else ''))

    wrong = sorted(f'{name} {layout.cells[name]["master"]}' for name, (group, role, index) in spares.items()
                   if role not in ROLES or not ROLES[role].match(layout.cells[name]['master']))
    report.check(not wrong, 'every spare of a cell that fits its role' + (f' ({listed(wrong)})' if wrong else ''))

    # Floor of every logic group
    flop, flops, all_flops = reference['flop']
    gate, gates, all_gates = reference['gate']
    counted = ', counted in the placed layout' if reference['placed'] else ''
    short = []
    for group in logic:
        masters = list(groups[group].values())
        lacking = []
        if flop is None or not SCAN_FLOP.match(flop) or masters.count(flop) < 2:
            lacking.append(f'2 {flop or "scan flops"}')
        if gate is None or masters.count(gate) < 1:
            lacking.append(f'1 {gate or "clock gate"}')
        for label, role, least in FLOOR:
            if sum(1 for master in masters if ROLES[role].match(master)) < least:
                lacking.append(f'{least} {label}')
        if lacking:
            short.append((group, lacking))
    text = (f'every logic group holds at least 2 {flop} ({flops} of the {all_flops} flops of the design) and 1 {gate} '
            f'({gates} of {all_gates} clock gates{counted}), '
            f'2 each of NAND2, NOR2 and inverter, 1 each of AOI22, OAI22 and XOR2 or XNOR2, and a buffer')
    if short:
        group, lacking = short[0]
        text += f'; {len(short)} groups short, group {group} lacks {listed(lacking)}'
        if not reference['placed'] and any(f'1 {gate}' in item for item in lacking):
            text += ' (give --placed for a routed layout, whose clock gates are resized with the clock tree)'
    if flop and not SCAN_FLOP.match(flop):
        text += f'; the most used flop {flop} is no scan flop'
    if logic:
        report.check(not short, text)
    return groups, kinds


# PLACEMENT
def check_placement(layout, spares, groups, kinds, sizes, placed, args, report):
    loose = sorted(f'{name} {layout.cells[name]["status"] or "UNPLACED"}' for name in spares
                   if layout.cells[name]['status'] != 'FIXED')
    report.check(not loose, f'all {len(spares)} spares FIXED' + (f' ({listed(loose)})' if loose else ''))

    row = round(ROW_HEIGHT * layout.units)
    boxes = group_boxes(layout, groups, sizes)
    wide = [f'group {group} not placed' for group in sorted(groups)
            if any(layout.cells[f'spare_{group}_{role}']['place'] is None for role in groups[group])]
    largest = (0, 0)
    for group, box in sorted(boxes.items()):
        width, height = box[2] - box[0], box[3] - box[1]
        largest = max(largest, (width, height))
        if width > round(args.group_width * layout.units) or height > 2 * row:
            wide.append(f'group {group} {layout.um(width):.2f} x {layout.um(height):.2f} um')
    report.check(not wide, f'every group in one or two adjacent rows and at most {args.group_width:g} um wide, '
                 f'the widest {layout.um(largest[0]):.2f} x {layout.um(largest[1]):.2f} um'
                 + (f' ({listed(wide, 3)})' if wide else ''))

    check_channels(layout, kinds, boxes, sram_row(layout, sizes), report)

    if placed is None:
        return
    placed_spares, _ = spares_of(placed)
    lost = sorted(set(placed_spares) - set(spares))
    added = sorted(set(spares) - set(placed_spares))
    report.check(not lost and not added, f'the same {len(placed_spares)} spares as in {placed.path}'
                 + (f' ({len(lost)} lost: {listed(lost, 3)})' if lost else '')
                 + (f' ({len(added)} added: {listed(added, 3)})' if added else ''))
    def where(cell):
        if cell['place'] is None:
            return f'{cell["master"]} not placed'
        x, y = cell['place']
        return f'{cell["master"]} at ({layout.um(x):.3f}, {layout.um(y):.3f}) {cell["orient"]}'

    moved = []
    for name in sorted(set(spares) & set(placed_spares)):
        here, there = layout.cells[name], placed.cells[name]
        if (here['master'], here['place'], here['orient']) != (there['master'], there['place'], there['orient']):
            moved.append(f'{name} {where(here)}, was {where(there)}')
    report.check(not moved, 'every spare at the location, orientation and cell it has in the placed layout'
                 + (f' ({len(moved)} differ: {listed(moved, 2)})' if moved else ''))


def check_channels(layout, kinds, boxes, row, report):
    channel = sorted(group for group, kind in kinds.items() if kind == 'channel')
    if row is None:
        if channel:
            report.check(False, f'{len(channel)} channel groups, but no SRAM and so no SRAM pin channel')
        return
    west, east = row['gap']
    held = collections.defaultdict(list)
    astray = []
    for group in channel:
        box = boxes.get(group)
        if box is None:
            continue
        inside = [index for index, (x1, x2) in enumerate(row['channels']) if x1 <= box[0] and box[2] <= x2]
        if box[3] > row['top'] or (west < box[2] and box[0] < east) or not inside:
            astray.append(f'group {group} at ({layout.um(box[0]):.1f}, {layout.um(box[1]):.1f}) um in no channel')
        else:
            held[inside[0]].append(group)
    problems = astray
    # Every channel holds as many groups as the first.
    each = len(held[0]) if row['channels'] else 0
    for index, (x1, x2) in enumerate(row['channels']):
        if not held[index] or len(held[index]) != each:
            problems.append(f'channel {layout.um(x1):.1f} to {layout.um(x2):.1f} um holds '
                            + (f'groups {spans(held[index])}' if held[index] else 'none'))
    report.check(not problems, f'{len(channel)} channel groups below the SRAM tops (y {layout.um(row["top"]):.1f} um) '
                 f'outside the middle gap, {each} in each of the {len(row["channels"])} SRAM pin channels found'
                 + (f' ({listed(problems, 3, "; ")})' if problems else ''))


# CONNECTIONS
def check_connections(layout, spares, directions, taken, report):
    def pins(name, direction):
        return sorted(pin for pin, way in directions.get(layout.cells[name]['master'], {}).items() if way == direction)

    unknown = sorted({layout.cells[name]['master'] for name in spares if layout.cells[name]['master'] not in directions})
    if unknown:
        report.check(False, f'spare cells {listed(unknown)} are in no kit LEF')

    # A taken spare is wired into the design by the change, so only its cell and place are checked.
    exempt = f', except {len(taken)} taken spare{"s" if len(taken) > 1 else ""}' if taken else ''

    tie_outputs = {}
    for name, (group, role, _) in spares.items():
        if role == 'tie':
            for pin in pins(name, 'OUTPUT'):
                tie_outputs[(name, pin)] = group

    untied = []
    for name, (group, role, _) in sorted(spares.items()):
        if role == 'tie' or name in taken:
            continue
        for pin in pins(name, 'INPUT'):
            net = layout.net_of.get((name, pin))
            if net is None:
                untied.append(f'{name} {pin} open')
                continue
            drivers = [tie_outputs[t] for t in layout.nets[net] if t in tie_outputs]
            named = TIE_NET.match(net)
            if drivers != [group] or not named or int(named.group(1)) != group:
                untied.append(f'{name} {pin} on {unescape(net)}')
    report.check(not untied, 'every spare input on a tie net spare_<group>_low<index> of its own group' + exempt
                 + (f' ({len(untied)} not: {listed(untied, 3)})' if untied else ''))

    crowded = []
    for (tie, pin), group in sorted(tie_outputs.items()):
        net = layout.net_of.get((tie, pin))
        if net is None:
            continue
        for instance, other in layout.nets[net]:
            if (instance, other) == (tie, pin):
                continue
            if instance not in spares or spares[instance][0] != group or other not in pins(instance, 'INPUT'):
                crowded.append(f'{unescape(net)} reaches {unescape(instance)} {other}')
    report.check(not crowded, "tie nets reach nothing but their own group's spare inputs"
                 + (f' ({len(crowded)} others: {listed(crowded, 3)})' if crowded else ''))

    loaded = []
    for name, (_, role, _) in sorted(spares.items()):
        if role == 'tie' or name in taken:
            continue
        for pin in pins(name, 'OUTPUT'):
            net = layout.net_of.get((name, pin))
            if net is not None and len(layout.nets[net]) > 1:
                loaded.append(f'{name} {pin} on {unescape(net)}')
    report.check(not loaded, 'every spare output open' + exempt
                 + (f' ({len(loaded)} loaded: {listed(loaded, 3)})' if loaded else ''))

    chained = []
    flops = 0
    for name, (group, role, _) in sorted(spares.items()):
        if not SCAN_FLOP.match(layout.cells[name]['master']) or name in taken:
            continue
        flops += 1
        scan_in = layout.net_of.get((name, 'SI'))
        if scan_in is None or [tie_outputs[t] for t in layout.nets[scan_in] if t in tie_outputs] != [group]:
            chained.append(f'{name} SI on {unescape(scan_in) if scan_in else "no net"}')
        scan_out = layout.net_of.get((name, 'QN'))
        if scan_out is not None and len(layout.nets[scan_out]) > 1:
            chained.append(f'{name} QN on {unescape(scan_out)}')
    report.check(not chained, f'none of the {flops} spare flops on a scan chain (SI tied low, QN open)'
                 + exempt + (f' ({listed(chained, 3)})' if chained else ''))

    mixed = set()
    for name in spares:
        if name in taken:
            continue
        for pin in directions.get(layout.cells[name]['master'], {}):
            net = layout.net_of.get((name, pin))
            if net is None:
                continue
            for instance, other in layout.nets[net]:
                if instance not in spares:
                    mixed.add(f'{unescape(net)} joins {unescape(name)} {pin} to '
                              + (f'port {unescape(other)}' if instance == 'PIN' else f'{unescape(instance)} {other}'))
    report.check(not mixed, 'no spare drives or loads a cell or port of the design' + exempt
                 + (f' ({len(mixed)} connections: {listed(sorted(mixed), 3)})' if mixed else ''))


# COVERAGE
def check_coverage(layout, spares, groups, kinds, sizes, args, report):
    centres = {group: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
               for group, box in group_boxes(layout, groups, sizes).items()}

    # Points to cover: the cells when placed, the rows before placement
    points = []
    for name, cell in layout.cells.items():
        if name in spares or not standard(cell['master']) or cell['place'] is None:
            continue
        box = layout.box(name, sizes)
        points.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, unescape(name)))
    subject = 'cell'
    if not points:
        subject = 'row point'
        step = round(1.08 * layout.units)
        half = round(ROW_HEIGHT * layout.units) / 2
        for x1, y, x2 in layout.rows:
            for x in range(x1 + step // 2, x2, step):
                points.append((x, y + half, None))
    if not centres or not points:
        report.check(False, f'coverage: {"no placed spare group" if not centres else "no placed cell and no row"}')
        return

    row = sram_row(layout, sizes)

    def in_channel(x, y):
        return row is not None and y < row['top'] and not row['gap'][0] <= x <= row['gap'][1]

    def nearest(x, y):
        return min((math.hypot(x - cx, y - cy), group) for group, (cx, cy) in centres.items())

    limit = args.max_distance * layout.units
    worst = {False: None, True: None}
    counts = collections.Counter()
    over = collections.Counter()
    for x, y, name in points:
        inside = in_channel(x, y)
        counts[inside] += 1
        distance, group = nearest(x, y)
        over[inside] += distance > limit
        if worst[inside] is None or distance > worst[inside][0]:
            worst[inside] = (distance, group, x, y, name)

    def described(found):
        distance, group, x, y, name = found
        label = f'{name} at' if name else 'at'
        return (f'{label} ({layout.um(x):.1f}, {layout.um(y):.1f}) um, '
                f'{layout.um(distance):.1f} um from {kinds[group]} group {group}')

    def judged(found, count, beyond, text, extra=''):
        ok = found[0] <= limit
        report.check(ok, f'{text}: farthest {described(found)}, {"within" if ok else "over"} the '
                     f'{args.max_distance:g} um limit' + ('' if ok else f' ({beyond} of {count} over)') + extra)

    found = [found for found in worst.values() if found is not None]
    overall = max(found, key=lambda found: found[0])
    extra = ''
    if overall is worst[True] and worst[False] is not None:
        extra = f'; outside the channels {described(worst[False])}'
    judged(overall, sum(counts.values()), sum(over.values()), f'coverage of all {sum(counts.values())} {subject}s', extra)
    if worst[True] is not None:
        west, east = row['gap']
        judged(worst[True], counts[True], over[True], f'coverage of the {counts[True]} {subject}s in the SRAM pin '
               f'channels (below y {layout.um(row["top"]):.1f} um, outside the gap from x {layout.um(west):.1f} '
               f'to {layout.um(east):.1f} um)')
    elif row is not None:
        report.note('no cell in the SRAM pin channels')


def summary(layout, spares, groups, kinds, sizes):
    cells = sum(1 for cell in layout.cells.values() if standard(cell['master']))
    area = sum(math.prod(sizes.get(layout.cells[name]['master'], (0.0, 0.0))) for name in spares)
    counts = collections.Counter(kinds.values())
    print(f'SPARES {len(groups)} groups ({counts["logic"]} logic, {counts["channel"]} channel), {len(spares)} spare cells, '
          f'{100.0 * len(spares) / max(cells, 1):.2f}% of {cells} standard cells (fillers and taps not counted), '
          f'spare area {area:.1f} um2')


def main():
    parser = argparse.ArgumentParser(description='spare cell groups of a placed or routed DEF')
    parser.add_argument('def_file')
    parser.add_argument('--placed', help='placed DEF whose spare locations the layout must keep')
    parser.add_argument('--taken', help='list of spares taken by a metal-only change, one instance a line')
    parser.add_argument('--max-distance', type=float, default=20.0, help='largest distance in um from a cell to a group centre')
    parser.add_argument('--group-width', type=float, default=12.0, help='widest group in um')
    args = parser.parse_args()

    if not os.environ.get('FLOW_HOME'):
        print('SPARES FAIL FLOW_HOME must name the flow folder that holds the kit LEFs')
        return 1
    directions, sizes = read_lef_pins(kit_lefs())
    try:
        layout = Layout(args.def_file)
    except (DefError, OSError, ValueError, IndexError) as error:
        print(f'SPARES FAIL {args.def_file} cannot be read: {error}')
        return 1
    placed = None
    if args.placed:
        try:
            placed = Layout(args.placed)
        except (DefError, OSError, ValueError, IndexError) as error:
            print(f'SPARES FAIL {args.placed} cannot be read: {error}')
            return 1
    taken = set()
    if args.taken:
        try:
            taken = taken_spares(args.taken)
        except OSError as error:
            print(f'SPARES FAIL {args.taken} cannot be read: {error}')
            return 1

    spares, odd = spares_of(layout)
    if not spares:
        print(f'SPARES FAIL no spare cell (spare_<group>_<role><index>) in {args.def_file}')
        return 1

    # Clock tree synthesis resizes the design's clock gates, so the masters to match are counted
    # in the placed layout when one is given.
    basis = placed or layout
    basis_spares, _ = spares_of(basis)
    reference = {'flop': most_used(basis, basis_spares, FLOP), 'gate': most_used(basis, basis_spares, CLOCK_GATE),
                 'placed': placed is not None}

    report = Report()
    if args.taken:
        strangers = sorted(taken - set(spares))
        known = sorted(taken & set(spares))
        report.note(f'{len(known)} spare{"" if len(known) == 1 else "s"} listed as taken in {args.taken}'
                    + (f' ({listed(known)})' if known else ''))
        report.check(not strangers, f'every name listed as taken is a spare of the layout'
                     + (f' ({len(strangers)} not: {listed(strangers, 3)})' if strangers else ''))
    groups, kinds = check_mix(layout, spares, odd, reference, report)
    check_placement(layout, spares, groups, kinds, sizes, placed, args, report)
    check_connections(layout, spares, directions, taken & set(spares), report)
    check_coverage(layout, spares, groups, kinds, sizes, args, report)
    summary(layout, spares, groups, kinds, sizes)
    if report.failures:
        print(f'SPARES FAIL {report.failures} of {report.checks} checks failed')
        return 1
    print(f'SPARES PASS all {report.checks} checks')
    return 0


if __name__ == '__main__':
    sys.exit(main())
