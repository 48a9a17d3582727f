#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

from defread import sections

RESERVED_LAYERS = {'M6': 'Y', 'M7': 'X'}  # layer and the axis its tracks are counted on
ORIENTATIONS = {'N': (1, 1), 'FN': (-1, 1), 'FS': (1, -1), 'S': (-1, -1)}  # x and y sense
STATEMENT_TOKENS = ('MASK', 'STYLE', 'TAPERRULE')


class Unreadable(Exception):
    pass


# RULE AND KIT
def track_pattern(path):
    text = open(path).read()
    values = []
    for name in ('period', 'phase'):
        match = re.search(rf'^set cluster_track_{name}\s+(\d+)', text, re.M)
        if not match:
            raise Unreadable(f'no cluster_track_{name} in {path}')
        values.append(int(match.group(1)))
    return values


def layer_rules(path):
    """Width, spacing and the width rows of the spacing table of each reserved layer, in microns."""
    rules = {layer: {'table': []} for layer in RESERVED_LAYERS}
    layer = None
    in_table = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(';', ' ; ').split()
            if not words:
                continue
            if words[0] == 'LAYER' and len(words) >= 2 and words[1] != ';':
                layer = words[1] if words[1] in rules else None
                in_table = False
            elif layer and words[0] in ('WIDTH', 'SPACING') and not in_table and words[0] not in rules[layer]:
                rules[layer][words[0]] = float(words[1])
            elif layer and words[0] == 'SPACINGTABLE':
                in_table = True
            elif layer and in_table and words[0] == 'WIDTH':
                values = [float(word) for word in words[1:] if word != ';']
                rules[layer]['table'].append((values[0], max(values[1:])))
            if in_table and ';' in words:
                in_table = words[0] in ('SPACINGTABLE', 'PARALLELRUNLENGTH') and words[-1] != ';'
    for layer, values in rules.items():
        if 'WIDTH' not in values or 'SPACING' not in values:
            raise Unreadable(f'no width and spacing for {layer} in {path}')
    return rules


def spacing_to(rules, width):
    """Spacing that a wire needs to a shape of this width."""
    spacing = rules['SPACING']
    for row_width, row_spacing in rules['table']:
        if width >= row_width - 1e-9:
            spacing = max(spacing, row_spacing)
    return spacing


# ABSTRACT
def read_abstract(path):
    """Size and the M6 and M7 obstructions of the abstract, with each layer's design rule width."""
    size = None
    shapes = []
    in_obs = False
    layer = rule_width = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(';', ' ;').split()
            if not words:
                continue
            if words[0] == 'SIZE':
                size = (float(words[1]), float(words[3]))
            elif words[0] == 'OBS':
                in_obs = True
            elif words[0] == 'END':
                in_obs = False
                layer = None
            elif in_obs and words[0] == 'LAYER':
                layer = words[1]
                rule_width = float(words[words.index('DESIGNRULEWIDTH') + 1]) if 'DESIGNRULEWIDTH' in words else None
            elif in_obs and layer in RESERVED_LAYERS:
                if words[0] != 'RECT' or len(words) != 6:
                    raise Unreadable(f'{path}:{number}: unread {layer} statement: {line.strip()}')
                box = tuple(float(value) for value in words[1:5])
                width = rule_width if rule_width is not None else min(box[2] - box[0], box[3] - box[1])
                shapes.append((layer, box, width))
    if size is None:
        raise Unreadable(f'no SIZE in {path}')
    if not any(layer == 'M6' for layer, _, _ in shapes) or not any(layer == 'M7' for layer, _, _ in shapes):
        raise Unreadable(f'no M6 or no M7 obstruction in {path}')
    return size, shapes


