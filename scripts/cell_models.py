#!/usr/bin/env python3
import argparse
import glob
import gzip
import re
import sys

INSTANCE = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\((.*)$')
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule', 'reg', 'supply0', 'supply1'}
GROUP = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?(.*?)"?\s*;\s*$')
MODULE = re.compile(r'^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)', re.M)

# The state changes one picosecond after its edge. With zero-delay cells, a flop behind a clock gate sees its edge
# some delta cycles late and would take the new value of a flop on the ungated clock.
STATE_DELAY = '#1'


class ModelError(Exception):
    pass


# NETLIST
def netlist_cells(path):
    """{master: True if some instance connects a pin}."""
    cells = {}
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            connected = not match.group(3).strip().startswith(')')
            cells[match.group(1)] = cells.get(match.group(1), False) or connected
    if not cells:
        raise ModelError(f'{path}: no cell instances')
    return cells


# LIBERTY
def read_liberty(paths, wanted):
    """{cell: {'pins': [(name, direction, function)], 'ff': {...}, 'latch': {...}, 'statetable': bool}}."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            stack = []
            cell = None
            for line in handle:
                if cell is None:
                    stripped = line.lstrip()
                    if stripped.startswith('cell'):
                        match = GROUP.match(line)
                        if match and match.group(1) == 'cell' and match.group(2) in wanted and match.group(2) not in cells:
                            cell = {'pins': [], 'ff': None, 'latch': None, 'statetable': False}
                            stack = ['cell']
                            cells[match.group(2)] = cell
                    continue
                match = GROUP.match(line)
                opens = line.count('{')
                if match:
                    group, arguments = match.group(1), match.group(2).replace('"', '').strip()
                    stack.append(group)
                    opens -= 1
                    if len(stack) == 2 and group == 'pin':
                        cell['pins'].append({'name': arguments, 'direction': None, 'function': None})
                    elif len(stack) == 2 and group in ('ff', 'latch'):
                        cell[group] = {'variables': [name.strip() for name in arguments.split(',')]}
                    elif len(stack) == 2 and group == 'statetable':
                        cell['statetable'] = True
                else:
                    match = ATTRIBUTE.match(line)
                    if match and len(stack) == 2:
                        key, value = match.groups()
                        if stack[-1] == 'pin' and key in ('direction', 'function'):
                            cell['pins'][-1][key] = value
                        elif stack[-1] in ('ff', 'latch'):
                            cell[stack[-1]][key] = value
                    elif match and len(stack) == 1 and match.group(1) == 'clock_gating_integrated_cell':
                        cell['statetable'] = True
                stack.extend(['group'] * opens)
                for _ in range(line.count('}')):
                    stack.pop()
                    if not stack:
                        cell = None
                        break
    return cells


# BOOLEAN FUNCTIONS
TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


def verilog_expression(text, names):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ModelError(f'cannot read "{text}" at "{text[position:]}"')
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def alternative():
        terms = [conjunction()]
        while peek() in ('+', '|'):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else '(' + ' | '.join(terms) + ')'

    def conjunction():
        factors = [exclusive()]
        while peek() is not None and peek() not in ('+', '|', ')'):
            if peek() in ('*', '&'):
                take()
            factors.append(exclusive())
        return factors[0] if len(factors) == 1 else '(' + ' & '.join(factors) + ')'

    def exclusive():
        operands = [negation()]
        while peek() == '^':
            take()
            operands.append(negation())
        return operands[0] if len(operands) == 1 else '(' + ' ^ '.join(operands) + ')'

    def negation():
        if peek() == '!':
            take()
            return '(~' + negation() + ')'
        value = primary()
        while peek() == "'":
            take()
            value = '(~' + value + ')'
        return value

    def primary():
        token = take()
        if token == '(':
            value = alternative()
            if take() != ')':
                raise ModelError(f'unbalanced "{text}"')
            return value
        if token in ('0', '1'):
            return f"1'b{token}"
        if token is None or token not in names:
            raise ModelError(f'unknown name {token} in "{text}"')
        return token

    result = alternative()
    if peek() is not None:
        raise ModelError(f'cannot read "{text}" from "{peek()}"')
    return result


# MODELS
# An integrated clock gate is given by a state table, which is not read. Every one of the kit's
# has the same pins, with the latch's internal IQ listed as a pin, and the same positive-edge
# latch ahead of the AND.
CLOCK_GATE_PINS = {'GCLK', 'ENA', 'SE', 'CLK', 'IQ'}
CLOCK_GATE_BODY = '''  reg enable_latch;
  /* verilator lint_off LATCH */
  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latch = ENA | SE;
  end
  /* verilator lint_on LATCH */
  assign GCLK = CLK & enable_latch;'''


def model(name, cell):
    if cell['statetable'] and name.startswith('ICG') and {pin['name'] for pin in cell['pins']} == CLOCK_GATE_PINS:
        return '\n'.join([f'module {name} (GCLK, ENA, SE, CLK);', '  output GCLK;', '  input ENA;', '  input SE;',
                          '  input CLK;', CLOCK_GATE_BODY, 'endmodule'])
    if cell['statetable']:
        raise ModelError(f'{name} is described by a state table; give its model with --provided')
    pins = cell['pins']
    inputs = [pin['name'] for pin in pins if pin['direction'] == 'input']
    outputs = [pin for pin in pins if pin['direction'] == 'output']
    if not outputs or any(pin['direction'] not in ('input', 'output') for pin in pins):
        raise ModelError(f'{name} has pins that are not plain inputs and outputs')
    lines = [f'module {name} ({", ".join(pin["name"] for pin in outputs + [p for p in pins if p["direction"] == "input"])});']
    for pin in outputs:
        lines.append(f'  output {pin["name"]};')
    for pin_name in inputs:
        lines.append(f'  input {pin_name};')

    names = set(inputs)
    storage = cell['ff'] or cell['latch']
    if cell['ff'] and cell['latch']:
        raise ModelError(f'{name} has both a flop and a latch')
    if storage:
        state, inverse = storage['variables']
        names |= {state, inverse}
        lines.append(f'  reg {state};')
        lines.append(f'  wire {inverse} = ~{state};')
        if cell['ff']:
            lines.extend(flop_body(name, storage, set(inputs), state))
        else:
            lines.extend(latch_body(name, storage, set(inputs), state))

    for pin in outputs:
        if not pin['function']:
            raise ModelError(f'{name}: output {pin["name"]} has no function')
        lines.append(f'  assign {pin["name"]} = {verilog_expression(pin["function"], names)};')
    lines.append('endmodule')
    return '\n'.join(lines)


def flop_body(name, flop, inputs, state):
    for key in ('clocked_on', 'next_state'):
        if key not in flop:
            raise ModelError(f'{name}: flop without {key}')
    unknown = set(flop) - {'variables', 'clocked_on', 'next_state', 'clear', 'preset', 'clear_preset_var1',
                           'clear_preset_var2', 'power_down_function'}
    if unknown:
        raise ModelError(f'{name}: flop attributes {", ".join(sorted(unknown))} are not modelled')
    lines = [f'  wire state_clock = {verilog_expression(flop["clocked_on"], inputs)};',
             f'  wire state_next = {verilog_expression(flop["next_state"], inputs)};']
    events = ['posedge state_clock']
    branches = []
    if 'clear' in flop and 'preset' in flop:
        both = {'L': "1'b0", 'H': "1'b1", 'X': "1'bx"}.get(flop.get('clear_preset_var1'))
        if both is None:
            raise ModelError(f'{name}: clear_preset_var1 {flop.get("clear_preset_var1")} is not modelled')
        branches.append(f'if (state_clear && state_preset) {state} <= {STATE_DELAY} {both};')
    for key, value in (('clear', "1'b0"), ('preset', "1'b1")):
        if key in flop:
            lines.append(f'  wire state_{key} = {verilog_expression(flop[key], inputs)};')
            events.append(f'posedge state_{key}')
            branches.append(f'if (state_{key}) {state} <= {STATE_DELAY} {value};')
    branches.append(f'{state} <= {STATE_DELAY} state_next;')
    lines.append(f'  always @({" or ".join(events)})')
    lines.append('    ' + '\n    else '.join(branches))
    return lines


def latch_body(name, latch, inputs, state):
    unknown = set(latch) - {'variables', 'enable', 'data_in', 'power_down_function'}
    if unknown or 'enable' not in latch or 'data_in' not in latch:
        raise ModelError(f'{name}: only latches with enable and data_in are modelled')
    return [f'  wire state_enable = {verilog_expression(latch["enable"], inputs)};',
            f'  wire state_data = {verilog_expression(latch["data_in"], inputs)};',
            '  always @(state_enable or state_data)',
            f'    if (state_enable) {state} <= {STATE_DELAY} state_data;']


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--lib', action='append', default=[], help='Liberty file or pattern, repeatable')
    parser.add_argument('--provided', action='append', default=[], help='Verilog file whose modules are not generated')
    parser.add_argument('-o', '--output', required=True)
    args = parser.parse_args()

    try:
        cells = netlist_cells(args.netlist)
        provided = set()
        for path in args.provided:
            with open(path) as handle:
                provided.update(MODULE.findall(handle.read()))
        libs = sorted({path for pattern in args.lib for path in glob.glob(pattern)})
        if not libs:
            raise ModelError('no Liberty files match ' + ' '.join(args.lib))
        wanted = set(cells) - provided
        liberty = read_liberty(libs, wanted)

        models = []
        empty = []
        for name in sorted(wanted):
            if name in liberty:
                models.append(model(name, liberty[name]))
            elif not cells[name]:
                empty.append(name)
                models.append(f'module {name} ();\nendmodule')
            else:
                raise ModelError(f'{name} is in no Liberty file and no provided model')
    except (OSError, ModelError) as error:
        print(f'FAIL {error}')
        return 1

    with open(args.output, 'w') as handle:
        handle.write('`timescale 1ps/1ps\n\n')
        handle.write('\n\n'.join(models) + '\n')
    print(f'wrote {len(models)} cell models ({len(empty)} without pins) from {len(libs)} Liberty files, '
          f'{len(set(cells) & provided)} more from provided files')
    return 0


if __name__ == '__main__':
    sys.exit(main())
