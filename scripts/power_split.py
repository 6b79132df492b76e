#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from collections import Counter, defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;.:=#]")

HOLD_NAME = re.compile(r"^hold\d+$")
TREE_NAME = re.compile(r"^\w+_tree_\d+_\d+$|^\w+_tree_root$|^\w+_repeater_\d+_\d+$|^\w+_port\d*$|^scan_out_(port|gate)_\d+$|^scan_hop\w*$|^scan_split_\d+$")
CHANGE_NAME = re.compile(r"^eco_cell_\d+$")
PREFIX = re.compile(r"^([A-Za-z_]+?)_?\d+$")

CLASSES = [
    ("macros", "macros", ["SRAM macros"]),
    ("clock", "clock tree", ["buffers, inverters and the clock mux", "clock gates", "clock wire"]),
    ("registers", "registers", ["flip-flops and latches"]),
    ("logic", "combinational logic", ["synthesis cells", "cells of release 1.1's functional change"]),
    ("hold", "hold cells", ["hold<N> cells of hold repair", "other buffers turned into delay cells"]),
    ("repair", "timing repair", ["added buffers and inverters", "gates remapped by repair", "resized synthesis cells"]),
    ("trees", "scan enable, reset and test ports", ["buffer trees, port buffers and scan output gates"]),
    ("spare", "spare cells, ties and fill", ["spare cells in use", "unused spare cells", "tie cells", "antenna and fill cells"]),
]

GROUPS = [
    ("lane array", ["u_core.u_lane_array."]),
    ("accumulate loops", ["u_core.u_accumulate_loop_"]),
    ("accumulator memories", ["u_core.u_accumulator_memories."]),
    ("code store and window", ["u_core.u_code_store.", "u_core.u_code_window."]),
    ("sample input and buffer", ["u_core.u_sample_input.", "u_core.u_sample_buffer."]),
    ("replay sequencer", ["u_core.u_replay_sequencer."]),
    ("profile drain", ["u_core.u_profile_drain."]),
    ("stream slice", ["g_stream_slice.", "m_axis_"]),
    ("ring node, bridge and registers", ["u_ring_node.", "u_ring_bridge.", "u_ring_registers."]),
    ("memory BIST", ["u_core.u_memory_bist.", "u_mbist_sync."]),
    ("clock, reset and test", ["u_core_reset_sync.", "u_ring_reset_sync."]),
    ("clock network", ["u_ring_clock_mux."]),
    ("other", []),
]

RULES = """\
Classes, in the order they are applied:
- macros: cells RM_IHPSG13_*.
- clock tree: traced from the ports {clocks} over the netlist, with pin directions from
  Liberty, through buffers, inverters, mux cells and integrated clock gates, down to the clock
  pins of registers and macros. Buffers, inverters, the mux and the gates keep their internal
  and leakage power in their own rows, and the switching power of every cell that drives a
  clock net is the clock wire.
- spare cells, ties and fill: fill, decap and antenna cells, tie cells, and instances named
  spare_*; a spare cell is in use when an output of it has a load.
- hold cells: instances named hold<N> and every sg13g2_dlygate* cell.
- registers: cells with a flip-flop or latch in Liberty, with the power of their clock pins.
- scan enable, reset and test ports: the placement's buffer trees (*_tree_<level>_<index>),
  with their roots and repeaters (*_tree_root, *_repeater_<level>_<index>), the test port
  buffers (*_port), the scan output gates and buffers (scan_out_*), scan hop buffers, and the
  buffers that take a load off a scan flop's Q at the fanout limit (scan_split_*).
- combinational logic: instances of the synthesis netlist at the cell that synthesis gave them,
  and the cells eco_cell_<N> that the functional change of release 1.1 added.
- timing repair: synthesis instances at another cell (resized; their whole power, since the
  part above the synthesized size is not separated), and the cells that the DEF marks as
  added by timing (SOURCE TIMING), split into buffers and inverters and other gates.
Every instance of the power table must fall in exactly one class, or the script fails.

Module groups: an instance with a hierarchical name goes by its module (prefixes below); the
clock tree is the clock network; the scan enable, reset and test cells go with the reset
synchronizers. A cell without a module name takes the group of the instances that it drives,
followed through other cells without a module name; a cell that drives only ports takes its
driver's group the same way. A cell that reaches several groups, an unused spare cell, a tie
without a module name and fill are other.
"""