# ROUTED FLOOR PLAN
def read_def(path):
    design = dict(units=None, die=None, tracks={}, components={}, pins={}, nets={}, counts={}, ended=False)
    declared = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] in ('COMPONENTS', 'PINS', 'NETS') and words[2] == ';':
                declared[words[0]] = int(words[1])
            if words[:2] == ['END', 'DESIGN']:
                design['ended'] = True
    if not design['ended']:
        raise Unreadable(f'{path} has no END DESIGN, so it is cut short')
    number = re.compile(r'-?\d+')
    for section, statement in sections(path):
        words = statement.split()
        if section is None:
            if words[0] == 'UNITS':
                design['units'] = int(words[3])
            elif words[0] == 'DIEAREA':
                design['die'] = tuple(int(value) for value in number.findall(statement))
            elif words[0] == 'TRACKS':
                design['tracks'].setdefault((words[-2], words[1]), []).append(tuple(int(words[i]) for i in (2, 4, 6)))
        elif section == 'COMPONENTS' and words[0] == '-':
            placed = re.search(r'\+ (?:FIXED|PLACED|FIRM) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', statement)
            if not placed:
                raise Unreadable(f'unplaced component: {statement}')
            design['components'][words[1]] = (words[2], int(placed.group(1)), int(placed.group(2)), placed.group(3))
        elif section == 'PINS' and words[0] == '-':
            shape = re.search(r'\+ LAYER (\S+) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)', statement)
            placed = re.search(r'\+ (?:FIXED|PLACED) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\b', statement)
            if not shape or not placed:
                raise Unreadable(f'unread pin: {statement}')
            x, y = int(placed.group(1)), int(placed.group(2))
            x1, y1, x2, y2 = (int(shape.group(index)) for index in range(2, 6))
            design['pins'][words[1]] = (shape.group(1), (x + x1, y + y1, x + x2, y + y2))
        elif section == 'NETS' and words[0] == '-':
            head, _, rest = statement.partition('+')
            pins = re.findall(r'\(\s*PIN\s+(\S+)\s*\)', head)
            routed = re.search(r'\+\s*ROUTED\s+(.*?)(?=\+\s*[A-Z]+\b|;\s*$)', statement)
            design['nets'][words[1]] = (pins, routed.group(1) if routed else '')
        if section in ('COMPONENTS', 'PINS', 'NETS') and words[0] == '-':
            design['counts'][section] = design['counts'].get(section, 0) + 1
    if design['units'] is None or design['die'] is None or len(design['die']) != 4:
        raise Unreadable(f'no UNITS or DIEAREA in {path}')
    for section in ('COMPONENTS', 'PINS', 'NETS'):
        if declared.get(section) is None or declared[section] != design['counts'].get(section, 0):
            raise Unreadable(f'{path}: {section} declares {declared.get(section)} and holds '
                             f'{design["counts"].get(section, 0)}')
    return design


def route_shapes(text, widths, units):
    """(layer, box, kind) for every wire, patch and via of a route, in DEF units."""
    shapes = []
    for part in re.split(r'\bNEW\b', text):
        tokens = part.replace('(', ' ( ').replace(')', ' ) ').split()
        if not tokens:
            continue
        layer = tokens[0]
        if layer not in widths:
            raise Unreadable(f'route on unknown layer {layer}')
        half = round(widths[layer] * units) // 2
        point = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == '(':
                end = tokens.index(')', index)
                values = tokens[index + 1:end]
                x = point[0] if values[0] == '*' else int(values[0])
                y = point[1] if values[1] == '*' else int(values[1])
                if point is not None:
                    shapes.append((layer, (min(point[0], x) - half, min(point[1], y) - half,
                                           max(point[0], x) + half, max(point[1], y) + half), 'wire'))
                point = (x, y)
                index = end + 1
            elif token == 'RECT':
                x1, y1, x2, y2 = (int(value) for value in tokens[index + 2:index + 6])
                shapes.append((layer, (point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2), 'patch'))
                index += 7
            elif token in STATEMENT_TOKENS:
                index += 2
            elif token in ('VIRTUAL', 'TAPER'):
                index += 1
            elif re.match(r'^[A-Za-z_]\w*$', token) and point is not None:
                shapes.append((layer, point * 2, f'via {token}'))
                index += 1
            else:
                raise Unreadable(f'unread route token "{token}" in: {part.strip()}')
    return shapes


def covered(intervals, low, high):
    for start, end in sorted(intervals):
        if start > low:
            return False
        low = max(low, end)
        if low >= high:
            return True
    return low >= high


