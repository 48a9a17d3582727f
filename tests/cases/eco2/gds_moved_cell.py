#!/usr/bin/env python3
# Bad-input case of scripts/gds_layers.py, made from a real GDS in a scratch folder and checked:
#   python3 tests/cases/eco2/gds_moved_cell.py build/final/trc_top.gds --out /tmp/gds_cases
import argparse
import os
import re
import subprocess
import sys
import time

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, '..', '..', '..', 'scripts', 'gds_layers.py')
SITE_UM = 0.054
STANDARD = re.compile(r'_ASAP7_75t_(R|L|SL)$')
PHYSICAL = re.compile(r'^(FILLER|TAPCELL|DECAP)')

# Layers a metal-only change may touch
METAL_ONLY = ['V1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7', 'V2', 'V3', 'V4', 'V5', 'V6']

# Layers under V1 that the kit map names. The front-end layers it leaves unnamed are numbered below 18.
BASE_NAMES = {'GATE', 'V0', 'M1', 'M1.PIN'}


def base_layer(name):
    match = re.fullmatch(r'(\d+)/\d+', name)
    return name in BASE_NAMES or (match is not None and int(match.group(1)) < 18)


def move_one_cell(source, target):
    """Copy of the GDS with the first logic cell instance of the top cell one site to the right."""
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    outline = top.bbox()
    step = db.Trans(db.Vector(round(SITE_UM / layout.dbu), 0))
    for instance in top.each_inst():
        name = instance.cell.name
        if instance.is_regular_array() or not STANDARD.search(name) or PHYSICAL.match(name):
            continue
        if instance.bbox().transformed(step).inside(outline):
            break
    else:
        raise SystemExit(f'CASES FAIL no logic cell instance to move in {source}')
    before = instance.dcplx_trans.disp
    instance.transform(step)
    layout.write(target)
    return f'{name} at ({before.x:.3f}, {before.y:.3f}) um moved by {SITE_UM} um in x'


def run(first, second, threads):
    command = [sys.executable, SCRIPT, first, second, '--threads', str(threads), '--allow'] + METAL_ONLY
    start = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    verdict = next((line for line in reversed(lines) if line.startswith('GDS LAYERS ')), result.stderr.strip())
    return result.returncode, lines, verdict, time.time() - start


def refused_layers(verdict):
    match = re.search(r'not allowed: (.*)$', verdict)
    return match.group(1).split(', ') if match else []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('gds_file', help='GDS of the final layout')
    parser.add_argument('--out', required=True, help='scratch folder for the cases')
    parser.add_argument('--threads', type=int, default=4)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    moved = os.path.join(args.out, 'moved_cell.gds')
    print(f'CASES {move_one_cell(args.gds_file, moved)}, written to {moved}')
    failures = 0

    # Same file
    status, lines, verdict, seconds = run(args.gds_file, args.gds_file, args.threads)
    ok = status == 0 and verdict.startswith('GDS LAYERS PASS 0 of')
    failures += not ok
    print(f'CASES {"PASS" if ok else "FAIL"} same: exit {status} in {seconds:.0f} s, {verdict}')

    # Moved cell
    status, lines, verdict, seconds = run(args.gds_file, moved, args.threads)
    refused = refused_layers(verdict)
    base = [name for name in refused if base_layer(name)]
    ok = status == 1 and verdict.startswith('GDS LAYERS FAIL') and 'M1' in base and \
        any(name not in BASE_NAMES for name in base) and not set(refused) & set(METAL_ONLY)
    failures += not ok
    print(f'CASES {"PASS" if ok else "FAIL"} moved_cell: exit {status} in {seconds:.0f} s, '
          f'{len(base)} base layers named ({", ".join(base)})')
    for line in lines:
        if ' same ' not in line:
            print(f'    {line}')

    # Missing file
    status, lines, verdict, seconds = run(args.gds_file, os.path.join(args.out, 'absent.gds'), args.threads)
    ok = status == 2 and 'cannot compare' in verdict
    failures += not ok
    print(f'CASES {"PASS" if ok else "FAIL"} missing_file: exit {status}, {verdict}')

    print(f'CASES {"FAIL" if failures else "PASS"} {3 - failures} of 3 cases as expected')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
