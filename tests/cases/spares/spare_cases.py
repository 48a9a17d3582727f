#!/usr/bin/env python3
# Bad-input cases of scripts/spare_check.py, made from a real DEF in a scratch folder and checked:
#   python3 tests/cases/spares/spare_cases.py build/place/trc_top.def --out /tmp/spare_cases
# A DEF without spares first gets the flow's 53 logic groups, and one without channel groups (such as run R17's)
# the 10 channel groups, laid over its cells.
import argparse
import collections
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPTS = os.path.join(HERE, '..', '..', '..', 'scripts')
sys.path.insert(0, SCRIPTS)

from defread import kit_lefs
from eco_patch import read_lef_pins
from spare_check import Layout, kind_of
from spare_list import clock_tree

# Same rows and ties as the flow's groups
GROUP_ROWS = [
    [('flop0', 'SDFHx1'), ('flop1', 'SDFHx1'), ('gate0', 'ICGx1'), ('tie0', 'TIELOx1')],
    [('nand0', 'NAND2x1'), ('nand1', 'NAND2x1'), ('nor0', 'NOR2x1'), ('nor1', 'NOR2x1'), ('inv0', 'INVx1'),
     ('inv1', 'INVx1'), ('aoi0', 'AOI22x1'), ('oai0', 'OAI22x1'), ('xnor0', 'XNOR2x1'), ('buf0', 'BUFx2'),
     ('delay0', 'HB1xp67'), ('tie1', 'TIELOx1')],
]
SECOND_TIE = {'nand0', 'nand1', 'nor0', 'nor1', 'aoi0', 'oai0', 'xnor0'}
CHANNEL_ROW = [('delay0', 'HB1xp67'), ('delay1', 'HB1xp67'), ('tie0', 'TIELOx1')]
SITE = 54
ROW = 270


# DEF TEXT
class Text:
    def __init__(self, path):
        with open(path) as handle:
            self.lines = handle.readlines()

    def span(self, section):
        start = next(i for i, line in enumerate(self.lines) if line.startswith(section + ' '))
        end = next(i for i in range(start, len(self.lines)) if self.lines[i].startswith('END ' + section))
        return start, end

    def statements(self, section):
        """(first line, last line) of every statement of a section."""
        start, end = self.span(section)
        found = []
        first = None
        for index in range(start + 1, end):
            if first is None and self.lines[index].lstrip().startswith('-'):
                first = index
            if first is not None and self.lines[index].rstrip().endswith(';'):
                found.append((first, index))
                first = None
        return found

    def find(self, section, name):
        for first, last in self.statements(section):
            if self.lines[first].split()[1] == name:
                return first, last
        raise KeyError(f'{name} not in {section}')

    def recount(self, section):
        start, _ = self.span(section)
        self.lines[start] = f'{section} {len(self.statements(section))} ;\n'

    def add(self, section, lines):
        _, end = self.span(section)
        self.lines[end:end] = lines
        self.recount(section)

    def drop(self, section, name):
        first, last = self.find(section, name)
        del self.lines[first:last + 1]
        self.recount(section)

    def write(self, path):
        with open(path, 'w') as handle:
            handle.writelines(self.lines)


# GROUPS FOR A LAYOUT THAT LACKS THEM
def spare_groups(text):
    """Roles of every spare group of the DEF, as group -> {role}."""
    groups = collections.defaultdict(set)
    for line in text.lines[slice(*text.span('COMPONENTS'))]:
        match = re.match(r'\s*- spare_(\d+)_([a-z]+\d+) ', line)
        if match:
            groups[int(match.group(1))].add(match.group(2))
    return groups


