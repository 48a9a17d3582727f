#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter

TOP = 'trc_top'


class Unread(Exception):
    pass


# ABSTRACT
def read_lef(path):
    """Origin, foreign offset and size in microns, and {pin: (direction, use, [(layer, box)])}."""
    macro = {'origin': (0.0, 0.0), 'foreign': None, 'size': None}
    pins = {}
    inside = False
    pin = layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split('#', 1)[0].replace(';', ' ; ').split()
            if not words:
                continue
            if words[:2] == ['MACRO', TOP]:
                inside = True
            elif not inside:
                continue
            elif words[:2] == ['END', TOP]:
                break
            elif pin is None and words[0] == 'FOREIGN':
                if words[1] != TOP:
                    raise Unread(f'{path}:{number}: FOREIGN names {words[1]}')
                macro['foreign'] = tuple(float(value) for value in words[2:4]) if words[2] != ';' else (0.0, 0.0)
            elif pin is None and words[0] == 'ORIGIN':
                macro['origin'] = (float(words[1]), float(words[2]))
            elif pin is None and words[0] == 'SIZE':
                macro['size'] = (float(words[1]), float(words[3]))
            elif pin is None and words[0] == 'PIN':
                pin = words[1]
                pins[pin] = {'direction': None, 'use': 'SIGNAL', 'shapes': []}
            elif pin is not None and words[:2] == ['END', pin]:
                pin = layer = None
            elif pin is not None and words[0] in ('DIRECTION', 'USE'):
                pins[pin][words[0].lower()] = words[1]
            elif pin is not None and words[0] in ('PORT', 'END'):
                layer = None
            elif pin is not None and words[0] == 'LAYER':
                layer = words[1]
            elif pin is not None and words[0] == 'RECT' and layer and len(words) == 6:
                pins[pin]['shapes'].append((layer, tuple(float(value) for value in words[1:5])))
            elif pin is not None:
                raise Unread(f'{path}:{number}: unread statement in pin {pin}: {line.strip()}')
    if not inside or macro['size'] is None or not pins:
        raise Unread(f'{path}: no macro {TOP} with a size and pins')
    return macro, pins


# ROUTED DEF
def read_def(path):
    """Units, die and {pin: (direction, [(layer, box)])} in DEF units, placed."""
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import def_parse

    units = die = None
    pins = {}
    for section, line, words in def_parse.statements(path, {'PINS'}):
        if section is None and words[0] == 'UNITS':
            units = int(words[3])
        elif section is None and words[0] == 'DIEAREA':
            first, index = def_parse.point(words, 1, line)
            second, index = def_parse.point(words, index, line)
            if index != len(words):
                raise Unread(f'{path}:{line}: DIEAREA is not a rectangle')
            die = first + second
        elif section == 'PINS':
            name = def_parse.unescape(words[1])
            direction = None
            shapes = []
            place = None
            pending = []
            known = {'NET', 'SPECIAL', 'DIRECTION', 'USE', 'PORT', 'LAYER', 'FIXED', 'PLACED'}
            for keyword, arguments in def_parse.options(words[2:], line, known):
                if keyword == 'DIRECTION':
                    direction = arguments[0]
                elif keyword == 'LAYER':
                    low, index = def_parse.point(arguments, 1, line)
                    high, index = def_parse.point(arguments, index, line)
                    pending.append((arguments[0], low + high))
                elif keyword in ('FIXED', 'PLACED'):
                    place, index = def_parse.point(arguments, 0, line)
                    if arguments[index:] != ['N']:
                        raise Unread(f'{path}:{line}: pin {name} is placed {" ".join(arguments[index:])}, not N')
                    shapes += [(layer, (place[0] + box[0], place[1] + box[1], place[0] + box[2], place[1] + box[3]))
                               for layer, box in pending]
                    pending = []
                elif keyword == 'PORT' and pending:
                    raise Unread(f'{path}:{line}: pin {name} has a port without a place')
            if pending or not shapes:
                raise Unread(f'{path}:{line}: pin {name} has shapes without a place, or none')
            pins[name] = {'direction': direction, 'shapes': shapes}
    if units is None or die is None:
        raise Unread(f'{path}: no UNITS or DIEAREA')
    return units, die, pins


