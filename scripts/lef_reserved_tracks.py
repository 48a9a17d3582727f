#!/usr/bin/env python3
import argparse
import os
import re
import sys

RESERVED_LAYERS = {'M6': 'Y', 'M7': 'X'}  # layer and the axis its tracks are counted on


def track_pattern(path):
    text = open(path).read()
    values = {}
    for name in ('period', 'phase'):
        match = re.search(rf'^set cluster_track_{name}\s+(\d+)', text, re.M)
        if not match:
            sys.exit(f'FAIL no cluster_track_{name} in {path}')
        values[name] = int(match.group(1))
    return values['period'], values['phase']


def layer_rules(path, layers):
    """Wire width and minimum spacing of each layer, in microns."""
    rules = {}
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(';', ' ').split()
            if not words:
                continue
            if words[0] == 'LAYER' and len(words) == 2:
                layer = words[1]
            elif words[0] == 'END' and len(words) == 2 and words[1] == layer:
                layer = None
            elif layer in layers and words[0] in ('WIDTH', 'SPACING') and len(words) == 2:
                rules.setdefault(layer, {}).setdefault(words[0], float(words[1]))
    for layer in layers:
        if set(rules.get(layer, {})) != {'WIDTH', 'SPACING'}:
            sys.exit(f'FAIL no width and spacing for {layer} in {path}')
    return rules


def def_tracks(path):
    """Units and TRACKS statements of a DEF, read up to its first section."""
    units = None
    tracks = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == 'UNITS':
                units = int(words[3])
            elif words[0] == 'TRACKS':
                tracks.setdefault((words[8], words[1]), []).append((int(words[2]), int(words[4]), int(words[6])))
            elif words[0] in ('COMPONENTS', 'PINS', 'NETS'):
                break
    if units is None:
        sys.exit(f'FAIL no UNITS in {path}')
    return units, tracks


def reserved_windows(def_path, rules_path, tech_lef):
    """Per reserved layer, the axis and the sorted clearance windows in DEF units."""
    period, phase = track_pattern(rules_path)
    rules = layer_rules(tech_lef, RESERVED_LAYERS)
    units, tracks = def_tracks(def_path)
    windows = {}
    for layer, axis in RESERVED_LAYERS.items():
        if len(tracks.get((layer, axis), [])) != 1:
            sys.exit(f'FAIL {def_path} needs exactly one TRACKS {axis} statement for {layer}')
        start, count, step = tracks[(layer, axis)][0]
        # A wire of the cluster's on the track needs its spacing to any block shape.
        reach = round((rules[layer]['WIDTH'] / 2 + rules[layer]['SPACING']) * units)
        # The pattern runs on into the abutting copies, whose first reserved track lies a
        # fraction of a pitch past the die edge, so the windows continue one period beyond it.
        centres = [start + index * step for index in range(-period, count + period) if index % period == phase]
        windows[layer] = (axis, [(centre - reach, centre + reach) for centre in centres],
                          sum(start <= centre < start + count * step for centre in centres))
    return units, windows, rules


def cut(low, high, windows):
    pieces = []
    for window_low, window_high in windows:
        if window_high <= low or window_low >= high:
            continue
        if window_low > low:
            pieces.append((low, window_low))
        low = max(low, window_high)
    if low < high:
        pieces.append((low, high))
    return pieces


def microns(value, units):
    return f'{value / units:.4f}'.rstrip('0').rstrip('.')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('abstract')
    parser.add_argument('def_file')
    parser.add_argument('-o', '--output', required=True)
    parser.add_argument('--rules', default='flow/rules.tcl')
    args = parser.parse_args()

    tech_lef = os.path.join(os.environ['FLOW_HOME'], 'platforms', 'asap7', 'lef', 'asap7_tech_1x_201209.lef')
    units, windows, rules = reserved_windows(args.def_file, args.rules, tech_lef)

    lines = []
    cut_shapes = {layer: [0, 0] for layer in RESERVED_LAYERS}
    section = layer = None
    with open(args.abstract) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(';', ' ;').split()
            if words[:1] in (['PIN'], ['OBS'], ['END']):
                section = words[0] if words[0] != 'END' else section
                layer = None
            elif words[:1] == ['LAYER']:
                layer = words[1]
            # The obstruction merges wires of one track width into wide shapes, and against those
            # the kit asks 0.072 um of spacing, which no opening gives. Nothing on M6 and M7 of
            # the block is wider than one track, so the layers carry that as their design width.
            if words and section == 'OBS' and layer in RESERVED_LAYERS and words[0] == 'LAYER':
                indent = line[:len(line) - len(line.lstrip())]
                lines.append(f"{indent}LAYER {layer} DESIGNRULEWIDTH {rules[layer]['WIDTH']:g} ;\n")
                continue
            if not words or section != 'OBS' or layer not in RESERVED_LAYERS or words[0] == 'LAYER':
                lines.append(line)
                continue
            if words[0] != 'RECT' or len(words) != 6:
                sys.exit(f'FAIL {args.abstract}:{number}: cannot cut this {layer} statement: {line.strip()}')
            box = [round(float(value) * units) for value in words[1:5]]
            axis, layer_windows, _ = windows[layer]
            index = 1 if axis == 'Y' else 0
            indent = line[:len(line) - len(line.lstrip())]
            pieces = cut(box[index], box[index + 2], layer_windows)
            for low, high in pieces:
                piece = list(box)
                piece[index], piece[index + 2] = low, high
                lines.append(f"{indent}RECT  {' '.join(microns(value, units) for value in piece)} ;\n")
            cut_shapes[layer][0] += 1
            cut_shapes[layer][1] += len(pieces)

    for layer, (shapes, pieces) in cut_shapes.items():
        if not shapes:
            sys.exit(f'FAIL no {layer} obstruction in {args.abstract}')
    with open(args.output, 'w') as handle:
        handle.writelines(lines)
    for layer, (shapes, pieces) in cut_shapes.items():
        print(f'LEF {layer}: {shapes} obstructions cut at {windows[layer][2]} reserved tracks into {pieces} shapes')
    return 0


if __name__ == '__main__':
    sys.exit(main())
