#!/usr/bin/env python3
"""Plan a metal-only change on the spare cells of a routed netlist.

The patch (flow/spare_patch.txt) gives the new logic as spare gates and flip-flops over anchors:
nets of the routed netlist known by their function. A gate declared a node is placed in a group of
its own, for cones that need more gates of a kind than one group holds. Each anchor is found by simulating the routed
netlist on random vectors, and the copy nearest to the gate that takes it is used. The gates are
mapped onto the spare groups nearest to what they connect, every new flip-flop joins the scan
chain whose hop passes nearest, and the result is an OpenROAD Tcl script of pin moves only.
"""

import argparse
import math
import random
import re
import sys
from collections import defaultdict

import numpy

import eco_patch

SPARE_PINS = {
    'inv': ('sg13g2_inv_1', ['A'], 'Y'),
    'nand2': ('sg13g2_nand2_1', ['A', 'B'], 'Y'),
    'nor2': ('sg13g2_nor2_1', ['A', 'B'], 'Y'),
    'mux2': ('sg13g2_mux2_1', ['A0', 'A1', 'S'], 'X'),
    'xor2': ('sg13g2_xor2_1', ['A', 'B'], 'X'),
    'buf': ('sg13g2_buf_1', ['A'], 'X'),
}
GROUP_SLOTS = {'inv': ['inv_a', 'inv_b'], 'nand2': ['nand'], 'nor2': ['nor'], 'mux2': ['mux'],
               'xor2': ['xor'], 'buf': ['buf'], 'flop': ['flop']}
MAX_FANOUT = 8
WIDTH = 8192


def fail(message):
    sys.exit(f'spare_eco: {message}')


# libraries and netlist

