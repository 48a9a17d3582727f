#!/usr/bin/env python3
# Run as: python3 scripts/gds_layers.py OLD.gds NEW.gds [--allow LAYER ...] [--threads 4]
import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError:
    db = None

TILE_UM = 20.0


class Unusable(Exception):
    pass


# LAYER NAMES
def kit_layer_names():
    """Layer names of the kit as (layer, datatype) -> name.

    They are read from the LEF/DEF layer map of the kit's KLayout technology file
    (platforms/asap7/KLayout/asap7.lyt), the map that scripts/stream_gds.py writes the GDS with."""
    path = os.path.join(os.environ['FLOW_HOME'], 'platforms', 'asap7', 'KLayout', 'asap7.lyt')
    try:
        text = ElementTree.parse(path).getroot().findtext('reader-options/lefdef/layer-map') or ''
    except (OSError, ElementTree.ParseError) as error:
        raise Unusable(f'layer map {path} cannot be read: {error}') from None
    names = {}
    for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", text):
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise Unusable(f'no layer map in {path}')
    return names


def label(key, names):
    return names.get(key, f'{key[0]}/{key[1]}')


def allowed_layers(entries, names):
    numbers = {name: key for key, name in names.items()}
    allowed = set()
    for entry in entries:
        match = re.fullmatch(r'(\d+)/(\d+)', entry)
        if match:
            allowed.add((int(match.group(1)), int(match.group(2))))
        elif entry in numbers:
            allowed.add(numbers[entry])
        else:
            raise Unusable(f'layer {entry} is neither a name of the kit layer map nor layer/datatype')
    return allowed


# LAYOUTS
def read(path, top_name):
    if not os.path.isfile(path):
        raise Unusable(f'{path}: no such file')
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unusable(f'{path} cannot be read: {error}') from None
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise Unusable(f'{path} has no cell {top_name}')
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise Unusable(f'{path} has {len(tops)} top cells, give --top')
        top = tops[0]
    return layout, top


def outline(layout, top, names):
    """Box of the die area layer if the layout has one, else of the whole top cell, in um."""
    die = next((key for key, name in names.items() if name == 'DIEAREA'), None)
    index = layout.find_layer(*die) if die else None
    box = top.bbox(index) if index is not None else db.Box()
    if box.empty():
        box = top.bbox()
    return box.to_dtype(layout.dbu)


def drawn_layers(layout, top):
    return {(info.layer, info.datatype) for index in layout.layer_indexes()
            for info in [layout.get_info(index)] if not top.bbox(index).empty()}


# COMPARISON
def labelled_layers(layout):
    return {(info.layer, info.datatype) for index in layout.layer_indexes() for info in [layout.get_info(index)]
            if any(not cell.shapes(index).is_empty() and any(True for _ in cell.shapes(index).each(db.Shapes.STexts))
                   for cell in layout.each_cell())}


def label_places(layout, top, key):
    # Millions of cell labels are too many to walk in Python, so their places are compared as
    # boxes of 2 database units and their texts once per cell.
    return db.Texts(top.begin_shapes_rec(layout.layer(*key))).polygons(1)


def xor_by_tiles(first, second, keys, labelled, threads):
    """Merged XOR of every layer over the flattened top cells, and of the label places of the labelled
    layers, worked out tile by tile."""
    (layout_a, top_a), (layout_b, top_b) = first, second
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = layout_a.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    geometry = {}
    places = {}
    inputs = []
    steps = []
    for number, key in enumerate(keys):
        processor.input(f'a{number}', top_a.begin_shapes_rec(layout_a.layer(*key)))
        processor.input(f'b{number}', top_b.begin_shapes_rec(layout_b.layer(*key)))
        geometry[key] = db.Region()
        processor.output(f'x{number}', geometry[key])
        steps.append(f'_output(x{number}, a{number} ^ b{number})')
        if key in labelled:
            inputs += [label_places(layout_a, top_a, key), label_places(layout_b, top_b, key)]
            processor.input(f'la{number}', inputs[-2])
            processor.input(f'lb{number}', inputs[-1])
            places[key] = db.Region()
            processor.output(f'y{number}', places[key])
            steps.append(f'_output(y{number}, la{number} ^ lb{number})')
    processor.queue('; '.join(steps))
    processor.execute('GDS layer XOR')
    return {key: region.merged() for key, region in geometry.items()}, \
        {key: region.merged().count() for key, region in places.items()}


