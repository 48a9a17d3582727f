#!/usr/bin/env python3
import argparse
import re
import sys

LIMIT_PCT = 1.0  # of the period of the port's clock


class Unread(Exception):
    pass


def read_table(path):
    """Clock periods and {(port, check, clock): fields} from a table of flow/port_slack.tcl."""
    clocks = {}
    ports = {}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if ended or not words:
                raise Unread(f'{path}:{number}: line after the end or empty')
            if words[0] == 'CLOCK' and len(words) == 3:
                clocks[words[1]] = float(words[2])
            elif words[0] == 'PORT' and len(words) == 5 and words[4] == 'none':
                ports[(words[1], words[3], '-')] = {'direction': words[2], 'slack': None}
            elif words[0] == 'PORT' and len(words) == 9:
                far_clock = words[6] if words[2] == 'input' else words[5]
                ports[(words[1], words[3], far_clock)] = {
                    'direction': words[2], 'slack': float(words[4]), 'start_clock': words[5],
                    'end_clock': words[6], 'port_time': float(words[7]), 'latency': words[8]}
            elif words[0] == 'END' and len(words) == 3 and words[2] == 'ports':
                checks = {(port, check) for port, check, _ in ports}
                if int(words[1]) * 2 != len(checks):
                    raise Unread(f'{path}: END counts {words[1]} ports, the table holds {len(checks) // 2}')
                ended = True
            else:
                raise Unread(f'{path}:{number}: unread line: {line.strip()}')
    if not ended:
        raise Unread(f'{path}: no END line, the session stopped early')
    if not clocks:
        raise Unread(f'{path}: no clock')
    return clocks, ports


def unclocked_bounds(sdc_files):
    """True when every set_max_delay of the constraints ignores clock latency."""
    found = []
    for path in sdc_files:
        text = open(path).read().replace('\\\n', ' ')
        for line in text.splitlines():
            if re.match(r'\s*set_max_delay\b', line) and '-ignore_clock_latency' not in line:
                found.append(f'{path}: {line.strip()}')
    return found


