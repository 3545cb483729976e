#!/usr/bin/env python3
"""Port-only Verilog modules for library cells that the lint reads as black boxes."""
import re
import sys


def cells(liberty, names):
    text = open(liberty).read()
    found = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = match.group(1)
        if name not in names:
            continue
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r'[{}]').search(text, position)
            depth += 1 if brace.group() == '{' else -1
            position = brace.end()
        body = text[match.end():position]
        ports = []
        for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*?bus_type\s*:\s*"?(\w+)"?', body):
            ports.append((bus.group(1), 'bus', bus.group(2)))
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*[^{}]*?direction\s*:\s*"?(\w+)"?', body):
            ports.append((pin.group(1), pin.group(2), None))
        found[name] = (ports, text)
    return found


def width(text, bus_type):
    match = re.search(r'type\s*\(\s*"?%s"?\s*\)\s*\{[^}]*?bit_width\s*:\s*(\d+)' % bus_type, text)
    return int(match.group(1))


def main():
    output = sys.argv[1]
    names = set(sys.argv[2].split())
    lines = ['// Port-only models of library cells, written by tools/lint_stubs.py']
    for liberty in sys.argv[3:]:
        for name, (ports, text) in cells(liberty, names).items():
            declarations = []
            for port, direction, bus_type in ports:
                if direction == 'bus':
                    continue
                if '[' in port or direction not in ('input', 'output'):
                    continue
                declarations.append('    %s wire %s' % ('input' if direction == 'input' else 'output', port))
            for port, direction, bus_type in ports:
                if direction != 'bus':
                    continue
                bits = width(text, bus_type)
                pin_direction = re.search(r'\bbus\s*\(\s*"?%s"?\s*\)\s*\{.*?direction\s*:\s*"?(\w+)"?' % port,
                                          text, re.S).group(1)
                declarations.append('    %s wire [%d:0] %s' % ('input' if pin_direction == 'input' else 'output',
                                                            bits - 1, port))
            lines.append('module %s (' % name)
            lines.append(',\n'.join(declarations))
            lines.append(');')
            lines.append('endmodule')
            names.discard(name)
    if names:
        sys.exit('no cell named %s in the libraries' % ' '.join(sorted(names)))
    open(output, 'w').write('\n'.join(lines) + '\n')


main()
