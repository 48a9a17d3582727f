#!/usr/bin/env python3
import argparse
import re
import sys

from def_parse import DefError, options, statements, unescape

# Cells a chain may pass through: master pattern, input pin, output pin, inverting, kind.
SCAN_FLOP = re.compile(r'^SDF[HL]x\d+_')
ELEMENTS = [
    (SCAN_FLOP, 'SI', 'QN', True, 'flop'),
    (re.compile(r'^DLLx\d+_'), 'D', 'Q', False, 'latch'),
    (re.compile(r'^(BUF|HB)\w*_ASAP7'), 'A', 'Y', False, 'buffer'),
    (re.compile(r'^(CK)?INV\w*x\d+\w*_'), 'A', 'Y', True, 'buffer'),
]
COMPONENT_OPTIONS = {'SOURCE', 'PLACED', 'FIXED', 'COVER', 'UNPLACED', 'REGION', 'WEIGHT', 'HALO', 'ROUTEHALO',
                     'PROPERTY', 'EEQMASTER', 'MASKSHIFT'}
NET_OPTIONS = {'USE', 'ROUTED', 'FIXED', 'COVER', 'NOSHIELD', 'SHAPE', 'MASK', 'RECT', 'VIRTUAL', 'SOURCE', 'WEIGHT',
               'NONDEFAULTRULE', 'PROPERTY', 'ORIGINAL', 'PATTERN', 'ESTCAP', 'SHIELDNET', 'VPIN', 'SUBNET',
               'XTALK', 'FREQUENCY', 'FIXEDBUMP'}


def element_of(master):
    for pattern, pin_in, pin_out, inverting, kind in ELEMENTS:
        if pattern.match(master):
            return pin_in, pin_out, inverting, kind
    return None


# NETLIST FROM THE DEF
def read_design(path):
    masters = {}
    nets = {}
    pin_nets = {}
    net_of = {}
    for section, line, words in statements(path, {'COMPONENTS', 'NETS'}):
        if section == 'COMPONENTS':
            if len(words) < 3 or words[0] != '-':
                raise DefError(f'{path}:{line}: unparsed component {" ".join(words[:4])}')
            options(words[3:], line, COMPONENT_OPTIONS)
            masters[words[1]] = words[2]
        elif section == 'NETS':
            if len(words) < 2 or words[0] != '-':
                raise DefError(f'{path}:{line}: unparsed net {" ".join(words[:4])}')
            name = words[1]
            index = 2
            terminals = []
            while index < len(words) and words[index] == '(':
                close = words.index(')', index)
                inside = words[index + 1:close]
                if len(inside) < 2:
                    raise DefError(f'{path}:{line}: bad connection ( {" ".join(inside)} ) on net {name}')
                terminals.append((inside[0], inside[1]))
                index = close + 1
            options(words[index:], line, NET_OPTIONS)
            nets[name] = terminals
            for instance, pin in terminals:
                if instance == 'PIN':
                    pin_nets[unescape(pin)] = name
                else:
                    net_of[(instance, pin)] = name
    return masters, nets, pin_nets, net_of


# CHAIN TRACE
def next_stage(net, masters, nets, net_of, inverted):
    """Follow net through buffers and inverters to the chain's next flop, latch or port.

    Returns a list of (terminal, inverted), where a terminal is (instance, pin) or ('PIN', name)."""
    found = []
    pending = [(net, inverted)]
    seen = set()
    while pending:
        current, parity = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in nets[current]:
            if instance == 'PIN':
                if unescape(pin).startswith('scan_out['):
                    found.append((('PIN', unescape(pin)), parity))
                continue
            element = element_of(masters[instance])
            if not element or pin != element[0]:
                continue
            if element[3] == 'buffer':
                output = net_of.get((instance, element[1]))
                if output:
                    pending.append((output, parity ^ element[2]))
            else:
                found.append(((instance, pin), parity))
    return found


