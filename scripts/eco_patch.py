#!/usr/bin/env python3
"""Write the functional patch of a routed database as an OpenROAD Tcl script.

The changed points (registers' input pins and outputs that no longer match the new RTL) come from
the equivalence run of the new synthesis against the routed netlist. Their fan-in cones are taken
from the new synthesis up to registers, macros, clock gates and inputs, and copied with new names.
Registers, macros and ports keep their names, so the cones' inputs are found by name in the routed
database; gate and net names of the two netlists have nothing in common.
"""

import argparse
import re
import sys
from collections import defaultdict


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*{', text):
            name = match.group(1)
            depth = 0
            end = match.end() - 1
            for index in range(match.end() - 1, len(text)):
                if text[index] == '{':
                    depth += 1
                elif text[index] == '}':
                    depth -= 1
                    if depth == 0:
                        end = index
                        break
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r'\b(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*{[^{}]*?direction\s*:\s*"?(\w+)"?', body):
                pins[pin.group(1)] = pin.group(2)
            sequential = bool(re.search(r'\b(ff|latch|statetable|ff_bank|latch_bank|memory)\s*\(', body))
            cells[name] = {'pins': pins, 'sequential': sequential}
    return cells


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    module = re.search(r'\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b', text, re.S)
    if not module:
        sys.exit(f'eco_patch: no module in {path}')
    body = module.group(3)
    if re.search(r'\bassign\b', body):
        sys.exit(f'eco_patch: {path} has assign statements, which this reader does not take')
    ports = {}
    instances = {}
    for statement in split_statements(body):
        words = statement.split(None, 1)
        if not words:
            continue
        if words[0] in ('input', 'output', 'inout'):
            declared = re.match(r'(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)', statement, re.S)
            for name in declared.group(5).split(','):
                name = name.strip()
                if declared.group(2):
                    high, low = int(declared.group(3)), int(declared.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f'{name}[{bit}]'] = declared.group(1)
                else:
                    ports[name] = declared.group(1)
            continue
        if words[0] in ('wire', 'reg', 'supply0', 'supply1'):
            continue
        instance = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, re.S)
        if not instance:
            sys.exit(f'eco_patch: cannot read the statement: {statement[:120]}')
        cell, name, connections = instance.groups()
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+|[^()\s]*)\s*\)', connections):
            if net.startswith('{'):
                # a bus, most significant bit first
                bits = [bit.strip() for bit in net[1:-1].split(',')]
                nets = [(f'{pin}[{len(bits) - 1 - index}]', bit) for index, bit in enumerate(bits)]
            else:
                nets = [(pin, net)]
            for bit_pin, bit_net in nets:
                if not bit_net:
                    continue
                if re.match(r"\d+'[bh]", bit_net):
                    sys.exit(f'eco_patch: constant {bit_net} on {name}/{bit_pin} is not taken')
                pins[bit_pin] = plain_name(bit_net)
        instances[plain_name(name)] = (cell, pins)
    return ports, instances


def split_statements(body):
    statement = []
    escaped = False
    for character in body:
        if escaped:
            statement.append(character)
            if character.isspace():
                escaped = False
            continue
        if character == '\\':
            escaped = True
            statement.append(character)
            continue
        if character == ';':
            yield ''.join(statement).strip()
            statement = []
        else:
            statement.append(character)


def plain_name(name):
    name = name.strip()
    if name.startswith('\\'):
        return name[1:]
    return name