# NETLIST
def read_netlist(path):
    """{port bit: direction} of module trc_top, buses split into bits."""
    with open(path) as handle:
        text = []
        for line in handle:
            text.append(line)
            if re.match(r'\s*(wire|[A-Za-z_]\w*\s+[\\A-Za-z_])', line) and not re.match(r'\s*(input|output|inout|module)\b', line):
                break
    header = re.search(rf'module\s+{TOP}\s*\(([^)]*)\)\s*;', ''.join(text))
    if not header:
        raise Unread(f'{path}: no module {TOP} header')
    listed = [name.strip() for name in header.group(1).split(',')]
    ports = {}
    declared = set()
    for match in re.finditer(r'^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);', ''.join(text), re.M):
        direction = match.group(1).upper()
        for name in (value.strip() for value in match.group(4).split(',')):
            declared.add(name)
            if match.group(2) is None:
                ports[name] = direction
            else:
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(low, high), max(low, high) + 1):
                    ports[f'{name}[{bit}]'] = direction
    if set(listed) != declared:
        raise Unread(f'{path}: ports listed and declared differ: {sorted(set(listed) ^ declared)[:5]}')
    return ports


# GDS
def layer_map(lyt):
    """{name: (layer, datatype)} from the technology file's layer map."""
    names = {}
    for entry in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", open(lyt).read()):
        names[entry[0]] = (int(entry[1]), int(entry[2]))
    if 'DIEAREA' not in names:
        raise Unread(f'{lyt}: no layer map with DIEAREA')
    return names


def read_gds(path, names):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        raise Unread(f'{path}: top cells {tops}, not {TOP} alone')
    top = layout.top_cell()
    numbers = {value: name for name, value in names.items()}
    pins = {}
    labels = []
    die = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = numbers.get((info.layer, info.datatype))
        if name is None:
            continue
        for shape in top.shapes(index).each():
            if name.endswith('.PIN') or name == 'DIEAREA':
                if not shape.is_box():
                    raise Unread(f'{path}: a {name} shape that is not a box')
                box = shape.box
                target = die if name == 'DIEAREA' else pins.setdefault(name[:-4], [])
                target.append((box.left, box.bottom, box.right, box.top))
            elif name.endswith('.LABEL') and shape.is_text():
                labels.append((name[:-6], shape.text.string, shape.text.x, shape.text.y))
    return layout.dbu, die, pins, labels