def texts_by_place(layout, cell, key):
    index = layout.find_layer(*key)
    found = collections.defaultdict(list)
    if index is not None:
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            found[(shape.text_pos.x, shape.text_pos.y)].append(shape.text_string)
    return {place: sorted(strings) for place, strings in found.items()}


def renamed_labels(first, second, key):
    """Places in cells of the same name where a label of the layer has another text."""
    (layout_a, _), (layout_b, _) = first, second
    count = 0
    for cell in layout_a.each_cell():
        other = layout_b.cell(cell.name)
        if other is not None:
            texts_a, texts_b = texts_by_place(layout_a, cell, key), texts_by_place(layout_b, other, key)
            count += sum(texts_a[place] != texts_b[place] for place in texts_a.keys() & texts_b.keys())
    return count


def main():
    parser = argparse.ArgumentParser(description='layers whose flattened geometry differs between two GDS files')
    parser.add_argument('first')
    parser.add_argument('second')
    parser.add_argument('--allow', nargs='*', default=[], metavar='LAYER',
                        help='layers that may differ, by kit name (M2) or as layer/datatype (20/0)')
    parser.add_argument('--top', help='top cell, if a file holds more than one')
    parser.add_argument('--threads', type=int, default=4)
    args = parser.parse_args()

    start = time.time()
    try:
        if db is None:
            raise Unusable(f'the klayout Python module is missing from {sys.executable}')
        if not os.environ.get('FLOW_HOME'):
            raise Unusable('FLOW_HOME must name the flow folder that holds the kit')
        names = kit_layer_names()
        allowed = allowed_layers(args.allow, names)
        first = read(args.first, args.top)
        second = read(args.second, args.top)
        (layout_a, top_a), (layout_b, top_b) = first, second
        if top_a.name != top_b.name:
            raise Unusable(f'top cells differ, {top_a.name} and {top_b.name}')
        if layout_a.dbu != layout_b.dbu:
            raise Unusable(f'database units differ, {layout_a.dbu:g} and {layout_b.dbu:g} um')
        box_a, box_b = outline(layout_a, top_a, names), outline(layout_b, top_b, names)
        if box_a != box_b:
            raise Unusable(f'outlines differ, {box_a} and {box_b} um')
    except Unusable as error:
        print(f'GDS LAYERS FAIL cannot compare: {error}')
        return 2
    read_time = time.time() - start

    keys = sorted(drawn_layers(layout_a, top_a) | drawn_layers(layout_b, top_b))
    labelled = labelled_layers(layout_a) | labelled_layers(layout_b)
    xors, moved_places = xor_by_tiles(first, second, keys, labelled, args.threads)
    changed_labels = {key: moved_places.get(key, 0) + (renamed_labels(first, second, key) if key in labelled else 0)
                      for key in keys}
    xor_time = time.time() - start - read_time

    # ONE LINE A LAYER
    area_unit = layout_a.dbu ** 2
    changed = []
    refused = []
    for key in keys:
        area = xors[key].area() * area_unit
        polygons = xors[key].count()
        differs = polygons > 0 or changed_labels[key] > 0
        status = 'same' if not differs else 'allowed' if key in allowed else 'refused'
        if differs:
            changed.append(label(key, names))
        if status == 'refused':
            refused.append(label(key, names))
        print(f'GDS LAYER {label(key, names):<10} {key[0]:>3}/{key[1]:<3} {status:<7} xor {area:12.6f} um2 '
              f'{polygons:7d} polygons {changed_labels[key]:6d} labels')

    print(f'GDS LAYERS {len(keys)} layers of {top_a.name} compared in {time.time() - start:.0f} s '
          f'(reading {read_time:.0f} s, XOR of shapes and labels {xor_time:.0f} s on {args.threads} threads)')
    if refused:
        print(f'GDS LAYERS FAIL {len(changed)} of {len(keys)} layers differ, {len(refused)} not allowed: '
              f'{", ".join(refused)}')
        return 1
    print(f'GDS LAYERS PASS {len(changed)} of {len(keys)} layers differ'
          + (f', all allowed: {", ".join(changed)}' if changed else ''))
    return 0


if __name__ == '__main__':
    sys.exit(main())
