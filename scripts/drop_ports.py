#!/usr/bin/env python3
"""Copy a flat netlist, turning some output ports of its top module into internal wires."""
import argparse
import re
import sys


def drop_port(text, port, source):
    # PORT LIST
    # Only the first module is edited. Its port list ends at the first semicolon.
    start = re.search(r'^\s*module\s+\S+\s*\(', text, re.M)
    if not start:
        sys.exit(f'{source}: no module found')
    end = text.index(';', start.end())
    close = text.rindex(')', start.end(), end)
    names = [name.strip() for name in text[start.end():close].split(',')]
    if port not in names:
        sys.exit(f'{source}: no port {port}')
    kept = ',\n    '.join(name for name in names if name != port)

    # DECLARATION
    body = text[end + 1:]
    declaration = re.compile(r'^(\s*)output(\s*(?:\[[^\]]*\])?)\s*' + re.escape(port) + r'\s*;', re.M)
    body, count = declaration.subn(lambda match: f'{match.group(1)}wire{match.group(2)} {port};', body, count=1)
    if count != 1:
        sys.exit(f'{source}: no output declaration of {port}')
    return text[:start.end()] + kept + text[close:end + 1] + body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--port', action='append', default=[], help='output port to drop, repeatable')
    parser.add_argument('-o', '--output', required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    for port in args.port:
        text = drop_port(text, port, args.netlist)
    with open(args.output, 'w') as handle:
        handle.write(text)


if __name__ == '__main__':
    main()