def read_points(path):
    points = []
    for line in open(path):
        line = line.split('#', 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if fields[0] == 'register' and len(fields) == 3:
            points.append(('register', fields[1], fields[2]))
        elif fields[0] == 'output' and len(fields) == 2:
            points.append(('output', fields[1], None))
        else:
            sys.exit(f'eco_patch: cannot read the changed point: {line}')
    return points


def tcl_word(text):
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True, help='netlist of the new RTL')
    parser.add_argument('--points', required=True, help='changed points')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--prefix', default='eco')
    parser.add_argument('--out', required=True, help='Tcl patch')
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    ports, instances = read_netlist(arguments.netlist)
    points = read_points(arguments.points)
    if not points:
        sys.exit('eco_patch: no changed point')

    driver = {}
    for name, (cell, pins) in instances.items():
        if cell not in cells:
            sys.exit(f'eco_patch: {name} is a {cell}, which no library has')
        for pin, net in pins.items():
            direction = cells[cell]['pins'].get(pin, cells[cell]['pins'].get(pin.split('[')[0]))
            if direction is None:
                sys.exit(f'eco_patch: {cell} has no pin {pin}')
            if direction == 'output':
                if net in driver:
                    sys.exit(f'eco_patch: net {net} has two drivers')
                driver[net] = (name, pin)
    for port, direction in ports.items():
        if direction == 'input':
            driver[port] = ('', port)

    cone = []
    inside = set()
    boundary = {}
    roots = []
    for kind, name, pin in points:
        if kind == 'register':
            if name not in instances:
                sys.exit(f'eco_patch: the new netlist has no register {name}')
            pins = instances[name][1]
            if pin not in pins:
                sys.exit(f'eco_patch: {name} has no connection on {pin} in the new netlist')
            root = pins[pin]
        else:
            if ports.get(name) != 'output':
                sys.exit(f'eco_patch: the new netlist has no output {name}')
            root = name
        roots.append((kind, name, pin, root))
        pending = [root]
        while pending:
            net = pending.pop()
            if net not in driver:
                sys.exit(f'eco_patch: net {net} of the new netlist has no driver')
            source, source_pin = driver[net]
            if source == '':
                boundary[net] = ('port', source_pin, None)
                continue
            cell = instances[source][0]
            if cells[cell]['sequential'] or not cells[cell]['pins']:
                boundary[net] = ('pin', source, source_pin)
                continue
            if source in inside:
                continue
            inside.add(source)
            cone.append(source)
            for pin_name, input_net in instances[source][1].items():
                if cells[cell]['pins'].get(pin_name) == 'input':
                    pending.append(input_net)

    internal = {}
    for name in cone:
        for pin, net in instances[name][1].items():
            if cells[instances[name][0]]['pins'].get(pin) == 'output':
                internal[net] = f'{arguments.prefix}_net_{len(internal)}'

    lines = ['# generated by scripts/eco_patch.py from the new synthesis and its changed points; do not edit', '']
    lines.append(f'set eco_points {{}}')
    for kind, name, pin, root in roots:
        lines.append(f'lappend eco_points [list {kind} {tcl_word(name)} {tcl_word(pin or "")}]')
    lines.append('')
    lines.append('# inputs of the cones, by name in the routed database')
    boundary_names = {}
    for index, (net, (kind, name, pin)) in enumerate(sorted(boundary.items())):
        variable = f'boundary_{index}'
        boundary_names[net] = variable
        if kind == 'port':
            lines.append(f'set {variable} [eco_port_net {tcl_word(name)}]')
        else:
            lines.append(f'set {variable} [eco_pin_net {tcl_word(name)} {pin}]')
    lines.append('')
    lines.append('# cone nets and cells')
    for net, new_name in internal.items():
        lines.append(f'set net_{new_name} [eco_net {new_name}]')
    for index, name in enumerate(cone):
        cell, pins = instances[name]
        new_name = f'{arguments.prefix}_cell_{index}'
        lines.append(f'set cell [eco_cell {cell} {new_name}]')
        for pin, net in sorted(pins.items()):
            if net in internal:
                reference = f'$net_{internal[net]}'
            elif net in boundary_names:
                reference = f'${boundary_names[net]}'
            else:
                sys.exit(f'eco_patch: net {net} of {name} is neither in the cone nor at its edge')
            lines.append(f'eco_connect $cell {pin} {reference}')
    lines.append('')
    lines.append('# the changed points onto their new cones')
    for kind, name, pin, root in roots:
        if root in internal:
            reference = f'$net_{internal[root]}'
        else:
            reference = f'${boundary_names[root]}'
        if kind == 'register':
            lines.append(f'eco_move_pin {tcl_word(name)} {pin} {reference}')
        else:
            lines.append(f'eco_move_output {tcl_word(name)} {reference}')
    open(arguments.out, 'w').write('\n'.join(lines) + '\n')

    counts = defaultdict(int)
    for name in cone:
        counts[instances[name][0]] += 1
    print(f'eco_patch: {len(roots)} changed points, {len(cone)} cells in their cones, '
          f'{len(boundary)} cone inputs, {len(internal)} new nets')
    for cell, count in sorted(counts.items()):
        print(f'  {cell} {count}')


if __name__ == '__main__':
    main()