def add_groups(text, logic, channel):
    """Lay the flow's logic groups, the channel groups or both over the layout, numbered after any groups it holds.

    They may overlap placed cells, which the check does not look at."""
    directions, sizes = read_lef_pins(kit_lefs())
    rows = []
    for line in text.lines:
        words = line.split()
        if words[:1] == ['ROW']:
            rows.append((int(words[3]), int(words[4]), words[5], int(words[3]) + int(words[7]) * int(words[11])))
    srams = []
    for line in text.lines[slice(*text.span('COMPONENTS'))]:
        match = re.search(r' fakeram\S* .*\( (\d+) (\d+) \) (\S+)', line)
        if match:
            srams.append((int(match.group(1)), match.group(3)))
    srams.sort()
    sram_width, sram_top = (round(value * 1000) for value in sizes['fakeram_256x64'])
    gaps = [(right - left - sram_width, left + sram_width, right) for (left, _), (right, _) in zip(srams, srams[1:])]
    _, gap_west, gap_east = max(gaps)
    width, height = (int(v) for v in re.findall(r'\d+', next(l for l in text.lines if l.startswith('DIEAREA')))[2:4])

    # Centres and rows of each group, as the flow sets them
    placements = []
    if logic:
        bottom = sram_top + 540
        for row in range(3):
            for column in range(15):
                placements.append(((width * (column + 0.5) / 15, bottom + (height - bottom) * (row + 0.5) / 3), GROUP_ROWS))
        for row in range(2):
            for column in range(4):
                placements.append(((gap_west + (gap_east - gap_west) * (column + 0.5) / 4, sram_top * (row + 0.5) / 2),
                                   GROUP_ROWS))
    if channel:
        for (left, facing), (right, other) in zip(srams, srams[1:]):
            if (facing, other) == ('FN', 'N'):
                placements.append((((left + sram_width + right) / 2, sram_top / 2), [CHANNEL_ROW]))

    def span(cells):
        return sum(SITE * round(sizes[f'{cell}_ASAP7_75t_R'][0] * 1000 / SITE) + SITE for _, cell in cells)

    first = max(spare_groups(text), default=-1) + 1
    components = []
    nets = []
    for group, ((x, y), cell_rows) in enumerate(placements, first):
        half = max(span(cells) for cells in cell_rows) // 2
        base = min((r for r in rows if r[0] <= x - half - SITE and r[3] >= x + half + SITE),
                   key=lambda r: abs(r[1] + ROW / 2 - y))
        start = base[0] + SITE * round((x - half - base[0]) / SITE)
        ties = [[f'( spare_{group}_tie{index} L )'] for index in range(len(cell_rows))]
        for number, cells in enumerate(cell_rows):
            row = next(r for r in rows if r[1] == base[1] + number * ROW and r[0] <= start < r[3])
            left = start
            for role, cell in cells:
                master = f'{cell}_ASAP7_75t_R'
                components.append(f'    - spare_{group}_{role} {master} + SOURCE USER + FIXED ( {left} {row[1]} ) {row[2]} ;\n')
                left += SITE * round(sizes[master][0] * 1000 / SITE) + SITE
                if not role.startswith('tie'):
                    pins = [pin for pin, way in directions[master].items() if way == 'INPUT']
                    ties[role in SECOND_TIE] += [f'( spare_{group}_{role} {pin} )' for pin in sorted(pins)]
        for index, terminals in enumerate(ties):
            nets.append(f'    - spare_{group}_low{index} {" ".join(terminals)} + USE SIGNAL ;\n')
    text.add('COMPONENTS', components)
    text.add('NETS', nets)
    return len(placements)


# CASES
# Each edit gets the groups to change (a logic and a channel group) and the source layout.
def output_on_design_net(text, target):
    for first, _ in text.statements('NETS'):
        words = text.lines[first].split()
        if not words[1].startswith('spare_') and '(' in words:
            text.lines[first] = text.lines[first].replace(
                f'- {words[1]} ', f'- {words[1]} ( spare_{target.logic}_nand0 Y ) ', 1)
            return


def spare_moved(text, target):
    first, _ = text.find('COMPONENTS', f'spare_{target.logic}_inv1')
    text.lines[first] = re.sub(r'\( (\d+) (\d+) \)', lambda m: f'( {int(m.group(1)) + 20000} {m.group(2)} )',
                               text.lines[first], count=1)


def disconnect(text, net, terminal):
    first, last = text.find('NETS', net)
    for index in range(first, last + 1):
        if terminal in text.lines[index]:
            text.lines[index] = text.lines[index].replace(f'{terminal} ', '', 1).replace(terminal, '', 1)
            return
    raise KeyError(f'{terminal} not on net {net}')


def connect(text, net, terminal):
    first, _ = text.find('NETS', net)
    text.lines[first] = text.lines[first].replace(f'- {net} ', f'- {net} {terminal} ', 1)


def remove_tie(text, group, index):
    text.drop('COMPONENTS', f'spare_{group}_tie{index}')
    disconnect(text, f'spare_{group}_low{index}', f'( spare_{group}_tie{index} L )')


def tie_removed(text, target):
    remove_tie(text, target.logic, 1)


def channel_tie_removed(text, target):
    remove_tie(text, target.channel, 0)


def spare_placed(text, target):
    first, _ = text.find('COMPONENTS', f'spare_{target.logic}_flop1')
    text.lines[first] = text.lines[first].replace('+ FIXED', '+ PLACED')


def flop_taken(text, target):
    """Take flop0 of the logic group as a change would: its CLK onto the nearest free core_clk leaf, and its QN
    driving the D pin of a scan flop on that leaf, which leaves its own net."""
    flop = f'spare_{target.logic}_flop0'
    first, _ = text.find('COMPONENTS', flop)
    x, y = (int(value) for value in re.search(r'\( (\d+) (\d+) \)', text.lines[first]).groups())
    register, leaf, _, _ = min(target.leaves, key=lambda item: abs(item[2] - x) + abs(item[3] - y))
    disconnect(text, f'spare_{target.logic}_low0', f'( {flop} CLK )')
    connect(text, leaf, f'( {flop} CLK )')
    disconnect(text, target.layout.net_of[(register, 'D')], f'( {register} D )')
    text.add('NETS', [f'    - eco_taken_q ( {flop} QN ) ( {register} D ) + USE SIGNAL ;\n'])


