#!/usr/bin/env python3
import argparse
import re
import sys

RESERVED_LAYERS = ('M6', 'M7')


# ABSTRACT PARTS
def parts(path):
    """Size, foreign origin, pins (name -> text) and obstructions (layer -> sorted rectangles) of the one macro."""
    size = origin = None
    pins = {}
    obstructions = {}
    pin = None
    in_obs = False
    layer = None
    body = []
    with open(path) as handle:
        for line in handle:
            text = line.split('#', 1)[0].strip()
            if not text:
                continue
            words = text.split()
            if words[0] == 'SIZE':
                size = ' '.join(words[1:])
            elif words[0] == 'FOREIGN':
                origin = ' '.join(words[1:])
            elif words[0] == 'PIN' and not in_obs:
                pin = words[1]
                body = []
            elif pin and words[:2] == ['END', pin]:
                pins[pin] = '\n'.join(body)
                pin = None
            elif pin:
                body.append(' '.join(words))
            elif words[0] == 'OBS':
                in_obs = True
            elif in_obs and words[0] == 'LAYER':
                layer = words[1]
                obstructions.setdefault(layer, [])
            elif in_obs and words[0] == 'RECT':
                obstructions[layer].append(tuple(float(value) for value in words[1:5]))
            elif in_obs and words[0] == 'END':
                in_obs = False
    if size is None or not pins:
        raise SystemExit(f'LEF COMPARE FAIL {path} holds no macro size or no pins')
    return size, origin, pins, {layer: sorted(rects) for layer, rects in obstructions.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('release', help='abstract of the frozen release')
    parser.add_argument('changed', help='abstract of the changed block')
    args = parser.parse_args()

    release = parts(args.release)
    changed = parts(args.changed)
    failures = []
    if release[0] != changed[0]:
        failures.append(f'size {changed[0]} differs from {release[0]}')
    if release[1] != changed[1]:
        failures.append(f'origin {changed[1]} differs from {release[1]}')
    missing = sorted(set(release[2]) - set(changed[2]))
    extra = sorted(set(changed[2]) - set(release[2]))
    if missing:
        failures.append(f'{len(missing)} pins missing, such as {missing[0]}')
    if extra:
        failures.append(f'{len(extra)} pins added, such as {extra[0]}')
    moved = [name for name in release[2] if name in changed[2] and release[2][name] != changed[2][name]]
    if moved:
        failures.append(f'{len(moved)} pins changed shape, layer or direction, such as {moved[0]}')
    for layer in RESERVED_LAYERS:
        if release[3].get(layer) != changed[3].get(layer):
            failures.append(f'obstructions on {layer} differ, so the open reserved tracks are not the same')
    other = [layer for layer in set(release[3]) | set(changed[3])
             if layer not in RESERVED_LAYERS and release[3].get(layer) != changed[3].get(layer)]

    print(f'LEF COMPARE {len(release[2])} pins, size {release[0]}, {sum(len(release[3].get(layer, [])) for layer in RESERVED_LAYERS)} '
          f'obstructions on {" and ".join(RESERVED_LAYERS)}')
    if other:
        print(f'LEF COMPARE note: obstructions differ on {", ".join(sorted(other))}')
    for failure in failures:
        print(f'LEF COMPARE FAIL {failure}')
    if failures:
        return 1
    print('LEF COMPARE PASS every pin, the outline and every reserved track of the release are kept')
    return 0


if __name__ == '__main__':
    sys.exit(main())