def fail(message):
    sys.exit(f"power_split: {message}")


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def net_name(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.pins = {}
        self.ports = {}
        self.vectors = {}
        self.aliases = {}
        text = strip_comments(read_text(path))
        leftover = TOKEN.sub(" ", text).split()
        if leftover:
            fail(f"{path}: cannot read {' '.join(leftover[:5])}")
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.parse()

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            fail(f"{self.path}: ends inside a statement")
        if expected is not None and token != expected:
            fail(f"{self.path}: expected '{expected}', found '{token}' (token {self.position})")
        self.position += 1
        return token

    def parse(self):
        self.take("module")
        self.take()
        while self.take() != ";":
            pass
        while True:
            token = self.peek()
            if token is None:
                fail(f"{self.path}: no endmodule")
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                self.declaration()
            elif token == "assign":
                self.assignment()
            else:
                self.instance()
        if self.position + 1 != len(self.tokens):
            fail(f"{self.path}: more than one module")

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def declaration(self):
        kind = self.take()
        bits = self.range()
        while True:
            name = net_name(self.take())
            if bits:
                self.vectors[name] = bits
            if kind != "wire":
                for bit in self.expand(name, bits):
                    self.ports[bit] = kind
            if self.take() == ";":
                return

    @staticmethod
    def expand(name, bits):
        if not bits:
            return [name]
        high, low = bits
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        token = self.take()
        if token == "{":
            nets = []
            while True:
                nets.extend(self.expression())
                if self.take() == "}":
                    return nets
        if "'" in token:
            width = int(token.split("'")[0])
            return [None] * width
        if token == "(" or token in ",;)}":
            fail(f"{self.path}: unexpected '{token}' in a connection (token {self.position})")
        name = net_name(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                return self.expand(name, (high, low))
            self.take("]")
            return [f"{name}[{high}]"]
        return self.expand(name, self.vectors.get(name))

    def assignment(self):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            fail(f"{self.path}: assign of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            self.aliases[target] = source

    def instance(self):
        cell = self.take()
        if self.peek() == "#":
            fail(f"{self.path}: parameters on an instance of {cell}")
        name = net_name(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.cells:
            fail(f"{self.path}: instance {name} twice")
        self.cells[name] = cell
        self.pins[name] = pins


def read_liberty(paths):
    cells = {}
    group = re.compile(r"(\w+)\s*\(([^()]*)\)\s*\{|(\})|(\w+)\s*:\s*(\"[^\"]*\"|[^;{}\n]*?)\s*;")
    for path in paths:
        text = strip_comments(read_text(path))
        stack = []
        for match in group.finditer(text):
            if match.group(1):
                stack.append((match.group(1), match.group(2).strip().strip('"')))
                kind, name = stack[-1]
                if kind == "cell" and len(stack) == 2:
                    cells[name] = {"pins": {}, "functions": {}, "clocks": set(), "sequential": False, "gate": False}
                elif len(stack) >= 3 and stack[1][0] == "cell":
                    cell = cells[stack[1][1]]
                    if kind in ("ff", "latch") and len(stack) == 3:
                        cell["sequential"] = True
                continue
            if match.group(3):
                if not stack:
                    fail(f"{path}: unbalanced braces")
                stack.pop()
                continue
            if len(stack) < 2 or stack[1][0] != "cell":
                continue
            cell = cells[stack[1][1]]
            attribute, value = match.group(4), match.group(5).strip().strip('"')
            if len(stack) == 2 and attribute == "clock_gating_integrated_cell":
                cell["gate"] = True
            if len(stack) >= 3 and stack[2][0] in ("pin", "bus", "bundle"):
                pin = stack[-1][1] if stack[-1][0] == "pin" else stack[2][1]
                base = stack[2][1]
                if attribute == "direction":
                    cell["pins"][pin] = value
                    cell["pins"].setdefault(base, value)
                elif attribute == "function":
                    cell["functions"][pin] = value
                elif attribute == "clock" and value == "true":
                    cell["clocks"].add(pin)
        if stack:
            fail(f"{path}: unbalanced braces")
    if not cells:
        fail("no cells in the Liberty files")
    return cells


def single_input(cell):
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = cell["functions"].get(outputs[0], "").replace(" ", "")
    if function in (inputs[0], f"({inputs[0]})"):
        return "buffer"
    if function in (f"!{inputs[0]}", f"!({inputs[0]})", f"({inputs[0]})'", f"{inputs[0]}'", f"(!{inputs[0]})"):
        return "inverter"
    return None


def read_def(path):
    sources = {}
    cells = {}
    inside = False
    statement = ""
    for line in read_text(path).splitlines():
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        words = statement.split()
        statement = ""
        if len(words) < 3 or words[0] != "-":
            fail(f"{path}: cannot read the component '{' '.join(words[:4])}'")
        name = words[1].replace("\\", "")
        cells[name] = words[2]
        sources[name] = words[words.index("SOURCE") + 1] if "SOURCE" in words else "NONE"
    if not cells:
        fail(f"{path}: no COMPONENTS")
    return cells, sources


def read_power(path):
    rows = {}
    lines = read_text(path).splitlines()
    header = lines[0].split("\t") if lines else []
    expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    if header != expected:
        fail(f"{path}: header is {header}, not {expected}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: {len(fields)} fields")
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            fail(f"{path}:{number}: a power that is not a number")
        if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
            fail(f"{path}:{number}: a power that is not finite")
        # the table's columns are rounded to single precision, so each part keeps about 7 digits
        if abs(internal + switching + leakage - total) > 1e-6 * (abs(internal) + abs(switching) + abs(leakage)) + 1e-18:
            fail(f"{path}:{number}: internal, switching and leakage do not add up to the total")
        if fields[0] in rows:
            fail(f"{path}:{number}: instance {fields[0]} twice")
        rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        fail(f"{path}: no instances")
    return rows


def report_total(path):
    try:
        return float(json.loads(read_text(path))["figures"]["power_mw"])
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path}: no power figure ({error})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--report")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--synthesis", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", default=["clk", "ring_clk"])
    parser.add_argument("--layout", required=True)
    parser.add_argument("--command", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="", help="instance prefix of the core's top, such as u_corr.")
    parser.add_argument("--table", default="the sign-off power table", help="what the power table is, for the first line")
    arguments = parser.parse_args()
    module_groups = [(group, [arguments.prefix + prefix for prefix in prefixes]) for group, prefixes in GROUPS]

    power = read_power(arguments.instances)
    netlist = Netlist(arguments.netlist)
    synthesis = Netlist(arguments.synthesis).cells
    def_cells, sources = read_def(arguments.def_file)
    library = read_liberty(arguments.liberty)

    # the four inputs must describe one layout
    if set(def_cells) != set(netlist.cells):
        missing = sorted(set(def_cells) ^ set(netlist.cells))
        fail(f"the DEF and the netlist differ in {len(missing)} instances, such as {missing[0]}")
    if set(power) != set(netlist.cells):
        only_power = sorted(set(power) - set(netlist.cells))
        only_netlist = sorted(set(netlist.cells) - set(power))
        fail(f"the power table and the netlist differ: {len(only_power)} instances only in the table "
             f"{only_power[:3]}, {len(only_netlist)} only in the netlist {only_netlist[:3]}")
    for name, cell in netlist.cells.items():
        if def_cells[name] != cell or power[name][0] != cell:
            fail(f"{name} is {cell} in the netlist, {def_cells[name]} in the DEF and {power[name][0]} in the power table")
        if netlist.pins[name] and cell not in library:
            fail(f"no Liberty for {cell} ({name})")

    # drivers and loads of each net bit
    def root(net):
        seen = set()
        while net in netlist.aliases and net not in seen:
            seen.add(net)
            net = netlist.aliases[net]
        return net

    drivers = defaultdict(list)
    loads = defaultdict(list)
    for port, direction in netlist.ports.items():
        (drivers if direction == "input" else loads)[root(port)].append((None, port))
    for name, pins in netlist.pins.items():
        cell = library.get(netlist.cells[name])
        for pin, nets in pins.items():
            direction = cell["pins"].get(pin) if cell else None
            if direction not in ("input", "output", "inout"):
                fail(f"pin {pin} of {netlist.cells[name]} ({name}) has no direction in Liberty")
            for net in nets:
                if net is None:
                    continue
                net = root(net)
                if direction in ("output", "inout"):
                    drivers[net].append((name, pin))
                if direction in ("input", "inout"):
                    loads[net].append((name, pin))

    def outputs(name):
        cell = library[netlist.cells[name]]
        return [root(net) for pin, nets in netlist.pins[name].items() if cell["pins"][pin] == "output"
                for net in nets if net is not None]

    def inputs(name):
        cell = library[netlist.cells[name]]
        return [root(net) for pin, nets in netlist.pins[name].items() if cell["pins"][pin] == "input"
                for net in nets if net is not None]

    # clock network
    clock_cells = {}
    clock_nets = set()
    sinks = Counter()
    strays = []
    pending = []
    for clock in arguments.clocks:
        if netlist.ports.get(clock) != "input":
            fail(f"no input port {clock}")
        pending.append(root(clock))
    while pending:
        net = pending.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for name, pin in loads[net]:
            if name is None:
                strays.append(f"port {pin}")
                continue
            cell_name = netlist.cells[name]
            cell = library[cell_name]
            kind = None
            if cell["gate"] and pin in cell["clocks"]:
                kind = "gate"
            elif cell["sequential"] or cell_name.startswith("RM_IHPSG13_"):
                if pin in cell["clocks"]:
                    sinks["macro" if cell_name.startswith("RM_IHPSG13_") else "register"] += 1
                else:
                    strays.append(f"{name}/{pin}")
                continue
            elif single_input(cell):
                kind = "buffer"
            elif re.search(r"_mux\d", cell_name) and not pin.startswith("S"):
                kind = "mux"
            if kind is None:
                if cell["pins"] and all(direction == "input" for direction in cell["pins"].values()):
                    continue
                strays.append(f"{name}/{pin}")
                continue
            clock_cells[name] = kind
            pending.extend(outputs(name))
    for net in clock_nets:
        for name, pin in drivers[net]:
            if name is not None and name not in clock_cells:
                fail(f"clock net {net} has another driver, {name}/{pin}")

    # classes
    def spare_in_use(name):
        return any(loads[net] for net in outputs(name))

    classes = {}
    for name, cell_name in netlist.cells.items():
        cell = library.get(cell_name, {"sequential": False, "gate": False, "pins": {}, "functions": {}, "clocks": set()})
        if cell_name.startswith("RM_IHPSG13_"):
            classes[name] = ("macros", "SRAM macros")
        elif name in clock_cells:
            classes[name] = ("clock", "clock gates" if clock_cells[name] == "gate" else "buffers, inverters and the clock mux")
        elif re.match(r"sg13g2_(fill|decap|antenna)", cell_name):
            classes[name] = ("spare", "antenna and fill cells")
        elif re.match(r"sg13g2_tie(hi|lo)", cell_name):
            classes[name] = ("spare", "tie cells")
        elif name.startswith("spare_"):
            classes[name] = ("spare", "spare cells in use" if spare_in_use(name) else "unused spare cells")
        elif HOLD_NAME.match(name):
            classes[name] = ("hold", "hold<N> cells of hold repair")
        elif cell_name.startswith("sg13g2_dlygate"):
            classes[name] = ("hold", "other buffers turned into delay cells")
        elif cell["sequential"]:
            classes[name] = ("registers", "flip-flops and latches")
        elif TREE_NAME.match(name):
            classes[name] = ("trees", "buffer trees, port buffers and scan output gates")
        elif name in synthesis:
            if synthesis[name] == cell_name:
                classes[name] = ("logic", "synthesis cells")
            elif re.sub(r"_\d+$", "", synthesis[name]) == re.sub(r"_\d+$", "", cell_name):
                classes[name] = ("repair", "resized synthesis cells")
            else:
                fail(f"{name} is {synthesis[name]} in synthesis and {cell_name} in the layout: "
                     "is that the synthesis netlist of this layout?")
        elif sources[name] == "TIMING":
            kind = "added buffers and inverters" if single_input(cell) else "gates remapped by repair"
            classes[name] = ("repair", kind)
        elif CHANGE_NAME.match(name):
            classes[name] = ("logic", "cells of release 1.1's functional change")
    unclassified = sorted(set(netlist.cells) - set(classes))
    if unclassified:
        fail(f"{len(unclassified)} instances in no class, such as {', '.join(unclassified[:5])}")

    # module groups
    def name_group(name):
        if "." not in name:
            return None
        for group, prefixes in module_groups:
            if any(name.startswith(prefix) for prefix in prefixes):
                return group
        fail(f"{name} is in no module group")

    fixed = {}
    for name in netlist.cells:
        kind = classes[name][0]
        if kind == "clock":
            fixed[name] = "clock network"
        elif kind == "trees":
            fixed[name] = "clock, reset and test"
        elif name_group(name):
            fixed[name] = name_group(name)
        elif kind == "spare" and classes[name][1] != "spare cells in use":
            fixed[name] = "other"

    sys.setrecursionlimit(max(10000, 4 * len(netlist.cells)))

    def reach(name, forward, memo, busy):
        if name in memo:
            return memo[name]
        busy.add(name)
        found = set()
        for net in outputs(name) if forward else inputs(name):
            for neighbour, pin in loads[net] if forward else drivers[net]:
                anchor = name_group(neighbour) if neighbour else "port"
                anchor = anchor or fixed.get(neighbour)
                if anchor:
                    if anchor != "other":
                        found.add(anchor)
                elif neighbour not in busy:
                    found |= reach(neighbour, forward, memo, busy)
        busy.discard(name)
        memo[name] = frozenset(found)
        return memo[name]

    groups = dict(fixed)
    forward_memo = {}
    backward_memo = {}
    attributed = Counter()
    for name in netlist.cells:
        if name in groups:
            continue
        found = reach(name, True, forward_memo, set()) - {"port"}
        how = "by loads"
        if not found:
            found = reach(name, False, backward_memo, set()) - {"port"}
            how = "by drivers"
        if len(found) == 1:
            groups[name] = next(iter(found))
            attributed[how] += 1
        else:
            groups[name] = "other"
            attributed["several groups" if found else "no group"] += 1

    # sums
    parts = defaultdict(list)
    components = defaultdict(list)
    cells = Counter()
    for name, (cell_name, internal, switching, leakage, total) in power.items():
        kind, part = classes[name]
        group = groups[name]
        if kind == "clock":
            parts[(kind, part, group)].append(total - switching)
            parts[(kind, "clock wire", group)].append(switching)
            components[(kind, part)].append((internal, 0.0, leakage))
            components[(kind, "clock wire")].append((0.0, switching, 0.0))
        else:
            parts[(kind, part, group)].append(total)
            components[(kind, part)].append((internal, switching, leakage))
        cells[(kind, part)] += 1
    sums = {key: math.fsum(values) * 1e3 for key, values in parts.items()}
    total = math.fsum(row[4] for row in power.values()) * 1e3
    split_total = math.fsum(sums.values())
    if abs(split_total - total) > 1e-9 * abs(total):
        fail(f"the classes add up to {split_total:.6f} mW and the table to {total:.6f} mW")
    if arguments.report:
        signed = report_total(arguments.report)
        if abs(signed - total) > 1e-6 * abs(signed):
            fail(f"the table adds up to {total:.6f} mW and the sign-off report gives {signed:.6f} mW")

    def by(kind=None, part=None, group=None):
        return math.fsum(value for (k, p, g), value in sums.items()
                         if (kind is None or k == kind) and (part is None or p == part) and (group is None or g == group))

    def mw(value, width=10):
        return f"{round(value, 3) + 0.0:>{width}.3f}"

    def share(value):
        return f"{100 * value / total:6.2f} %"

    group_cells = Counter(groups.values())
    lines = [f"generated by scripts/power_split.py from {arguments.table} of {arguments.layout}, with: {arguments.command}",
             "", f"power table: {arguments.instances}", f"netlist: {arguments.netlist}",
             f"synthesis netlist: {arguments.synthesis}", f"DEF: {arguments.def_file}", ""]

    def split(kind, part_names):
        rows = [row for part in part_names for row in components[(kind, part)]]
        return "".join(f"{mw(math.fsum(row[index] for row in rows) * 1e3)}" for index in range(3))

    every = [(kind, part) for kind, _, part_names in CLASSES for part in part_names]
    lines.append("Power by class, mW")
    lines.append("")
    lines.append(f"{'class':<44}{'cells':>8}{'internal':>10}{'switching':>10}{'leakage':>10}{'total':>10}{'share':>10}")
    for kind, title, part_names in CLASSES:
        count = sum(cells[(kind, part)] for part in part_names)
        lines.append(f"{title:<44}{count:>8}{split(kind, part_names)}{mw(by(kind))}{share(by(kind)):>10}")
        if len(part_names) > 1:
            for part in part_names:
                count = "" if part == "clock wire" else cells[(kind, part)]
                lines.append(f"  {part:<42}{count:>8}{split(kind, [part])}{mw(by(kind, part))}{share(by(kind, part)):>10}")
    lines.append(f"{'total':<44}{len(power):>8}"
                 + "".join(f"{mw(math.fsum(row[index] for key in every for row in components[key]) * 1e3)}" for index in range(3))
                 + f"{mw(split_total)}{share(split_total):>10}")
    lines.append("")

    lines.append("Power by module group, mW")
    lines.append("")
    lines.append(f"{'group':<44}{'cells':>8}{'total':>10}{'share':>10}")
    for group, _ in module_groups:
        lines.append(f"{group:<44}{group_cells[group]:>8}{mw(by(group=group))}{share(by(group=group)):>10}")
    lines.append(f"{'total':<44}{len(power):>8}{mw(split_total)}{share(split_total):>10}")
    lines.append("")

    columns = [("macros", "macros"), ("clock", "clock"), ("registers", "regs"), ("logic", "logic"),
               ("hold", "hold"), ("repair", "repair"), ("trees", "trees"), ("spare", "spares")]
    lines.append("Module group by class, mW (trees: scan enable, reset and test ports; spares: spare cells, ties and fill)")
    lines.append("")
    lines.append(f"{'group':<32}" + "".join(f"{label:>9}" for _, label in columns) + f"{'total':>10}")
    for group, _ in module_groups:
        lines.append(f"{group:<32}" + "".join(f"{mw(by(kind, group=group), 9)}" for kind, _ in columns)
                     + f"{mw(by(group=group))}")
    lines.append(f"{'total':<32}" + "".join(f"{mw(by(kind), 9)}" for kind, _ in columns) + f"{mw(split_total)}")
    lines.append("")

    lines.append("Checks")
    lines.append("")
    lines.append(f"every one of the {len(power)} instances of the power table is in one class and one group, and the "
                 "netlist, the DEF and the table hold the same instances and cells")
    lines.append(f"the classes add up to {split_total:.6f} mW, the power table to {total:.6f} mW "
                 f"(difference {split_total - total:+.1e} mW); rounded rows may differ from the totals by 0.001 mW")
    if arguments.report:
        lines.append(f"the sign-off report gives {report_total(arguments.report):.6f} mW")
    lines.append(f"clock network: {len(clock_nets)} nets, {sum(1 for kind in clock_cells.values() if kind == 'buffer')} "
                 f"buffers and inverters, {sum(1 for kind in clock_cells.values() if kind == 'mux')} mux, "
                 f"{sum(1 for kind in clock_cells.values() if kind == 'gate')} clock gates, "
                 f"{sinks['register']} register and {sinks['macro']} macro clock pins")
    if strays:
        lines.append(f"clock nets also reach {len(strays)} other pins: {', '.join(sorted(strays)[:8])}")
    resized = [name for name, (kind, part) in classes.items() if part == "resized synthesis cells"]
    larger = sum(1 for name in resized if int(netlist.cells[name].rsplit("_", 1)[1]) > int(synthesis[name].rsplit("_", 1)[1]))
    lines.append(f"resized synthesis cells: {larger} larger and {len(resized) - larger} smaller than synthesized")
    swapped = sum(1 for name, (kind, part) in classes.items() if kind == "registers" and name in synthesis
                  and synthesis[name] != netlist.cells[name])
    lines.append(f"registers at another cell than synthesized (the scan swap): {swapped}")
    prefixes = Counter()
    for name, (kind, part) in classes.items():
        if kind in ("repair", "hold") and part != "resized synthesis cells":
            match = PREFIX.match(name)
            prefixes[match.group(1) if match else name] += 1
    lines.append("added cells by name: " + ", ".join(f"{prefix} {count}" for prefix, count in sorted(prefixes.items())))
    lines.append("cells without a module name, grouped: " + ", ".join(f"{how} {count}" for how, count in sorted(attributed.items())))
    lines.append("")
    lines.append("Rules")
    lines.append("")
    lines.append(RULES.format(clocks=" and ".join(arguments.clocks)).rstrip())
    lines.append("")
    lines.append("Module prefixes:")
    for group, names in module_groups[:-1]:
        lines.append(f"- {group}: {', '.join(names)}")

    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"power_split: {split_total:.3f} mW of {len(power)} instances in {arguments.out}")


if __name__ == "__main__":
    main()