def read_functions(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*{', text):
            depth, end = 0, len(text)
            for index in range(match.end() - 1, len(text)):
                if text[index] == '{':
                    depth += 1
                elif text[index] == '}':
                    depth -= 1
                    if depth == 0:
                        end = index
                        break
            body = text[match.end():end]
            sequential = bool(re.search(r'\b(ff|latch|statetable|ff_bank|latch_bank|memory)\s*\(', body)) \
                or 'clock_gating_integrated_cell' in body
            pins = {}
            for pin in re.finditer(r'\b(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*{', body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', chunk)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', chunk.split('pin (')[0].split('pin(')[0])
                pins[pin.group(1)] = (direction.group(1) if direction else 'input',
                                      function.group(1) if function else None)
            cells[match.group(1)] = {'pins': pins, 'sequential': sequential}
    return cells


def python_function(text):
    expression = text.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ').replace('^', ' ^ ')
    expression = re.sub(r'\b([A-Za-z_]\w*)\b', r'v["\1"]', expression)
    expression = re.sub(r'\b0\b', '0', expression)
    expression = re.sub(r'\b1\b', 'MASK', expression)
    return compile(f'({expression}) & MASK', text, 'eval')


class Netlist:
    def __init__(self, path, cells):
        self.ports, self.instances = eco_patch.read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            if cell not in cells:
                fail(f'no library cell {cell} for {name}')
            for pin, net in pins.items():
                direction = cells[cell]['pins'].get(pin, ('input', None))[0]
                if direction == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def sequential(self, name):
        return self.cells[self.instances[name][0]]['sequential']

    def order(self):
        """Combinational cells, each after the cells that drive its inputs."""
        if hasattr(self, '_order'):
            return self._order
        waiting = {}
        users = defaultdict(list)
        ready = []
        for name, (cell, pins) in self.instances.items():
            if self.cells[cell]['sequential']:
                continue
            count = 0
            for pin, net in pins.items():
                if self.cells[cell]['pins'].get(pin, ('input', None))[0] == 'output':
                    continue
                source = self.driver.get(net)
                if source and not self.sequential(source[0]):
                    count += 1
                    users[source[0]].append(name)
            waiting[name] = count
            if count == 0:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users[name]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(waiting):
            fail(f'{len(waiting) - len(order)} cells sit on combinational loops')
        compiled = []
        for name in order:
            cell, pins = self.instances[name]
            inputs, outputs = [], []
            for pin, net in pins.items():
                direction, function = self.cells[cell]['pins'].get(pin, ('input', None))
                if direction == 'output':
                    if function is None:
                        fail(f'{cell} has no function on {pin}')
                    outputs.append((net, python_function(function)))
                else:
                    inputs.append((pin, net))
            compiled.append((inputs, outputs))
        self._order = compiled
        return compiled

    def simulate(self, values):
        """Values of every net, from values of the ports and of sequential outputs (keyed by net)."""
        nets = defaultdict(int, values)
        for inputs, outputs in self.order():
            local = {pin: nets[net] for pin, net in inputs}
            for net, function in outputs:
                nets[net] = eval(function, {'MASK': MASK}, {'v': local})
        return nets


MASK = (1 << WIDTH) - 1


# placement

def read_def(path):
    units = 1000
    places = {}
    in_components = False
    for line in open(path):
        if line.startswith('UNITS DISTANCE MICRONS'):
            units = int(line.split()[3])
        elif line.startswith('COMPONENTS'):
            in_components = True
        elif line.startswith('END COMPONENTS'):
            break
        elif in_components:
            match = re.match(r'\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
            if match:
                name = match.group(1).replace('\\', '')
                places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# patch

def read_patch(path):
    anchors, clocks, flops, gates, drives, nodes = {}, {}, {}, {}, [], []
    for number, line in enumerate(open(path), 1):
        line = line.split('#', 1)[0].strip()
        if not line:
            continue
        words = line.split()
        kind = words[0]
        if kind == 'anchor' and len(words) >= 4 and words[2] in ('cube', 'like'):
            anchors[words[1]] = (words[2], words[3:])
        elif kind == 'clock' and len(words) == 3:
            clocks[words[1]] = words[2]
        elif kind == 'flop' and len(words) >= 3:
            flops[words[1]] = dict(word.split('=', 1) for word in words[2:])
        elif kind == 'gate' and len(words) >= 4 and words[2] in SPARE_PINS:
            gates[words[1]] = (words[2], dict(word.split('=', 1) for word in words[3:]))
        elif kind == 'drive' and len(words) == 3:
            drives.append((words[1], words[2]))
        elif kind == 'node' and len(words) == 2:
            nodes.append(words[1])
        else:
            fail(f'{path}:{number}: cannot read: {line}')
    for node in nodes:
        if node not in gates:
            fail(f'{path}: the node {node} is no gate')
    return anchors, clocks, flops, gates, drives, nodes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--synthesis', required=True)
    parser.add_argument('--points', required=True)
    parser.add_argument('--patch', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--scan-record', required=True)
    parser.add_argument('--out-dir', required=True)
    parser.add_argument('--leaf-arrival', required=True, help='clock arrival at each leaf of the trees (flow/clock_leaves.tcl)')
    parser.add_argument('--leaf-skew', type=float, default=0.05, help='largest arrival difference, in ns, between a new flop and its chain neighbours')
    parser.add_argument('--base-names', help='spare flip-flops of earlier changes and the registers they stand for')
    parser.add_argument('--seed', type=int, default=1)
    arguments = parser.parse_args()

    cells = read_functions(arguments.liberty)
    layout = Netlist(arguments.netlist, cells)
    places = read_def(arguments.def_file)
    anchors, clocks, flops, gates, drives, nodes = read_patch(arguments.patch)
    rng = random.Random(arguments.seed)

    # changed points against what the patch covers
    synthesis_ports, synthesis = eco_patch.read_netlist(arguments.synthesis)
    base_names = {}
    if arguments.base_names:
        for line in open(arguments.base_names):
            words = line.split('#', 1)[0].split()
            if words:
                if words[0] not in layout.instances:
                    fail(f'{arguments.base_names} names {words[0]}, which the routed netlist lacks')
                base_names[words[0]] = words[1]
    new_registers = [name for name, (cell, _) in synthesis.items()
                     if cells.get(cell, {}).get('sequential') and name not in layout.instances
                     and name not in base_names.values() and cell.startswith('sg13g2_')]
    points = set()
    listed_new = set()
    partial = None
    for line in open(arguments.points):
        line = line.split('#', 1)[0].split()
        if line and line[0] == 'partial':
            partial = (int(line[1]), int(line[2]))
        elif line and line[0] == 'register':
            points.add(f'{line[1]}/{line[2]}')
        elif line and line[0] == 'new_register':
            listed_new.add(line[1])
        elif line:
            fail(f'a changed point of kind {line[0]} is not taken: {" ".join(line)}')
    # points that rest on a new register were not compared by the equivalence run: add every
    # paired register whose input cone in the new synthesis reaches one
    synthesis_driver = {}
    for name, (cell, pins) in synthesis.items():
        for pin, net in pins.items():
            if cells[cell]['pins'].get(pin, ('input', None))[0] == 'output':
                synthesis_driver[net] = name
    for name, (cell, pins) in synthesis.items():
        if not cells[cell]['sequential'] or name in new_registers or name not in layout.instances:
            continue
        for pin in ('D',):
            seen, pending = set(), [pins.get(pin)]
            while pending:
                net = pending.pop()
                source = synthesis_driver.get(net)
                if source is None or source in seen:
                    continue
                seen.add(source)
                if source in new_registers:
                    points.add(f'{name}/{pin}')
                    break
                if not cells[synthesis[source][0]]['sequential']:
                    pending.extend(n for p, n in synthesis[source][1].items()
                                   if cells[synthesis[source][0]]['pins'].get(p, ('input',))[0] != 'output')
    if listed_new != set(new_registers):
        fail(f'the equivalence run lists the new registers {sorted(listed_new)}, the new synthesis has {sorted(new_registers)}')
    if set(flops) != set(new_registers):
        fail(f'the patch makes the registers {sorted(flops)}, the new synthesis adds {sorted(new_registers)}')

    # A drive on a register pin covers that point. A drive on a gate's input covers every register
    # pin that the gate reaches through logic, and must reach at least one changed point.
    covered = set()
    unlisted = set()
    for target, _ in drives:
        instance = target.rsplit('/', 1)[0]
        if instance not in layout.instances:
            fail(f'the patch drives {target}, which the routed netlist lacks')
        if layout.sequential(instance):
            covered.add(target)
            continue
        reached, seen, pending = set(), set(), [instance]
        while pending:
            name = pending.pop()
            if name in seen:
                continue
            seen.add(name)
            cell, pins = layout.instances[name]
            for pin, net in pins.items():
                if cells[cell]['pins'].get(pin, ('input', None))[0] != 'output':
                    continue
                for load, load_pin in layout.loads.get(net, []):
                    if layout.sequential(load):
                        reached.add(f'{load}/{load_pin}')
                    else:
                        pending.append(load)
        if not reached or (not partial and (not reached & points or reached - points)):
            fail(f'the patch drives {target}, which reaches {sorted(reached)}; the changed points are {sorted(points)}')
        covered |= reached & points
        unlisted |= reached - points
    if points - covered or (covered != points and not partial):
        fail(f'the patch covers {sorted(covered)}, the changed points are {sorted(points)}')
    if partial:
        print(f'spare_eco: the equivalence run listed {partial[1]} of {partial[0]} points that differ; the drives reach '
              f'the {len(points)} listed register pins and {len(unlisted)} more, which only the proof of the changed netlist judges')

    # spare groups of the routed netlist
    groups = defaultdict(dict)
    for name, (cell, pins) in layout.instances.items():
        match = re.match(r'(spare_\d\d_\d\d)_(inv_a|inv_b|nand|nor|mux|xor|buf|flop)$', name)
        if match:
            output = [net for pin, net in pins.items() if cells[cell]['pins'][pin][0] == 'output']
            if output and layout.loads.get(output[0]):
                continue
            groups[match.group(1)][match.group(2)] = name
    if not groups:
        fail('the routed netlist has no spare groups')
    group_places = {}
    for group, members in groups.items():
        points_of = [places[member] for member in members.values()]
        group_places[group] = (sum(p[0] for p in points_of) / len(points_of), sum(p[1] for p in points_of) / len(points_of))

    # where each net can be joined: its driver and its loads
    def net_places(net):
        found = []
        source = layout.driver.get(net)
        if source and source[0] in places:
            found.append(places[source[0]])
        for load, _ in layout.loads.get(net, []):
            if load in places:
                found.append(places[load])
        return found

    def net_distance(net, where):
        found = net_places(net)
        return min(distance(where, place) for place in found) if found else math.inf

    # anchors by simulation
    sequential_outputs = {}
    for name, (cell, pins) in layout.instances.items():
        if cells[cell]['sequential']:
            for pin, net in pins.items():
                if cells[cell]['pins'].get(pin, ('input', None))[0] == 'output':
                    sequential_outputs[net] = (name, pin)
    free_inputs = [port for port, direction in layout.ports.items() if direction == 'input'] + list(sequential_outputs)

    def literal_net(word):
        inverted = word.startswith('!')
        word = word.lstrip('!')
        if word in layout.ports:
            return word, inverted
        matches = [name for name in layout.instances
                   if name == word or name.startswith(word + '$')]
        if len(matches) != 1:
            fail(f'the literal {word} names {len(matches)} registers')
        # a register that resets to 1 sits in a flop that resets to 0, holding the complement
        if re.search(r'\$_[A-Z]+_[PN][PN]1', matches[0]):
            inverted = not inverted
        return layout.instances[matches[0]][1]['Q'], inverted

    # Decoded fields (an address, a byte index) are rarely hit by even bits, so each bus takes, in
    # each vector, one of several densities of ones: sparse values reach the register map.
    buses = defaultdict(list)
    for net in free_inputs:
        buses[re.sub(r'\[\d+\]$', '', net)].append(net)
    generator = numpy.random.default_rng(arguments.seed)
    densities = numpy.array([0.5, 0.1, 0.03, 0.9])

    def packed(bits):
        return int.from_bytes(numpy.packbits(bits, bitorder='little').tobytes(), 'little')

    def random_values():
        values = {}
        for nets in buses.values():
            density = densities[generator.integers(0, len(densities), WIDTH)]
            for net in nets:
                values[net] = packed(generator.random(WIDTH) < density)
        return values

    anchor_nets = {}
    for anchor, (kind, words) in anchors.items():
        values = random_values()
        if kind == 'cube':
            literals = [literal_net(word) for word in words]
            for net, inverted in literals:
                values[net] = 0 if inverted else MASK
            if len(literals) == 1:
                values[literals[0][0]] = rng.getrandbits(WIDTH)
            else:
                # half the vectors meet the cube, the others miss it by one literal
                for bit in range(WIDTH):
                    if rng.random() < 0.5:
                        net, _ = literals[rng.randrange(len(literals))]
                        values[net] ^= 1 << bit
            result = layout.simulate(values)
            target = MASK
            for net, inverted in literals:
                target &= (~result[net] & MASK) if inverted else result[net]
        else:
            instance, pin = words[0].rsplit('/', 1)
            if instance not in layout.instances or pin not in layout.instances[instance][1]:
                fail(f'the anchor {anchor} names the pin {words[0]}, which the netlist lacks')
            result = layout.simulate(values)
            target = result[layout.instances[instance][1][pin]]
        if target in (0, MASK):
            fail(f'the anchor {anchor} is constant on the vectors')
        same = [net for net, value in result.items() if value == target]
        opposite = [net for net, value in result.items() if value == (~target & MASK)]
        if not same and not opposite:
            fail(f'no net of the routed netlist computes the anchor {anchor}')
        anchor_nets[anchor] = (same, opposite)
        print(f'spare_eco: anchor {anchor}: {len(same)} nets, {len(opposite)} complements')

    arrival = {}
    for line in open(arguments.leaf_arrival):
        words = line.split()
        if words and not words[0].startswith('#'):
            arrival[words[0]] = float(words[1])
    if not arrival:
        fail(f'{arguments.leaf_arrival} gives no leaf')

    # clock trees: leaf nets below each source
    clock_leaves = {}
    for clock, source in clocks.items():
        if source not in layout.instances:
            fail(f'the clock {clock} names {source}, which the netlist lacks')
        cell, pins = layout.instances[source]
        outputs = [net for pin, net in pins.items() if cells[cell]['pins'][pin][0] == 'output']
        leaves, pending = [], list(outputs)
        while pending:
            net = pending.pop()
            sinks = False
            for load, pin in layout.loads.get(net, []):
                load_cell = layout.instances[load][0]
                if cells[load_cell]['sequential']:
                    sinks = True
                elif re.match(r'sg13g2_(buf|clkbuf|inv|clkinv)', load_cell):
                    pending.extend(n for p, n in layout.instances[load][1].items()
                                   if cells[load_cell]['pins'][p][0] == 'output')
            if sinks:
                leaves.append(net)
        # a net that also feeds buffers sits higher in the tree, with an earlier arrival
        leaves = [leaf for leaf in leaves if leaf in arrival]
        if not leaves:
            fail(f'the clock {clock} reaches no register')
        clock_leaves[clock] = leaves

    # clusters: each flop with the gates behind its input, each drive with its gates
    def gate_inputs(name):
        return list(gates[name][1].values())

    def cluster_of(root):
        members, pending = [], [root]
        while pending:
            signal = pending.pop()
            if signal in gates and signal not in members and (signal not in nodes or signal == root):
                members.append(signal)
                pending.extend(gate_inputs(signal))
        return members

    def constant(signal):
        return signal in ('one', 'zero')

    clusters = []
    for flop, pins in flops.items():
        clusters.append((flop, cluster_of(pins['D'])))
    for target, signal in drives:
        clusters.append((target, [] if signal in nodes else cluster_of(signal)))
    for node in nodes:
        clusters.append((node, cluster_of(node)))
    claimed = defaultdict(set)
    for _, members in clusters:
        for member in members:
            claimed[member].add(id(members))
    shared = [member for member, owners in claimed.items() if len(owners) > 1]
    if shared:
        fail(f'gates shared between clusters: {shared}')

    # choice of group, then of the nets
    fanout_added = defaultdict(int)
    clock_of = {}
    tree_of = {}
    used = defaultdict(set)
    mapped = {}
    net_of = {}
    connections = []
    report = []
    new_nets = []

    def load_count(net):
        return len(layout.loads.get(net, [])) + fanout_added[net]

    def pick(candidates, where):
        best = None
        for net in candidates:
            if load_count(net) >= MAX_FANOUT:
                continue
            cost = net_distance(net, where)
            if best is None or cost < best[0]:
                best = (cost, net)
        return best

    def resolve(signal, where, needs_inverter):
        """A net for the signal near the place; an anchor found only inverted takes a spare inverter."""
        if signal in net_of:
            return net_of[signal], 0.0, False
        if signal.startswith('old:'):
            instance, pin = signal[4:].rsplit('/', 1)
            return layout.instances[instance][1][pin], net_distance(layout.instances[instance][1][pin], where), False
        if signal in anchors:
            same, opposite = anchor_nets[signal]
            best = pick(same, where)
            if best:
                return best[1], best[0], False
            best = pick(opposite, where)
            if best:
                return best[1], best[0], True
            fail(f'every net of the anchor {signal} has {MAX_FANOUT} loads')
        fail(f'the signal {signal} is not defined')

    def group_cost(group, members, flop, root):
        where = group_places[group]
        need = defaultdict(int)
        for member in members:
            need[gates[member][0]] += 1
        if flop:
            need['flop'] += 1
        inverters = 0
        cost = 0.0
        for member in members:
            for signal in gate_inputs(member):
                if signal in gates and signal in mapped:
                    # a node placed before: the wire to its group
                    cost += distance(where, group_places[mapped[signal][0]])
                    continue
                if signal in gates or constant(signal):
                    continue
                if signal in flops and signal not in net_of:
                    continue
                if signal in net_of:
                    cost += net_distance(net_of[signal], where) if net_of[signal] in layout.driver else \
                        distance(where, group_places[mapped[signal][0]]) if signal in mapped else 0.0
                    continue
                _, length, inverted = resolve(signal, where, True)
                cost += length
                inverters += inverted
            if 'one' in gate_inputs(member):
                inverters += 1
        if flop:
            for pin, signal in flops[flop].items():
                if pin == 'D' or constant(signal):
                    inverters += signal == 'one'
                    continue
                if signal in clocks:
                    best = pick(clock_leaves[signal], where)
                    cost += best[0] if best else math.inf
                else:
                    _, length, inverted = resolve(signal, where, True)
                    cost += length
                    inverters += inverted
        if flop:
            # the wire to each pin that the new register drives through a drive's gates
            for target, signal in drives:
                if any(flop in gate_inputs(member) for member in cluster_of(signal)):
                    cost += distance(where, places[target.rsplit('/', 1)[0]])
        elif root not in nodes:
            cost += distance(where, places[root.rsplit('/', 1)[0]])
            if not members and dict(drives)[root] == 'one':
                inverters += 1
        need['inv'] += inverters
        for kind, count in need.items():
            free = [slot for slot in GROUP_SLOTS[kind] if slot in groups[group] and slot not in used[group]]
            if len(free) < count:
                return math.inf
        return cost

    def take(group, kind):
        for slot in GROUP_SLOTS[kind]:
            if slot in groups[group] and slot not in used[group]:
                used[group].add(slot)
                return groups[group][slot]
        fail(f'group {group} has no free {kind}')

    def connect(instance, pin, net):
        connections.append((instance, pin, net))
        fanout_added[net] += 1

    def output_net(name):
        net = f'spare_eco_{name}'
        new_nets.append(net)
        return net

    def constant_one(group):
        inverter = take(group, 'inv')
        net = output_net(f'{inverter}_one')
        connections.append((inverter, 'Y', net))
        report.append((inverter, 'constant 1 (input tied low)', group))
        return net

    def input_net(signal, group, role):
        if signal == 'one':
            return constant_one(group)
        if signal == 'zero':
            # the group's own tie-low net
            return f'{group}_low0'
        where = group_places[group]
        if signal in flops or signal in nodes:
            if signal not in net_of:
                net_of[signal] = output_net(signal.replace('$', '_').replace('[', '_').replace(']', '_'))
            return net_of[signal]
        net, _, inverted = resolve(signal, where, True)
        if inverted:
            inverter = take(group, 'inv')
            inverted_net = output_net(f'{inverter}_{signal}')
            connect(inverter, 'A', net)
            connections.append((inverter, 'Y', inverted_net))
            report.append((inverter, f'inverts {net} into {signal} for {role}', group))
            return inverted_net
        return net

    # nodes first, in the patch's order, so that the clusters that take them see where they are
    order = [entry for entry in clusters if entry[0] in nodes] + \
        sorted((entry for entry in clusters if entry[0] not in nodes), key=lambda entry: entry[0] not in flops)
    for root, members in order:
        flop = root if root in flops else None
        costs = sorted((group_cost(group, members, flop, root), group) for group in groups)
        cost, group = costs[0]
        if math.isinf(cost):
            fail(f'no spare group can take the cluster of {root}')
        where = group_places[group]
        if flop:
            instance = take(group, 'flop')
            mapped[flop] = (group, instance)
            if flop not in net_of:
                net_of[flop] = output_net(flop.replace('$', '_').replace('[', '_').replace(']', '_'))
            connections.append((instance, 'Q', net_of[flop]))
            for pin, signal in flops[flop].items():
                if signal in clocks:
                    best = pick(clock_leaves[signal], where)
                    if best is None:
                        fail(f'every leaf of the clock {signal} has {MAX_FANOUT} loads')
                    connect(instance, pin, best[1])
                    clock_of[instance] = best[1]
                    tree_of[instance] = set(clock_leaves[signal])
                elif pin != 'D':
                    connect(instance, pin, input_net(signal, group, f'{flop} {pin}'))
            report.append((instance, f'register {flop}', group))
        for member in reversed(members):
            kind, pins = gates[member]
            instance = take(group, kind)
            mapped[member] = (group, instance)
            if member not in net_of:
                net_of[member] = output_net(member)
            for pin, signal in pins.items():
                connect(instance, pin, input_net(signal, group, member))
            connections.append((instance, SPARE_PINS[kind][2], net_of[member]))
            report.append((instance, f'{kind} {member}: ' + ' '.join(f'{p}={s}' for p, s in pins.items()), group))
        if flop:
            connect(mapped[flop][1], 'D', net_of[flops[flop]['D']] if flops[flop]['D'] in net_of
                    else input_net(flops[flop]['D'], group, f'{flop} D'))
        elif root in nodes:
            pass
        else:
            instance, pin = root.rsplit('/', 1)
            connections.append((instance, pin, net_of[members[0]] if members else input_net(dict(drives)[root], group, root)))

    # a spare cell of an earlier change whose pin a drive moves
    for target, signal in drives:
        instance, pin = target.rsplit('/', 1)
        match = re.match(r'(spare_\d\d_\d\d)_', instance)
        if match:
            report.append((instance, f'{pin} moved to {signal}', match.group(1)))

    # scan: each new flip-flop into the hop of a chain that passes nearest
    chain_of = {}
    record = [line.split() for line in open(arguments.scan_record) if line.startswith('chain')]
    firsts = {words[5].replace('\\', ''): int(words[1]) for words in record}

    def scan_source(instance):
        net = layout.instances[instance][1].get('SCD')
        while net is not None:
            source = layout.driver.get(net)
            if source is None:
                return None
            if cells[layout.instances[source[0]][0]]['sequential']:
                return source[0]
            pins = layout.instances[source[0]][1]
            inputs = [n for p, n in pins.items() if cells[layout.instances[source[0]][0]]['pins'][p][0] != 'output']
            if len(inputs) != 1:
                return None
            net = inputs[0]
        return None

    def clock_root(net):
        """The clock mux, port or undriven net above a clock net, through buffers and clock gates."""
        for _ in range(100):
            source = layout.driver.get(net)
            if source is None:
                return net
            cell, pins = layout.instances[source[0]]
            if re.match(r'sg13g2_(buf|clkbuf|inv|clkinv|dlygate)', cell):
                net = pins['A']
            elif re.match(r'sg13g2_s?lgcp', cell):
                net = pins['CLK']
            else:
                return source[0]
        fail(f'no clock root above {net}')

    hops = []
    all_hops = []
    for name, (cell, pins) in layout.instances.items():
        if cells[cell]['sequential'] and 'SCD' in pins and (not name.startswith('spare_') or name in base_names):
            source = scan_source(name)
            if source and 'SCD' in layout.instances[source][1]:
                all_hops.append((source, name))
                # a synchronizer's stages stay where the chain put them
                if '_sync.' not in source and '_sync.' not in name:
                    hops.append((source, name))
    if not hops:
        fail('no scan hop found in the netlist')
    successor = {source: sink for source, sink in all_hops}
    for first, chain in firsts.items():
        if first not in layout.instances:
            fail(f'the scan record starts chain {chain} at {first}, which the netlist lacks')
        current, seen = first, 0
        while current is not None:
            chain_of[current] = chain
            current = successor.get(current)
            seen += 1
            if seen > 100000:
                fail('a scan chain loops')
    lengths = {int(words[1]): int(words[3]) for words in record}
    counted = defaultdict(int)
    for name, chain in chain_of.items():
        counted[chain] += 1
    for chain, length in lengths.items():
        if counted[chain] != length:
            fail(f'chain {chain} has {counted[chain]} flip-flops in the netlist, the record says {length}')
    def neighbour_leaf(instance, sink, source):
        """The chain neighbours' leaf, or the leaf with room whose arrival lies nearest theirs."""
        leaves = [layout.instances[neighbour][1]['CLK'] for neighbour in (sink, source)]
        if clock_of[instance] in leaves:
            return clock_of[instance]
        for leaf in leaves:
            if leaf in tree_of[instance] and load_count(leaf) < MAX_FANOUT:
                return leaf
        if any(leaf not in arrival for leaf in leaves):
            return None
        best = None
        for leaf in tree_of[instance]:
            if load_count(leaf) >= MAX_FANOUT:
                continue
            # the nearest leaf within the skew: a far one adds its own wire's delay, which the
            # arrival at its first register does not show
            skew = max(abs(arrival[leaf] - arrival[other]) for other in leaves)
            key = (net_distance(leaf, places[instance]), round(skew, 3))
            if skew <= arguments.leaf_skew and (best is None or key < best[0]):
                best = (key, leaf)
        return best[1] if best else None

    scan_report = []
    taken_hops = set()
    for flop, (group, instance) in mapped.items():
        if flop not in flops:
            continue
        where = places[instance]
        domain = clock_root(clock_of[instance])
        best = None
        for source, sink in hops:
            if sink in taken_hops or source not in places or sink not in places:
                continue
            if clock_root(layout.instances[source][1]['CLK']) != domain or clock_root(layout.instances[sink][1]['CLK']) != domain:
                continue
            if not neighbour_leaf(instance, sink, source):
                continue
            added = distance(places[source], where) + distance(where, places[sink]) - distance(places[source], places[sink])
            if best is None or added < best[0]:
                best = (added, source, sink)
        if best is None:
            fail(f'no scan hop in the clock domain of {instance} with a clock leaf within {arguments.leaf_skew} ns of its neighbours')
        added, source, sink = best
        taken_hops.add(sink)
        sink_pins = layout.instances[sink][1]
        connect(instance, 'SCD', sink_pins['SCD'])
        fanout_added[sink_pins['SCD']] -= 1
        connections.append((sink, 'SCD', net_of[flop]))
        fanout_added[net_of[flop]] += 1
        enable = pick([net for net in anchor_nets.get('scan_enable', ([], []))[0]], where)
        if enable is None:
            fail('no scan enable net with room for a new flip-flop (anchor scan_enable)')
        connect(instance, 'SCE', enable[1])
        lengths[chain_of[sink]] += 1
        # The hop to the next flop has no logic, so the new flop takes the clock leaf of a chain
        # neighbour, or the leaf with room that the clock reaches nearest the same time: a like
        # arrival leaves no skew for hold to eat.
        leaf = neighbour_leaf(instance, sink, source)
        if leaf != clock_of[instance]:
            index = connections.index((instance, 'CLK', clock_of[instance]))
            fanout_added[clock_of[instance]] -= 1
            connections[index] = (instance, 'CLK', leaf)
            fanout_added[leaf] += 1
            clock_of[instance] = leaf
        scan_report.append((instance, flop, chain_of[sink], source, sink, added))

    # hops of every used spare to its fan-in and fan-out after the change
    final = {}
    for name, (cell, pins) in layout.instances.items():
        for pin, net in pins.items():
            final[(name, pin)] = net
    for instance, pin, net in connections:
        final[(instance, pin)] = net
    final_driver, final_loads = {}, defaultdict(list)
    for (name, pin), net in final.items():
        if cells[layout.instances[name][0]]['pins'].get(pin, ('input', None))[0] == 'output':
            final_driver[net] = name
        else:
            final_loads[net].append(name)
    pins_after = defaultdict(dict)
    for (name, pin), net in final.items():
        pins_after[name][pin] = net
    reach = {}
    for instance, _, _ in report:
        cell = layout.instances[instance][0]
        fan_in, fan_out = [], []
        for pin, net in pins_after[instance].items():
            if cells[cell]['pins'][pin][0] == 'output':
                fan_out += [distance(places[instance], places[load]) for load in final_loads.get(net, []) if load in places]
            else:
                source = final_driver.get(net)
                if source in places and not re.search(r'_tie\d$', source):
                    fan_in.append(distance(places[instance], places[source]))
        reach[instance] = (max(fan_in, default=0.0), max(fan_out, default=0.0))

    # outputs
    out = arguments.out_dir
    with open(f'{out}/spare_patch.tcl', 'w') as tcl:
        tcl.write('# generated by scripts/spare_eco.py from flow/spare_patch.txt and the routed netlist; do not edit\n')
        for net in new_nets:
            tcl.write(f'spare_net {{{net}}}\n')
        for instance, pin, net in connections:
            tcl.write(f'spare_move {{{instance}}} {pin} {{{net}}}\n')
    with open(f'{out}/scan_chains.txt', 'w') as scan:
        for words in record:
            chain = int(words[1])
            words[3] = str(lengths[chain])
            scan.write(' '.join(words) + '\n')
    with open(f'{out}/register_names.txt', 'w') as names:
        names.write('# generated by scripts/spare_eco.py: spare flip-flop, register of the new synthesis\n')
        for instance, register in base_names.items():
            names.write(f'{instance} {register}\n')
        for flop, (group, instance) in mapped.items():
            if flop in flops:
                names.write(f'{instance} {flop}\n')
    with open(f'{out}/spares_used.txt', 'w') as text:
        text.write('# generated by scripts/spare_eco.py: spare cell, group, what it does, longest hop to its fan-in and fan-out (um)\n')
        for instance, role, group in report:
            fan_in, fan_out = reach[instance]
            text.write(f'{instance} {group} fan-in {fan_in:.1f} fan-out {fan_out:.1f}: {role}\n')
        for instance, flop, chain, source, sink, added in scan_report:
            text.write(f'{instance} scan chain {chain} between {source} and {sink}, {added:.1f} um of added hop, '
                       f'clock leaf {clock_of[instance]}\n')
    with open(f'{out}/connections.txt', 'w') as text:
        for instance, pin, net in connections:
            text.write(f'{instance} {pin} {net}\n')
    print(f'spare_eco: {len(report)} spare cells used in {len({g for _, _, g in report})} groups, '
          f'{len(connections)} pin moves, {len(scan_report)} flip-flops into scan chains')


if __name__ == '__main__':
    main()
