#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

from defread import Design, kit_lefs, sections

RESERVED_LAYERS = {'M6': 'Y', 'M7': 'X'}  # layer and the axis its tracks are counted on
COUNTED_SECTIONS = ('COMPONENTS', 'PINS', 'NETS', 'SPECIALNETS', 'VIAS')
TRUNK_LAYERS = {'M5', 'M6', 'M7'}
LOW_LAYERS = {'M1', 'M2', 'M3', 'M4'}
REGISTER_CLOCK_PINS = re.compile(r'^(SDF|DFF|DHL|DLL|ASYNC_DFF)')
NUMBER = re.compile(r'^-?\d+$')


class Unreadable(Exception):
    pass


# RULE AND KIT DATA
def track_pattern(path):
    text = open(path).read()
    values = []
    for name in ('period', 'phase'):
        match = re.search(rf'^set cluster_track_{name}\s+(\d+)', text, re.M)
        if not match:
            raise Unreadable(f'no cluster_track_{name} in {path}')
        values.append(int(match.group(1)))
    return values


def kit_tracks(path, die, units):
    """Preferred-direction tracks of the reserved layers as the kit lays them over the die."""
    tracks = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) < 2 or words[0] != 'make_tracks' or words[1] not in RESERVED_LAYERS:
                continue
            options = dict(zip(words[2::2], words[3::2]))
            axis = RESERVED_LAYERS[words[1]].lower()
            offset = round(float(options[f'-{axis}_offset']) * units)
            pitch = round(float(options[f'-{axis}_pitch']) * units)
            low, high = (die[0], die[2]) if axis == 'x' else (die[1], die[3])
            tracks[(words[1], axis.upper())] = (low + offset, (high - low - offset) // pitch + 1, pitch)
    if len(tracks) != len(RESERVED_LAYERS):
        raise Unreadable(f'no make_tracks line for M6 or M7 in {path}')
    return tracks


def lef_data(paths):
    """Signal pin counts and classes of cells, layer widths and via shapes, in microns."""
    pins = collections.Counter()
    classes = {}
    widths = {}
    vias = {}
    macro = layer = via = pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.replace(';', ' ;').split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                elif words[0] == 'CLASS' and macro and macro not in classes:
                    classes[macro] = words[1]
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                    pins[macro] += 1
                elif words[0] == 'USE' and pin and words[1] in ('POWER', 'GROUND'):
                    pins[macro] -= 1
                elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                    macro = None
                elif words[0] == 'LAYER' and not macro and not via and len(words) == 2:
                    layer = words[1]
                elif words[0] == 'WIDTH' and layer and layer not in widths and not macro:
                    widths[layer] = float(words[1])
                elif words[0] == 'VIA' and not macro:
                    via = words[1]
                    vias[via] = []
                    layer = None
                elif words[0] == 'LAYER' and via:
                    layer = words[1]
                elif words[0] == 'RECT' and via and layer:
                    vias[via].append((layer, tuple(float(value) for value in words[1:5])))
                elif words[0] == 'END' and len(words) > 1 and words[1] == via:
                    via = layer = None
    return pins, classes, widths, vias


def def_vias(path, units):
    """Via shapes of the DEF's own VIAS section, by rectangles or by via rule."""
    vias = {}
    for section, statement in sections(path):
        if section != 'VIAS' or not statement.startswith('-'):
            continue
        words = statement.replace('(', ' ').replace(')', ' ').split()
        name = words[1]
        shapes = []
        if 'VIARULE' in words:
            value = lambda key, count: [int(words[words.index(key) + 1 + i]) for i in range(count)]
            cut_x, cut_y = value('CUTSIZE', 2)
            space_x, space_y = value('CUTSPACING', 2)
            bottom_x, bottom_y, top_x, top_y = value('ENCLOSURE', 4)
            rows, columns = value('ROWCOL', 2) if 'ROWCOL' in words else (1, 1)
            bottom, _, top = words[words.index('LAYERS') + 1:words.index('LAYERS') + 4]
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            for layer, ex, ey in ((bottom, bottom_x, bottom_y), (top, top_x, top_y)):
                shapes.append((layer, (-width / 2 - ex, -height / 2 - ey, width / 2 + ex, height / 2 + ey)))
        else:
            for index, word in enumerate(words):
                if word == 'RECT':
                    layer = words[index + 1]
                    shapes.append((layer, tuple(int(value) for value in words[index + 2:index + 6])))
        vias[name] = [(layer, tuple(value / units for value in box)) for layer, box in shapes]
    return vias


# INPUT
def def_problems(path):
    """What makes a DEF unfit to judge: a missing end, or a section that holds other than it declares."""
    declared = {}
    counted = collections.Counter()
    section = None
    ended = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None and words[0] in COUNTED_SECTIONS and len(words) == 3 and words[2] == ';':
                section = words[0]
                declared[section] = int(words[1])
            elif section and words[:2] == ['END', section]:
                section = None
            elif section and words[0] == '-':
                counted[section] += 1
            elif section is None and words[:2] == ['END', 'DESIGN']:
                ended = True
    problems = [] if ended else ['no END DESIGN']
    for name in ('COMPONENTS', 'NETS'):
        if name not in declared:
            problems.append(f'no {name} section')
    for name, count in declared.items():
        if counted[name] != count:
            problems.append(f'{name} declares {count} statements and holds {counted[name]}')
    return problems


# ROUTED SHAPES
def route_shapes(text, widths, vias, units):
    """Yield (layer, box and centreline length in DEF units, kind) for each wire, patch and via metal."""
    for part in re.split(r'\bNEW\b', text):
        tokens = part.replace('(', ' ( ').replace(')', ' ) ').split()
        if not tokens:
            continue
        layer = tokens[0]
        if layer not in widths:
            raise Unreadable(f'route on unknown layer {layer}')
        width = round(widths[layer] * units)
        point = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token in ('TAPER', 'VIRTUAL'):
                index += 1
            elif token in ('TAPERRULE', 'STYLE', 'MASK', 'SHAPE'):
                index += 2
            elif token == 'RECT':
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6] if value not in '()')
                x, y = point
                yield layer, (x + dx1, y + dy1, x + dx2, y + dy2), 'patch', 0
                index += 7
            elif token == '(':
                end = tokens.index(')', index)
                values = tokens[index + 1:end]
                x = point[0] if values[0] == '*' else int(values[0])
                y = point[1] if values[1] == '*' else int(values[1])
                if point is not None:
                    half = width // 2
                    box = (min(point[0], x) - half, min(point[1], y) - half, max(point[0], x) + half, max(point[1], y) + half)
                    yield layer, box, 'wire', abs(x - point[0]) + abs(y - point[1])
                point = (x, y)
                index = end + 1
            elif token in vias and point is not None:
                x, y = point
                for via_layer, (x1, y1, x2, y2) in vias[token]:
                    yield via_layer, (x + round(x1 * units), y + round(y1 * units), x + round(x2 * units), y + round(y2 * units)), 'via', 0
                other = [via_layer for via_layer, _ in vias[token] if via_layer.startswith('M') and via_layer != layer]
                layer = other[0] if other else layer
                width = round(widths.get(layer, 0.0) * units)
                index += 1
            elif NUMBER.match(token):
                width = int(token) if index == 1 else width
                index += 1
            elif token == '+':
                index += 1
            else:
                raise Unreadable(f'unread route token "{token}" on {layer}: {part.strip()[:120]}')