def grid(value, step, what):
    """A length in microns as a whole number of grid steps."""
    count = round(value / step)
    if abs(count * step - value) > step * 1e-3:
        raise Unread(f'{what}: {value} um is off the {step} um grid')
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('lef')
    parser.add_argument('netlist')
    parser.add_argument('def_file')
    parser.add_argument('gds')
    parser.add_argument('--lyt', default=os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'),
                                                     'platforms', 'asap7', 'KLayout', 'asap7.lyt'))
    args = parser.parse_args()

    try:
        macro, lef_pins = read_lef(args.lef)
        netlist = read_netlist(args.netlist)
        units, die, def_pins = read_def(args.def_file)
        dbu, gds_die, gds_pins, labels = read_gds(args.gds, layer_map(args.lyt))
        to_def = 1.0 / units
        lef_boxes = {pin: Counter((layer, tuple(grid(value, to_def, f'LEF pin {pin}') for value in box))
                                  for layer, box in fields['shapes'])
                     for pin, fields in lef_pins.items()}
        size = tuple(grid(value, to_def, 'LEF SIZE') for value in macro['size'])
        scale = grid(to_def, dbu, 'DEF unit')
    except Exception as error:
        print(f'LEF FAIL cannot read the views: {error}')
        print('0 passed, 1 failed')
        return 1

    results = []

    def verdict(ok, text, details=()):
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'} {text}")
        for line in list(details)[:10]:
            print(f'  {line}')

    # PORT SETS
    signals = {pin for pin, fields in lef_pins.items() if fields['use'] == 'SIGNAL'}
    supplies = set(lef_pins) - signals
    label_names = Counter(text for layer, text, x, y in labels)
    verdict(signals == set(netlist), f'signal pins: {len(signals)} in the LEF, {len(netlist)} netlist ports',
            sorted(signals ^ set(netlist)))
    verdict(set(lef_pins) == set(def_pins), f'pins: {len(lef_pins)} in the LEF ({len(supplies)} supply), '
            f'{len(def_pins)} in the DEF', sorted(set(lef_pins) ^ set(def_pins)))
    extra = [f'{name} labelled {count} times' for name, count in label_names.items() if count != 1]
    verdict(set(lef_pins) == set(label_names) and not extra,
            f'pins: {len(label_names)} labels in the GDS, one each', sorted(set(lef_pins) ^ set(label_names)) + extra)
    wrong = [f'{pin}: LEF {lef_pins[pin]["direction"]}, netlist {netlist.get(pin)}, DEF {def_pins.get(pin, {}).get("direction")}'
             for pin in sorted(lef_pins)
             if (pin in netlist and lef_pins[pin]['direction'] != netlist[pin])
             or lef_pins[pin]['direction'] != def_pins.get(pin, {}).get('direction')]
    verdict(not wrong, 'directions agree in the LEF, netlist and DEF', wrong)

    # SIZE AND ORIGIN
    origin_ok = macro['origin'] == (0.0, 0.0) and macro['foreign'] in (None, (0.0, 0.0))
    verdict(origin_ok and die == (0, 0) + size,
            f'outline: LEF origin {macro["origin"]}, size {macro["size"][0]} x {macro["size"][1]} um, '
            f'DEF die {die[2] * to_def:g} x {die[3] * to_def:g} um from ({die[0]}, {die[1]})')
    die_gds = [tuple(value * scale for value in die)]
    verdict(gds_die == die_gds, f'outline: GDS DIEAREA {[[value * dbu for value in box] for box in gds_die]} um, '
            f'the DEF die in one box')

    # PIN SHAPES
    def_boxes = {pin: Counter(fields['shapes']) for pin, fields in def_pins.items()}
    differ = [f'{pin}: LEF {sorted(lef_boxes[pin])[:2]}, DEF {sorted(def_boxes.get(pin, {}))[:2]}'
              for pin in sorted(lef_pins) if lef_boxes[pin] != def_boxes.get(pin)]
    shapes = sum(sum(boxes.values()) for boxes in lef_boxes.values())
    verdict(not differ, f'pin shapes: {shapes} LEF boxes against the DEF pins by layer and box, {len(differ)} pins differ',
            differ)

    expected = Counter()
    for pin, boxes in lef_boxes.items():
        for (layer, box), count in boxes.items():
            expected[(layer, tuple(value * scale for value in box))] += count
    found = Counter((layer, box) for layer, boxes in gds_pins.items() for box in boxes)
    missing = [f'{layer} {box} missing' for (layer, box) in sorted(expected - found)]
    surplus = [f'{layer} {box} not in the LEF' for (layer, box) in sorted(found - expected)]
    verdict(not missing and not surplus, f'pin shapes: {sum(found.values())} GDS pin boxes, {len(missing)} of the '
            f'LEF missing, {len(surplus)} more', missing + surplus)

    misplaced = []
    for layer, text, x, y in labels:
        boxes = [tuple(value * scale for value in box) for box_layer, box in lef_boxes.get(text, {}) if box_layer == layer]
        if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes):
            misplaced.append(f'{text} at ({x * dbu:g}, {y * dbu:g}) um on {layer}')
    verdict(not misplaced, f'labels: each of {len(labels)} on a pin box of its own pin and layer', misplaced)

    failed = results.count(False)
    print(f'{len(results) - failed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
