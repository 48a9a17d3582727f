#!/usr/bin/env python3
import argparse
import sys
import tomllib

from def_parse import DefError, options, point, statements

PIN_OPTIONS = {'NET', 'SPECIAL', 'DIRECTION', 'USE', 'PORT', 'LAYER', 'POLYGON', 'VIA', 'FIXED', 'PLACED', 'COVER',
               'NETEXPR', 'SUPPLYSENSITIVITY', 'GROUNDSENSITIVITY', 'ANTENNAPINPARTIALMETALAREA',
               'ANTENNAPINPARTIALMETALSIDEAREA', 'ANTENNAPINPARTIALCUTAREA', 'ANTENNAPINDIFFAREA', 'ANTENNAMODEL',
               'ANTENNAPINGATEAREA', 'ANTENNAPINMAXAREACAR', 'ANTENNAPINMAXSIDEAREACAR', 'ANTENNAPINMAXCUTCAR'}
NET_OPTIONS = {'USE', 'SOURCE', 'WEIGHT', 'PROPERTY', 'VOLTAGE', 'ORIGINAL', 'PATTERN', 'ESTCAP', 'FIXEDBUMP'}
SEGMENT_OPTIONS = {'SHAPE', 'MASK', 'STYLE'}
WIRING = {'ROUTED', 'FIXED', 'COVER', 'SHIELD'}
SUPPLY_USES = {'POWER', 'GROUND'}


# SUPPLY PINS
def supply_pins(words, line):
    """(net, [(layer, box)]) of a supply pin, or None for a signal pin."""
    use = None
    net = words[1]
    layers = []
    placements = []
    unread = []
    for keyword, arguments in options(words[2:], line, PIN_OPTIONS):
        if keyword == 'NET':
            net = arguments[0]
        elif keyword == 'USE':
            use = arguments[0]
        elif keyword == 'LAYER':
            start = arguments.index('(')
            low, after = point(arguments, start, line)
            high, _ = point(arguments, after, line)
            layers.append((arguments[0], low + high))
        elif keyword in ('FIXED', 'PLACED', 'COVER'):
            origin, after = point(arguments, 0, line)
            placements.append((origin, arguments[after:]))
        elif keyword in ('POLYGON', 'VIA'):
            unread.append(keyword)
    if use not in SUPPLY_USES:
        return None

    # Supply pins are read only in the form the layout writes them: one port, placed north, of plain rectangles.
    if unread:
        raise DefError(f'line {line}: {unread[0]} shapes on supply pin {words[1]} are not read')
    if len(placements) != 1 or not layers:
        raise DefError(f'line {line}: supply pin {words[1]} has {len(placements)} placed ports and {len(layers)} shapes')
    (x, y), orientation = placements[0]
    if orientation != ['N']:
        raise DefError(f'line {line}: supply pin {words[1]} has orientation {" ".join(orientation)}, only N is read')
    return net, [(layer, (x + box[0], y + box[1], x + box[2], y + box[3])) for layer, box in layers]


# SUPPLY WIRES
def stripes(words, line):
    """(net, use, [(layer, x1, y1, x2, y2, width)]) of the straight wires of a special net."""
    net = words[1]
    index = 2
    while index < len(words) and words[index] == '(':
        index = words.index(')', index) + 1
    use = None
    segments = []
    segment = None
    while index < len(words):
        word = words[index]
        if word == '+':
            if index + 1 == len(words):
                raise DefError(f'line {line}: empty option')
            keyword = words[index + 1]
            index += 2
            if keyword in WIRING:
                segment = []
                segments.append(segment)
            elif segment is not None and keyword in SEGMENT_OPTIONS:
                index += 1
            elif keyword in NET_OPTIONS:
                segment = None
                if keyword == 'USE':
                    use = words[index]
                while index < len(words) and words[index] != '+':
                    index += 1
            else:
                raise DefError(f'line {line}: unknown or unread option + {keyword} on net {net}')
        elif segment is not None:
            if word == 'NEW':
                segment = []
                segments.append(segment)
            else:
                segment.append(word)
            index += 1
        else:
            raise DefError(f'line {line}: unparsed {word} on net {net}')
    wires = [wire for segment in segments for wire in route(segment, line)]
    return net, use, wires


def route(words, line):
    """The wires of one routed segment: layer, width, then points, with a via only at its end."""
    if len(words) < 2 or not words[1].isdigit():
        raise DefError(f'line {line}: routed segment without layer and width: {" ".join(words[:4])}')
    layer, width = words[0], int(words[1])
    index = 2
    corners = []
    while index < len(words):
        if words[index] == '(':
            close = words.index(')', index)
            values = words[index + 1:close]
            if len(values) not in (2, 3):
                raise DefError(f'line {line}: bad point ( {" ".join(values)} )')
            previous = corners[-1] if corners else None
            try:
                x = previous[0] if values[0] == '*' else int(values[0])
                y = previous[1] if values[1] == '*' else int(values[1])
            except (TypeError, ValueError):
                raise DefError(f'line {line}: bad point ( {" ".join(values)} )') from None
            corners.append((x, y))
            index = close + 1
        elif index == len(words) - 1 and corners:
            index += 1
        else:
            raise DefError(f'line {line}: unread {words[index]} in a route of layer {layer}')
    return [(layer, *a, *b, width) for a, b in zip(corners, corners[1:])]