def trace(chain, masters, nets, pin_nets, net_of, members=None):
    """(flops, latches, inverted, problem) of the chain from scan_in[chain]. The flops go to members if given."""
    port = f'scan_in[{chain}]'
    if port not in pin_nets:
        return 0, 0, False, f'{port} is not connected'
    net = pin_nets[port]
    inverted = False
    flops = 0
    latches = 0
    visited = set()
    while True:
        found = next_stage(net, masters, nets, net_of, inverted)
        if len(found) != 1:
            names = ', '.join(unescape(terminal[0]) for terminal, _ in found[:3]) or 'nothing'
            return flops, latches, inverted, f'after {flops} flops, {unescape(net)} leads to {len(found)} stages ({names})'
        (instance, pin), inverted = found[0]
        if instance == 'PIN':
            expected = f'scan_out[{chain}]'
            if pin != expected:
                return flops, latches, inverted, f'ends at {pin}, not {expected}'
            return flops, latches, inverted, None
        if instance in visited:
            return flops, latches, inverted, f'loops back to {unescape(instance)}'
        visited.add(instance)
        _, pin_out, inverting, kind = element_of(masters[instance])
        if kind == 'flop':
            flops += 1
            if members is not None:
                members.append(instance)
        else:
            latches += 1
        inverted ^= inverting
        net = net_of.get((instance, pin_out))
        if net is None:
            return flops, latches, inverted, f'{unescape(instance)} has no {pin_out} net'


def taken_spares(path):
    """Instance names of a taken-spares list, one a line, with # comments."""
    with open(path) as handle:
        return {line.split('#', 1)[0].strip() for line in handle} - {''}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('--chains', type=int, default=16)
    parser.add_argument('--list', help='chain list to write')
    parser.add_argument('--include', help='SystemVerilog include with the chain lengths and inversions to write')
    parser.add_argument('--taken', help='list of spares taken by a metal-only change, one instance a line')
    args = parser.parse_args()

    try:
        taken = taken_spares(args.taken) if args.taken else set()
    except OSError as error:
        print(f'FAIL {error}')
        return 1

    try:
        masters, nets, pin_nets, net_of = read_design(args.def_file)
    except DefError as error:
        print(f'FAIL {error}')
        return 1

    members = [[] for _ in range(args.chains)]
    results = [trace(chain, masters, nets, pin_nets, net_of, members[chain]) for chain in range(args.chains)]

    # Spare flops stay off the chains unless a change lists them as taken, and a taken one on a chain
    # counts with the scan flops.
    spares = {name for name, master in masters.items() if SCAN_FLOP.match(master) and name.startswith('spare_')}
    on_chains = {name for chain in members for name in chain}
    taken_on = on_chains & spares & taken
    stray = sorted(on_chains & spares - taken)
    scan_flops = sum(1 for name, master in masters.items() if SCAN_FLOP.match(master) and name not in spares)
    scan_flops += len(taken_on)
    failures = 0
    print(f'{"chain":>5} {"flops":>6} {"latches":>7} {"inverts":>7}')
    for chain, (flops, latches, inverted, problem) in enumerate(results):
        print(f'{chain:>5} {flops:>6} {latches:>7} {"yes" if inverted else "no":>7}' + (f'  FAIL {problem}' if problem else ''))
        failures += problem is not None
    chained = sum(result[0] for result in results) - len(stray)
    lengths = [result[0] for result in results]
    print(f'{chained} of {scan_flops} scan flops on {args.chains} chains, lengths {min(lengths)} to {max(lengths)}, '
          f'{len(spares - on_chains)} spare flops off them' + (f', {len(taken_on)} taken spare flops on them' if taken else ''))
    if chained != scan_flops:
        print(f'FAIL {scan_flops - chained} scan flops are on no chain')
        failures += 1
    if stray:
        chain_of = {name: chain for chain, names in enumerate(members) for name in names}
        shown = ', '.join(f'{unescape(name)} on chain {chain_of[name]}' for name in stray[:3])
        print(f'FAIL {len(stray)} spare flops not listed as taken are on a chain ({shown})')
        failures += 1
    if max(lengths) - min(lengths) > 1:
        print('FAIL chains differ in length by more than one flop')
        failures += 1
    if failures:
        return 1

    if args.list:
        with open(args.list, 'w') as handle:
            handle.write('chain flops latches inverted\n')
            for chain, (flops, latches, inverted, _) in enumerate(results):
                handle.write(f'{chain} {flops} {latches} {int(inverted)}\n')
    if args.include:
        with open(args.include, 'w') as handle:
            handle.write(f'localparam int CHAINS = {args.chains};\n')
            handle.write(f'localparam int CHAIN_FLOPS [CHAINS] = \'{{{", ".join(str(r[0]) for r in results)}}};\n')
            handle.write(f'localparam bit CHAIN_INVERTS [CHAINS] = \'{{{", ".join(str(int(r[2])) for r in results)}}};\n')
    print('PASS every chain runs from its scan_in to its scan_out')
    return 0


if __name__ == '__main__':
    sys.exit(main())