def truncated(text, target):
    text.lines = text.lines[:len(text.lines) // 2]


def no_nets(text, target):
    start, end = text.span('NETS')
    del text.lines[start:end + 1]


def no_spares(text, target):
    for section in ('COMPONENTS', 'NETS'):
        for first, last in reversed(text.statements(section)):
            if text.lines[first].split()[1].startswith('spare_'):
                del text.lines[first:last + 1]
        text.recount(section)


# Edits of each case, a FAIL line it must give, whether it is compared with the good DEF as the placed layout,
# and the roles of the logic group that a taken-spares list names. A case with such a list must pass with it.
CASES = [
    ('output_on_design_net', [output_on_design_net], 'every spare output open', True, []),
    ('spare_moved', [spare_moved], 'every spare at the location', True, []),
    ('tie_removed', [tie_removed], 'every logic group holds the same', True, []),
    ('spare_placed', [spare_placed], 'spares FIXED', True, []),
    ('four_edits', [output_on_design_net, spare_moved, tie_removed, spare_placed], 'spares FIXED', True, []),
    ('truncated', [truncated], 'cannot be read', False, []),
    ('no_nets', [no_nets], 'no NETS section', False, []),
    ('no_spares', [no_spares], 'no spare cell', False, []),
    ('channel_tie_removed', [channel_tie_removed], 'every channel group holds the same', True, []),
    ('flop_taken', [flop_taken], 'every spare input on a tie net', True, ['flop0']),
]


class Target:
    def __init__(self, text, layout):
        groups = spare_groups(text)
        logic = sorted(group for group, roles in groups.items() if kind_of(roles) == 'logic')
        channel = sorted(group for group, roles in groups.items() if kind_of(roles) == 'channel')
        self.logic = logic[len(logic) // 2]
        self.channel = channel[len(channel) // 2]
        self.layout = layout
        # Scan flops on the free core_clk leaves, at the origin of the die until they are placed
        self.leaves = []
        for net in clock_tree(layout, through_gates=False):
            for instance, pin in layout.nets[net]:
                cell = layout.cells.get(instance)
                if cell and pin == 'CLK' and cell['master'].startswith('SDFH') and not instance.startswith('spare_'):
                    self.leaves.append((instance, net, *(cell['place'] or (0, 0))))


def cases(text, target, out, placed):
    """Write the good DEF and each bad case, and return the good DEF and, for every case, its name, DEF,
    expected FAIL text, placed DEF and taken-spares list."""
    good = os.path.join(out, 'good.def')
    text.write(good)
    original = list(text.lines)
    found = []
    for name, edits, expected, compared, roles in CASES:
        for edit in edits:
            edit(text, target)
        path = os.path.join(out, f'{name}.def')
        text.write(path)
        text.lines = list(original)
        taken = None
        if roles:
            taken = os.path.join(out, f'{name}.taken')
            with open(taken, 'w') as handle:
                handle.write('# spares taken by the change\n')
                handle.writelines(f'spare_{target.logic}_{role}\n' for role in roles)
        found.append((name, path, expected, (placed or good) if compared else None, taken))
    return good, found


def run(path, placed, taken, limit):
    command = [sys.executable, os.path.join(SCRIPTS, 'spare_check.py'), path] + (['--placed', placed] if placed else []) \
        + (['--taken', taken] if taken else []) + (['--max-distance', str(limit)] if limit is not None else [])
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, [line for line in result.stdout.splitlines() if ' FAIL ' in f' {line}']


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file', help='placed or floorplan DEF, with or without spares')
    parser.add_argument('--out', required=True, help='scratch folder for the cases')
    parser.add_argument('--placed', help='placed DEF of the same run when def_file is routed, so that resized clock '
                        'gates are matched against the placed ones')
    parser.add_argument('--max-distance', type=float, help="coverage limit in um passed to the check, else the check's own")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    text = Text(args.def_file)
    kinds = {kind_of(roles) for roles in spare_groups(text).values()}
    if kinds != {'logic', 'channel'}:
        added = add_groups(text, 'logic' not in kinds, 'channel' not in kinds)
        print(f'CASES {added} {" and ".join(kind for kind in ("logic", "channel") if kind not in kinds)} groups added '
              f'to a copy of {args.def_file}')
    target = Target(text, Layout(args.def_file))
    good, found = cases(text, target, args.out, args.placed)

    failures = 0
    status, lines = run(good, args.placed, None, args.max_distance)
    print(f'CASES {"PASS" if status == 0 else "FAIL"} good: exit {status}')
    for line in lines:
        print(f'    {line}')
    failures += status != 0
    for name, path, expected, placed, taken in found:
        status, lines = run(path, placed, None, args.max_distance)
        ok = status == 1 and any(expected in line for line in lines)
        text = f'exit {status}'
        if taken:
            listed, listed_lines = run(path, placed, taken, args.max_distance)
            ok = ok and listed == 0
            text = f'exit {listed} with --taken {os.path.basename(taken)}, {text} without'
            for line in listed_lines:
                print(f'    with the list: {line}')
        failures += not ok
        print(f'CASES {"PASS" if ok else "FAIL"} {name}: {text}')
        for line in lines:
            print(f'    {line}')
    print(f'CASES {"FAIL" if failures else "PASS"} {len(found) + 1 - failures} of {len(found) + 1} cases as expected')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