# ROUTER RESULT
def router_violations(log_path, report_path, prefix='ABUT'):
    count = None
    with open(log_path) as handle:
        for line in handle:
            match = re.match(rf'^{prefix} detailed route violations: (\d+)\s*$', line)
            if match:
                count = int(match.group(1))
    if count is None:
        raise Unreadable(f'no count of router violations in {log_path}')
    kinds = collections.Counter()
    if count:
        kind = sources = None
        with open(report_path) as handle:
            for line in handle:
                if line.startswith('violation type:'):
                    kind = line.split(':', 1)[1].strip()
                elif line.strip().startswith('srcs:'):
                    sources = line.split(':', 1)[1].split()
                elif line.strip().startswith('bbox') and kind:
                    reserved = any(re.match(r'^net:m[67]_\d+$', source) for source in sources or [])
                    kinds[(kind, line.split()[-1], 'reserved-track nets' if reserved else ' '.join(sources or []))] += 1
                    kind = sources = None
    return count, kinds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file', help='routed floor plan of the two copies')
    parser.add_argument('abstract')
    parser.add_argument('--log', required=True, help='log of the routing session')
    parser.add_argument('--drc', required=True, help="the router's violation report")
    parser.add_argument('--rules', default=os.path.join(os.path.dirname(__file__), '..', 'flow', 'rules.tcl'))
    args = parser.parse_args()

    tech_lef = os.path.join(os.environ['FLOW_HOME'], 'platforms', 'asap7', 'lef', 'asap7_tech_1x_201209.lef')
    try:
        period, phase = track_pattern(args.rules)
        rules = layer_rules(tech_lef)
        size, obstructions = read_abstract(args.abstract)
        design = read_def(args.def_file)
        violations, kinds = router_violations(args.log, args.drc)
    except (OSError, UnicodeDecodeError, ValueError, IndexError, Unreadable) as error:
        print(f'FAIL cannot run the check: {error}')
        return 1

    units = design['units']
    widths = {layer: values['WIDTH'] for layer, values in rules.items()}
    copies = {name: (x, y, orient) for name, (master, x, y, orient) in design['components'].items()}
    width, height = round(size[0] * units), round(size[1] * units)
    failures = 0
    checks = 0

    # Copies' placement, and the span that the reserved tracks must cross.
    for name, (x, y, orient) in sorted(copies.items()):
        print(f'copy {name} at ({x / units}, {y / units}) um, {orient}')
    unsupported = sorted(orient for _, _, orient in copies.values() if orient not in ORIENTATIONS)
    if len(copies) != 2 or unsupported:
        print(f'FAIL cannot run the check: {len(copies)} copies, orientations {unsupported} not handled')
        return 1
    span = (min(x for x, _, _ in copies.values()), min(y for _, y, _ in copies.values()),
            max(x for x, _, _ in copies.values()) + width, max(y for _, y, _ in copies.values()) + height)

    # Reserved tracks of the cluster's pattern over the copies.
    expected = {}
    for layer, axis in RESERVED_LAYERS.items():
        grids = design['tracks'].get((layer, axis), [])
        if len(grids) != 1:
            print(f'FAIL cannot run the check: {len(grids)} TRACKS {axis} statements for {layer}')
            return 1
        start, count, step = grids[0]
        half = round(widths[layer] * units) // 2
        low, high = (span[1], span[3]) if axis == 'Y' else (span[0], span[2])
        expected[layer] = {start + index * step for index in range(count) if index % period == phase
                           and start + index * step - half >= low and start + index * step + half <= high}

    # Openings in the abstract: a track is closed where an obstruction of any copy lies nearer
    # than the spacing that a wire needs to a shape of the obstruction's width.
    placed = collections.defaultdict(list)
    for name, (x, y, orient) in copies.items():
        sense_x, sense_y = ORIENTATIONS[orient]
        for layer, (x1, y1, x2, y2), shape_width in obstructions:
            xs = [x + round(value * units) if sense_x > 0 else x + width - round(value * units) for value in (x1, x2)]
            ys = [y + round(value * units) if sense_y > 0 else y + height - round(value * units) for value in (y1, y2)]
            reach = round((widths[layer] / 2 + spacing_to(rules[layer], shape_width)) * units)
            placed[layer].append((name, (min(xs), min(ys), max(xs), max(ys)), reach))
    for layer, axis in RESERVED_LAYERS.items():
        index = 1 if axis == 'Y' else 0
        closed = collections.Counter()
        examples = []
        for centre in sorted(expected[layer]):
            for name, box, reach in placed[layer]:
                if box[index] < centre + reach and box[index + 2] > centre - reach:
                    closed[name] += 1
                    if len(examples) < 5:
                        examples.append(f'{layer} track {centre / units} um: {name} obstruction '
                                        f'{[value / units for value in box]} within {reach / units} um')
                    break
        ok = not closed
        by_copy = ', '.join(f'{name} {closed[name]}' for name in sorted(copies))
        print(f"{'PASS' if ok else 'FAIL'} {layer} openings: {len(expected[layer])} reserved tracks over the copies, "
              f"{sum(closed.values())} closed by an obstruction ({by_copy})")
        for line in examples:
            print(f'  {line}')
        checks += 1
        failures += not ok

    # Nets: exactly one on every reserved track, and each laid straight along it.
    nets = {layer: {} for layer in RESERVED_LAYERS}
    strays = []
    joined = 0
    for name, (pins, route) in design['nets'].items():
        # The ring pairs that meet by abutment have no pin of the floorplan and need no route.
        if name.startswith('ring_join_') and not pins:
            joined += 1
            continue
        shapes = [design['pins'].get(pin) for pin in pins]
        layers = {shape[0] for shape in shapes if shape}
        if len(pins) != 2 or None in shapes or len(layers) != 1 or layers & set(RESERVED_LAYERS) != layers:
            strays.append(name)
            continue
        layer = layers.pop()
        index = 1 if RESERVED_LAYERS[layer] == 'Y' else 0
        centres = {(box[index] + box[index + 2]) // 2 for _, box in shapes}
        if len(centres) != 1:
            strays.append(name)
            continue
        along = [(box[1 - index] + box[3 - index]) // 2 for _, box in shapes]
        nets[layer].setdefault(centres.pop(), []).append((name, route, min(along), max(along)))

    for layer, axis in RESERVED_LAYERS.items():
        index = 1 if axis == 'Y' else 0
        half = round(widths[layer] * units) // 2
        missing = expected[layer] - set(nets[layer])
        extra = set(nets[layer]) - expected[layer]
        doubled = [centre for centre, entries in nets[layer].items() if len(entries) > 1]
        straight = 0
        bad = []
        for centre, entries in sorted(nets[layer].items()):
            for name, route, low, high in entries:
                try:
                    shapes = route_shapes(route, widths, units) if route else []
                except (Unreadable, ValueError, IndexError, TypeError) as error:
                    bad.append(f'{name}: {error}')
                    continue
                astray = [f'{shape_layer} {kind} {[value / units for value in box]}'
                          for shape_layer, box, kind in shapes
                          if shape_layer != layer or kind.startswith('via')
                          or box[index] < centre - half or box[index + 2] > centre + half]
                runs = [(box[1 - index], box[3 - index]) for shape_layer, box, kind in shapes if shape_layer == layer]
                if astray:
                    bad.append(f'{name}: off its track or layer: {"; ".join(astray[:3])}')
                elif not covered(runs, low, high):
                    bad.append(f'{name}: not routed from pin to pin')
                else:
                    straight += 1
        ok = not missing and not extra and not doubled and not bad and straight == len(expected[layer]) > 0
        print(f"{'PASS' if ok else 'FAIL'} {layer} routes: {len(expected[layer])} reserved tracks, "
              f"{straight} nets straight on their own track, {len(bad)} not, {len(missing)} tracks without a net, "
              f"{len(extra)} nets off the pattern, {len(doubled)} tracks with two nets")
        for line in bad[:10]:
            print(f'  {line}')
        checks += 1
        failures += not ok
    ok = joined == 9
    print(f"{'PASS' if ok else 'FAIL'} ring joined by abutment: {joined} output and input pairs as one net each (9)")
    checks += 1
    failures += not ok
    if strays:
        print(f'FAIL {len(strays)} nets without two pins on one reserved layer and track, such as {strays[0]}')
        checks += 1
        failures += 1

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