# FEED POINTS
def feed_points(path, layer):
    pins = {}
    wires = {}
    units = None
    for section, line, words in statements(path, {'PINS', 'SPECIALNETS'}):
        if section is None and words[:3] == ['UNITS', 'DISTANCE', 'MICRONS']:
            units = int(words[3])
        elif section == 'PINS':
            found = supply_pins(words, line)
            if found:
                pins.setdefault(found[0], []).extend(found[1])
        elif section == 'SPECIALNETS':
            net, use, found = stripes(words, line)
            if use in SUPPLY_USES:
                wires[net] = [wire for wire in found if wire[0] == layer]
    if units is None:
        raise DefError(f'{path}: no UNITS DISTANCE MICRONS')
    if not pins:
        raise DefError(f'{path}: no supply pins')

    points = {}
    for net in sorted(pins):
        straps = []
        for _, x1, y1, x2, y2, width in wires.get(net, []):
            if x1 != x2:
                raise DefError(f'{net} has a {layer} wire from ({x1}, {y1}) to ({x2}, {y2}) that does not run north to south')
            straps.append((x1, min(y1, y2), max(y1, y2), width))
        if not straps:
            raise DefError(f'{net} has no {layer} straps')

        # Each strap must be exactly one of the block pin shapes, so the feeds stand where the cluster connects.
        shapes = sorted(box for shape_layer, box in pins[net] if shape_layer == layer)
        expected = sorted((x - width // 2, south, x + width // 2, north) for x, south, north, width in straps)
        if shapes != expected:
            raise DefError(f'{net}: the {len(shapes)} {layer} pin shapes differ from its {len(straps)} {layer} straps')
        points[net] = [(x, end) for x, south, north, _ in sorted(straps) for end in (south, north)]
    return points, units


def digits(units):
    """Decimal places of a micron value that keep one database unit."""
    return len(str(units - 1))


def toml_text(points, layer, units):
    lines = ['[power]']
    for net in sorted(points):
        lines.append(f'sources.{net} = [')
        for x, y in points[net]:
            lines.append(f'  ["{layer}", {x / units:.{digits(units)}f}, {y / units:.{digits(units)}f}],')
        lines.append(']')
    return '\n'.join(lines) + '\n'


# CONFIGURATION CHECK
def configured_sources(path):
    """power.sources of a configuration and of the files it includes, which are named from the working folder."""
    with open(path, 'rb') as handle:
        config = tomllib.load(handle)
    sources = {}
    included = config.get('include', [])
    for other in [included] if isinstance(included, str) else included:
        sources.update(configured_sources(other))
    sources.update(config.get('power', {}).get('sources', {}))
    return sources


def check_config(path, points, layer, units):
    try:
        given = configured_sources(path)
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f'FAIL {path}: {error}')
        return 1
    failures = 0
    for net in sorted(set(points) | set(given)):
        places = digits(units)
        expected = sorted((layer, round(x / units, places), round(y / units, places)) for x, y in points.get(net, []))
        try:
            found = sorted((entry[0], round(float(entry[1]), places), round(float(entry[2]), places))
                           for entry in given.get(net, []))
        except (TypeError, ValueError, IndexError):
            print(f'FAIL {path}: power.sources.{net} is not a list of ["layer", x, y]')
            failures += 1
            continue
        missing = sorted(set(expected) - set(found))
        extra = sorted(set(found) - set(expected))
        if missing or extra or len(found) != len(expected):
            failures += 1
            print(f'FAIL {net}: {len(found)} sources in {path}, {len(expected)} strap ends in the layout')
            for entry in missing[:4]:
                print(f'  missing {list(entry)}')
            for entry in extra[:4]:
                print(f'  not a strap end {list(entry)}')
        else:
            print(f'PASS {net}: {len(found)} sources at the ends of {len(found) // 2} {layer} straps')
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('--layer', default='M9', help='layer of the supply straps')
    parser.add_argument('-o', '--output', help='TOML file to write')
    parser.add_argument('--check', metavar='TOML', help='configuration whose power.sources must match')
    args = parser.parse_args()

    try:
        points, units = feed_points(args.def_file, args.layer)
    except DefError as error:
        print(f'FAIL {error}')
        return 1

    for net in sorted(points):
        print(f'{net}: {len(points[net]) // 2} {args.layer} straps, {len(points[net])} feed points')
    if args.output:
        with open(args.output, 'w') as handle:
            handle.write(toml_text(points, args.layer, units))
        print(f'wrote {args.output}')
    if args.check:
        return check_config(args.check, points, args.layer, units)
    return 0


if __name__ == '__main__':
    sys.exit(main())