def nets_with_routes(path):
    for section, statement in sections(path):
        if section not in ('NETS', 'SPECIALNETS') or not statement.startswith('-'):
            continue
        name = statement.split()[1]
        head = statement.split('+')[0]
        connections = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)
        routes = re.findall(r'\+\s*(?:ROUTED|FIXED|COVER)\s+(.*?)(?=\+\s*(?:USE|SOURCE|WEIGHT|NONDEFAULTRULE|PROPERTY|ROUTED|FIXED|COVER)\b|;\s*$)', statement)
        yield section, name, connections, ' NEW '.join(routes), '+ USE CLOCK' in statement


# REPORT
def report(args):
    problems = def_problems(args.def_file)
    if problems:
        raise Unreadable(f'{args.def_file}: {"; ".join(problems)}')
    period, phase = track_pattern(args.rules)
    platform = os.path.join(os.environ['FLOW_HOME'], 'platforms', 'asap7')
    lefs = [os.path.join(platform, 'lef', 'asap7_tech_1x_201209.lef')] + kit_lefs() + args.lef
    signal_pins, classes, widths, vias = lef_data(lefs)
    design = Design(args.def_file)
    if design.die is None:
        raise Unreadable(f'no DIEAREA in {args.def_file}')
    units = design.units
    vias.update(def_vias(args.def_file, units))
    failures = 0

    # Reserved tracks, in the layer's preferred direction, as the kit lays them from the die
    # origin. A DEF that brings tracks of its own must have the same ones.
    tracks = kit_tracks(os.path.join(platform, 'openRoad', 'make_tracks.tcl'), design.die, units)
    differ = [f'{layer} {axis}: DEF {design.tracks[(layer, axis)]}, kit {grid}'
              for (layer, axis), grid in tracks.items()
              if (layer, axis) in design.tracks and design.tracks[(layer, axis)] != grid]
    own = sum(key in design.tracks for key in tracks)
    ok = not differ
    print(f"{'PASS' if ok else 'FAIL'} track grid: the kit's M6 and M7 tracks, "
          f"{own} of {len(tracks)} also in the DEF, {len(differ)} different")
    for line in differ:
        print(f'  {line}')
    failures += not ok

    bands = {}
    for (layer, axis), (start, count, step) in tracks.items():
        half = round(widths[layer] * units) // 2
        bands[layer] = (axis, [(start + index * step - half, start + index * step + half)
                               for index in range(count) if index % period == phase])

    def in_band(layer, box):
        if layer not in bands:
            return False
        axis, ranges = bands[layer]
        low, high = (box[1], box[3]) if axis == 'Y' else (box[0], box[2])
        # Bands are sorted; a shape is in one where the two overlap by more than a point.
        return any(low < band_high and high > band_low for band_low, band_high in ranges
                   if band_low < high + 1 and band_high > low - 1)

    outlines = {}

    def outline(component):
        if component not in outlines:
            outlines[component] = design.outline(component) if component in design.components else None
        return outlines[component]

    # A via stack lands its M2 to M4 pads up to a few tracks outside the cell or block pin that
    # it serves, and steps between two cuts by stubs of up to two tracks.
    reach = round(0.4 * units)
    stub = round(0.1 * units)

    def grow(box, distance):
        return box and (box[0] - distance, box[1] - distance, box[2] + distance, box[3] + distance)

    trunk_nets = 0
    trunk_low_um = 0.0
    trunk_offenders = []
    reserved_hits = collections.Counter()
    reserved_examples = []
    for section, name, connections, route, clock in nets_with_routes(args.def_file):
        shapes = list(route_shapes(route, widths, vias, units)) if route else []
        for layer, box, kind, length in shapes:
            if in_band(layer, box):
                reserved_hits[(section, layer)] += 1
                if len(reserved_examples) < 10:
                    reserved_examples.append(f'{name} {layer} {kind} {[round(v / units, 3) for v in box]}')
        if section != 'NETS' or not clock:
            continue
        sinks = [component for component, pin in connections if component != 'PIN' and (
            (pin == 'CLK' and REGISTER_CLOCK_PINS.match(design.components[component]['master'])) or
            design.components[component]['master'] == 'fakeram_256x64')]
        if sinks:
            continue
        trunk_nets += 1
        # Wire below M5 is allowed only inside the outline of a cell that the net reaches: the
        # via stack down to the pin.
        footprints = [grow(outline(component), reach) for component, pin in connections if component != 'PIN']
        footprints += [grow(design.pins[pin]['location'] * 2, reach) for component, pin in connections
                       if component == 'PIN' and design.pins.get(pin, {}).get('location')]
        for layer, box, kind, length in shapes:
            if layer not in LOW_LAYERS or kind != 'wire' or length <= stub:
                continue
            inside = any(f and box[0] >= f[0] and box[1] >= f[1] and box[2] <= f[2] and box[3] <= f[3] for f in footprints)
            if not inside:
                length /= units
                trunk_low_um += length
                if len(trunk_offenders) < 10:
                    trunk_offenders.append(f'{name} {layer} {length:.3f} um')

    # Pins of the block on the reserved layers.
    for name, pin in design.pins.items():
        for layer in pin['layers']:
            if layer in bands:
                reserved_hits[('PINS', layer)] += 1

    ok = trunk_low_um == 0.0
    print(f"{'PASS' if ok else 'FAIL'} clock trunks: {trunk_nets} nets, {trunk_low_um:.3f} um of wire below M5 outside via stacks to pins")
    for line in trunk_offenders:
        print(f'  {line}')
    failures += not ok

    # Padding: the nearest cell on either side in the row, fill aside, is at least one site away.
    site = round(0.054 * units)
    rows = collections.defaultdict(list)
    for name, component in design.components.items():
        if component['place'] is None or classes.get(component['master']) != 'CORE':
            continue
        if component['master'].startswith('FILLER'):
            continue
        box = design.outline(name)
        rows[box[1]].append((box[0], box[2], name, component['master']))
    padded = 0
    unpadded = []
    for cells in rows.values():
        cells.sort()
        for index, (x1, x2, name, master) in enumerate(cells):
            if signal_pins[master] < 5:
                continue
            padded += 1
            left = cells[index - 1][1] if index > 0 else None
            right = cells[index + 1][0] if index + 1 < len(cells) else None
            if (left is not None and x1 - left < site) or (right is not None and right - x2 < site):
                unpadded.append(f'{name} ({master})')
    ok = not unpadded
    print(f"{'PASS' if ok else 'FAIL'} padding: {padded} cells with five or more signal pins, {len(unpadded)} without a free site on each side")
    for line in unpadded[:10]:
        print(f'  {line}')
    failures += not ok

    hits = sum(reserved_hits.values())
    ok = hits == 0
    tracks = ', '.join(f'{len(bands[layer][1])} on {layer}' for layer in ('M6', 'M7'))
    print(f"{'PASS' if ok else 'FAIL'} reserved tracks ({tracks}): {hits} block shapes in them")
    for (section, layer), count in sorted(reserved_hits.items()):
        print(f'  {section} {layer}: {count}')
    for line in reserved_examples:
        print(f'  {line}')
    failures += not ok

    print(f'{4 - failures} passed, {failures} failed')
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('--lef', action='append', default=[], help='extra LEF (the kit is read anyway)')
    parser.add_argument('--rules', default=os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'flow', 'rules.tcl'))
    args = parser.parse_args()
    try:
        return report(args)
    except (OSError, UnicodeDecodeError, KeyError, ValueError, IndexError, TypeError, Unreadable) as error:
        print(f'FAIL cannot judge {args.def_file}: {type(error).__name__} {error}')
        return 1


if __name__ == '__main__':
    sys.exit(main())
