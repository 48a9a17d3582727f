#!/usr/bin/env python3
import argparse
import re
import sys

from def_parse import DefError
from scan_chains import read_design

BUFFER = re.compile(r'^(BUF|HB)\w*_ASAP7')
INVERTER = re.compile(r'^(CK)?INV\w*x\d+\w*_ASAP7')
CLOCK_GATE = re.compile(r'^ICGx\d+\w*_ASAP7')
SRAM = 'fakeram_256x64'


def driver(net, nets, masters):
    for instance, pin in nets[net]:
        if instance == 'PIN':
            continue
        master = masters[instance]
        if pin in ('Y', 'GCLK', 'QN', 'Q', 'CON', 'SN', 'H', 'L'):
            return instance, pin
    return None


# The net behind a chain of buffers and inverters, the port if it reaches one, and whether the
# chain inverts.
def source(net, nets, masters, net_of):
    seen = set()
    inverted = False
    while net not in seen:
        seen.add(net)
        ports = [pin for instance, pin in nets[net] if instance == 'PIN']
        found = driver(net, nets, masters)
        if found is None:
            return net, ports[0] if ports else None, inverted
        instance, pin = found
        master = masters[instance]
        if INVERTER.match(master):
            inverted = not inverted
        elif not BUFFER.match(master):
            return net, None, inverted
        net = net_of.get((instance, 'A'))
        if net is None:
            return None, None, inverted
    raise DefError(f'loop of buffers at net {net}')


def check(path):
    masters, nets, pin_nets, net_of = read_design(path)
    srams = sorted(name for name, master in masters.items() if master == SRAM)
    if not srams:
        raise DefError(f'{path}: no {SRAM} instance')
    failures = []
    for sram in srams:
        clock = net_of.get((sram, 'clk'))
        enable = net_of.get((sram, 'ce_in'))
        if clock is None or enable is None:
            failures.append(f'{sram}: clock or chip enable unconnected')
            continue

        # clock pin back through buffers to a clock gate
        gate = None
        net = clock
        for _ in range(8):
            found = driver(net, nets, masters)
            if found is None:
                break
            instance, pin = found
            if CLOCK_GATE.match(masters[instance]):
                gate = instance
                break
            if not BUFFER.match(masters[instance]):
                break
            net = net_of.get((instance, 'A'))
            if net is None:
                break
        if gate is None:
            failures.append(f'{sram}: clock pin is not driven through buffers by a clock gate')
            continue

        gate_enable = net_of.get((gate, 'ENA'))
        gate_test = net_of.get((gate, 'SE'))
        if gate_enable is None or gate_test is None:
            failures.append(f'{sram}: gate {gate} has an unconnected enable')
            continue
        enable_root = source(enable, nets, masters, net_of)
        gate_root = source(gate_enable, nets, masters, net_of)
        if enable_root[0] is None or enable_root != gate_root:
            failures.append(f'{sram}: gate {gate} enable comes from {gate_root[0]}, the chip enable from {enable_root[0]}')
        _, test_port, test_inverted = source(gate_test, nets, masters, net_of)
        if test_port != 'scan_en' or test_inverted:
            failures.append(f'{sram}: gate {gate} test enable is not scan_en')
    return srams, failures


def main():
    parser = argparse.ArgumentParser(description='SRAM clock gates in a placed or routed DEF')
    parser.add_argument('def_file')
    args = parser.parse_args()
    try:
        srams, failures = check(args.def_file)
    except (DefError, OSError, KeyError, ValueError) as error:
        print(f'SRAM GATES FAIL {args.def_file}: {error}')
        return 1
    for failure in failures:
        print(f'SRAM GATES FAIL {failure}')
    verdict = 'FAIL' if failures else 'PASS'
    print(f'SRAM GATES {verdict} {len(srams)} SRAMs, {len(failures)} without their own gate on the chip enable and scan_en')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