def moved_slack(block, model):
    """The model's slack with its port budget counted from the block's reference, and the shift."""
    direction = block['direction']
    clocked = block['start_clock' if direction == 'input' else 'end_clock'] != '-'
    if clocked:
        # The block's budget counts from the arrival at its reference register, the model's
        # from its clock pin, so the port times differ by that arrival.
        earlier = later = block['port_time'] - model['port_time']
    else:
        # A bound that ignores clock latency sees none in the block, while the model's arc
        # counts the insertion delay to the far register.
        if block['latency'] == '-':
            raise Unread('no far register for an unclocked bound')
        earlier, later = (float(value) for value in block['latency'].split('/'))
    if direction == 'input':
        moved = model['slack'] - earlier if block['check'] == 'setup' else model['slack'] + later
        shift = earlier if block['check'] == 'setup' else later
    else:
        moved = model['slack'] + later if block['check'] == 'setup' else model['slack'] - earlier
        shift = later if block['check'] == 'setup' else earlier
    return clocked, moved, shift


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('block')
    parser.add_argument('model')
    parser.add_argument('--label', required=True)
    parser.add_argument('--sdc', action='append', default=[])
    parser.add_argument('--show', type=int, default=5)
    args = parser.parse_args()

    try:
        block_clocks, block_ports = read_table(args.block)
        model_clocks, model_ports = read_table(args.model)
    except (Unread, OSError, ValueError) as error:
        print(f'LIBERTY FAIL {args.label}: {error}')
        return 1

    failures = []
    if block_clocks != model_clocks:
        failures.append(f'clocks differ: block {block_clocks}, model {model_clocks}')
    fastest = min(block_clocks.values())
    bounds = unclocked_bounds(args.sdc)
    if not args.sdc or bounds:
        failures.append('unclocked ports are compared as bounds that ignore clock latency, but '
                        + (f'{bounds[0]} does not' if bounds else 'no SDC was given'))

    block_names = {(port, fields['direction']) for (port, check, _), fields in block_ports.items()}
    model_names = {(port, fields['direction']) for (port, check, _), fields in model_ports.items()}
    for port, direction in sorted(block_names ^ model_names):
        side = 'block' if (port, direction) in block_names else 'model'
        failures.append(f'{direction} {port} only in the {side}')

    for key in sorted(set(block_ports) ^ set(model_ports)):
        side = 'block' if key in block_ports else 'model'
        if (key[0], (block_ports if side == 'block' else model_ports)[key]['direction']) in block_names ^ model_names:
            continue
        failures.append(f'{key[0]} {key[1]} at {key[2]}: paths only in the {side}')

    rows = []
    empty = 0
    for key in sorted(set(block_ports) & set(model_ports)):
        block = dict(block_ports[key], check=key[1])
        model = model_ports[key]
        if block['slack'] is None and model['slack'] is None:
            empty += 1
            continue
        if block['slack'] is None or model['slack'] is None:
            side = 'block' if model['slack'] is None else 'model'
            failures.append(f'{key[0]} {key[1]}: paths only in the {side}')
            continue
        if (block['start_clock'], block['end_clock']) != (model['start_clock'], model['end_clock']):
            failures.append(f"{key[0]} {key[1]}: clocks {block['start_clock']} to {block['end_clock']} in the block, "
                            f"{model['start_clock']} to {model['end_clock']} in the model")
            continue
        try:
            clocked, moved, shift = moved_slack(block, model)
        except Unread as error:
            failures.append(f'{key[0]} {key[1]}: {error}')
            continue
        clock = block['start_clock' if block['direction'] == 'input' else 'end_clock']
        period = block_clocks[clock] if clocked else fastest
        difference = moved - block['slack']
        rows.append((abs(difference) / period * 100, key, clocked, clock if clocked else 'fastest clock',
                     period, block['slack'], model['slack'], shift, difference))

    for clocked, kind in ((True, 'clocked budgets'), (False, 'bounds without clock latency')):
        group = [row for row in rows if row[2] == clocked]
        if not group:
            print(f'LIBERTY {args.label} {kind}: none')
            continue
        worst = max(group)
        shifts = [row[7] for row in group]
        print(f'LIBERTY {args.label} {kind}: {len(group)} checks, worst difference {worst[8]:+.2f} ps '
              f'({worst[0]:.2f}% of {worst[4]:g} ps) at {worst[1][0]} {worst[1][1]}, '
              f'budgets moved by {min(shifts):.1f} to {max(shifts):.1f} ps')
    print(f'LIBERTY {args.label}: {len(rows)} checks compared, {empty} with no path in block or model')

    print(f"  {'port':<20} {'check':<6} {'clock':<14} {'block':>10} {'model':>10} {'moved by':>9} {'difference':>10}")
    for percent, key, clocked, clock, period, block_slack, model_slack, shift, difference in sorted(rows, reverse=True)[:args.show]:
        print(f'  {key[0]:<20} {key[1]:<6} {clock:<14} {block_slack:10.2f} {model_slack:10.2f} {shift:9.2f} '
              f'{difference:+10.2f}')
    for percent, key, clocked, clock, period, block_slack, model_slack, shift, difference in sorted(rows, reverse=True):
        if percent > LIMIT_PCT:
            failures.append(f'{key[0]} {key[1]}: {difference:+.2f} ps, {percent:.2f}% of {period:g} ps')

    if not rows:
        failures.append('no port has a path')
    for failure in failures[:20]:
        print(f'  FAIL {failure}')
    if len(failures) > 20:
        print(f'  ... and {len(failures) - 20} more')
    verdict = 'FAIL' if failures else 'PASS'
    print(f'LIBERTY {verdict} {args.label}: {len(failures)} failures, limit {LIMIT_PCT:g}% of the period')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
