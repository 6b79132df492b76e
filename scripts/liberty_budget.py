#!/usr/bin/env python3
# Run as: python3 scripts/liberty_budget.py --slow SLOW.lib... --fast FAST.lib... [--period 6.944] [-o FILE]
import argparse
import bisect
import os
import re
import sys

ACCUMULATOR = "RM_IHPSG13_2P_512x32_c2_bm_bist"
SMALL = "RM_IHPSG13_1P_64x64_c2_bm_bist"
FLOP = "sg13g2_sdfrbpq_1"
TREE_CELL = "sg13g2_buf_4"

# the macro pins that the wrappers drive from logic, by clock; the others are tied
MACRO_PINS = {
    ACCUMULATOR: [
        ("read", "A_CLK", ["A_ADDR", "A_MEN"]),
        ("write", "B_CLK", ["B_ADDR", "B_DIN", "B_MEN"]),
        ("bist read", "A_BIST_CLK", ["A_BIST_ADDR", "A_BIST_MEN"]),
        ("bist write", "B_BIST_CLK", ["B_BIST_ADDR", "B_BIST_DIN", "B_BIST_MEN"]),
    ],
    SMALL: [
        ("access", "A_CLK", ["A_ADDR", "A_DIN", "A_MEN", "A_WEN", "A_REN"]),
        ("bist", "A_BIST_CLK", ["A_BIST_ADDR", "A_BIST_DIN", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN"]),
    ],
}
MACRO_OUTPUTS = {ACCUMULATOR: ("A_CLK", "A_DOUT"), SMALL: ("A_CLK", "A_DOUT")}


# liberty reading

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def find(self, kind, name=None):
        return [child for child in self.children
                if child.kind == kind and (name is None or (child.args and child.args[0] == name))]


def strip_comments(text):
    return re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")


def read_quoted(text, position):
    end = text.index('"', position + 1)
    return text[position + 1:end], end + 1


def split_arguments(raw):
    values = []
    for item in re.findall(r'"[^"]*"|[^,]+', raw):
        item = item.strip().strip('"').strip()
        if item:
            values.append(item)
    return values


def parse_body(text, position, group):
    length = len(text)
    name_pattern = re.compile(r"[A-Za-z0-9_.\-\[\]]+")
    while True:
        while position < length and text[position] in " \t\r\n;":
            position += 1
        if position >= length or text[position] == "}":
            return position + 1
        match = name_pattern.match(text, position)
        if not match:
            sys.exit(f"liberty_budget: cannot read Liberty near {text[position:position + 40]!r}")
        name = match.group(0)
        position = match.end()
        while text[position] in " \t":
            position += 1

        # simple attribute, ended by a semicolon or by the end of the line
        if text[position] == ":":
            position += 1
            start = position
            while position < length and text[position] not in ";\n":
                if text[position] == '"':
                    _, position = read_quoted(text, position)
                else:
                    position += 1
            group.attributes[name] = text[start:position].strip().strip('"')
            continue

        # group or complex attribute
        if text[position] != "(":
            sys.exit(f"liberty_budget: unexpected text after {name!r}")
        start = position + 1
        depth = 1
        position += 1
        while depth:
            character = text[position]
            if character == '"':
                _, position = read_quoted(text, position)
                continue
            depth += {"(": 1, ")": -1}.get(character, 0)
            position += 1
        arguments = split_arguments(text[start:position - 1])
        while position < length and text[position] in " \t\r\n":
            position += 1
        if position < length and text[position] == "{":
            child = Group(name, arguments)
            group.children.append(child)
            position = parse_body(text, position + 1, child)
        else:
            group.attributes[name] = arguments


def read_liberty(path):
    text = strip_comments(open(path).read())
    root = Group("file", [])
    parse_body(text, 0, root)
    return root.find("library")[0]


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        library = read_liberty(path)
        templates = {template.args[0]: template for template in library.find("lu_table_template")}
        for cell in library.find("cell"):
            if cell.args[0] in wanted:
                cells[cell.args[0]] = (cell, templates, os.path.basename(path))
    missing = sorted(set(wanted) - set(cells))
    if missing:
        sys.exit(f"liberty_budget: no Liberty for {', '.join(missing)}")
    return cells


# tables

def numbers(values):
    return [float(item) for value in values for item in value.replace('"', "").split(",") if item.strip()]


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return index, index + 1, (value - axis[index]) / (axis[index + 1] - axis[index])


def lookup(table, templates, point):
    template = templates.get(table.args[0]) if table.args else None
    variables = []
    axes = []
    for number in (1, 2):
        key = f"index_{number}"
        axis = table.attributes.get(key) or (template.attributes.get(key) if template else None)
        if axis is None:
            break
        variables.append(template.attributes[f"variable_{number}"])
        axes.append(numbers(axis))
    values = numbers(table.attributes["values"])
    if not axes:
        return values[0]
    first = interpolate(axes[0], point[variables[0]])
    if len(axes) == 1:
        low, high, fraction = first
        return values[low] + fraction * (values[high] - values[low])
    second = interpolate(axes[1], point[variables[1]])
    width = len(axes[1])

    def at(row, column):
        return values[row * width + column]

    row_low, row_high, row_fraction = first
    column_low, column_high, column_fraction = second
    low = at(row_low, column_low) + column_fraction * (at(row_low, column_high) - at(row_low, column_low))
    high = at(row_high, column_low) + column_fraction * (at(row_high, column_high) - at(row_high, column_low))
    return low + row_fraction * (high - low)


def pin_group(cell, name):
    for kind in ("pin", "bus"):
        for group in cell.find(kind, name):
            return group
    sys.exit(f"liberty_budget: {cell.args[0]} has no pin {name}")


def arcs(group, related, kinds):
    found = [timing for timing in group.find("timing")
             if timing.attributes.get("related_pin") == related and timing.attributes.get("timing_type") in kinds]
    for child in group.find("pin"):
        found += arcs(child, related, kinds)
    return found


def arc_values(cell, templates, pin, related, kinds, tables, point, when=None):
    values = []
    for timing in arcs(pin_group(cell, pin), related, kinds):
        if when is not None and timing.attributes.get("when") != when:
            continue
        for kind in tables:
            for table in timing.find(kind):
                values.append(lookup(table, templates, point))
    if not values:
        sys.exit(f"liberty_budget: no {'/'.join(kinds)} arc from {related} to {pin} in {cell.args[0]}")
    return values


# figures of one corner

def corner_figures(cells, point):
    figures = {}
    constraint_point = {"related_pin_transition": point["clock_slew"],
                        "constrained_pin_transition": point["data_slew"]}
    delay_point = {"input_net_transition": point["clock_slew"], "total_output_net_capacitance": point["load"]}
    for macro, groups in MACRO_PINS.items():
        cell, templates, _ = cells[macro]
        clock, output = MACRO_OUTPUTS[macro]
        delays = arc_values(cell, templates, output, clock, {"rising_edge"}, ("cell_rise", "cell_fall"), delay_point)
        figures[macro, output] = (min(delays), max(delays))
        for _, related, pins in groups:
            for pin in pins:
                setup = arc_values(cell, templates, pin, related, {"setup_rising"},
                                   ("rise_constraint", "fall_constraint"), constraint_point)
                hold = arc_values(cell, templates, pin, related, {"hold_rising"},
                                  ("rise_constraint", "fall_constraint"), constraint_point)
                figures[macro, pin] = (max(setup), max(hold))

    cell, templates, _ = cells[FLOP]
    delays = arc_values(cell, templates, "Q", "CLK", {"rising_edge"}, ("cell_rise", "cell_fall"), delay_point,
                        when="!SCE")
    figures[FLOP, "Q"] = (min(delays), max(delays))
    setup = arc_values(cell, templates, "D", "CLK", {"setup_rising"}, ("rise_constraint", "fall_constraint"),
                       constraint_point)
    hold = arc_values(cell, templates, "D", "CLK", {"hold_rising"}, ("rise_constraint", "fall_constraint"),
                      constraint_point)
    figures[FLOP, "D"] = (max(setup), max(hold))

    cell, templates, _ = cells[TREE_CELL]
    stage_point = {"input_net_transition": point["clock_slew"], "total_output_net_capacitance": point["tree_load"]}
    delays = arc_values(cell, templates, "X", "A", {"combinational", None}, ("cell_rise", "cell_fall"), stage_point)
    figures[TREE_CELL, "X"] = (min(delays), max(delays))
    return figures


# budgets

def budgets(slow, fast, options):
    period = options.period
    late, early = options.late, options.early
    spread = late - early
    branch = options.macro_branch
    lines = []

    def row(label, value, note=""):
        lines.append(f"  {label:<58} {value:+8.3f}{'  ' + note if note else ''}")

    flop_setup = slow[FLOP, "D"][0]
    flop_clock_to_q = slow[FLOP, "Q"][1]
    ratio = options.fast_scale or fast[TREE_CELL, "X"][1] / slow[TREE_CELL, "X"][1]
    fast_branch = branch * ratio

    # read into the capture register beside the pins
    read = slow[ACCUMULATOR, "A_DOUT"][1]
    bare = period - options.setup_uncertainty - flop_setup - late * read
    advance = (options.setup_margin - bare + spread * branch) / early
    lines.append(f"setup, slow corner, period {period:.3f} ns, macro branch {branch:.3f} ns below the common point")
    row("accumulator read, no advance, no clock OCV", bare)
    row("clock OCV of the macro branch and register branch", -(spread * branch + (1 - early) * advance),
        "at the advance below")
    row("required advance of the accumulator clock", advance)
    row("accumulator read slack with that advance", bare - spread * branch + early * advance)
    row(f"accumulator read slack at an advance of {options.old_advance:.2f} ns",
        bare - spread * branch + early * options.old_advance)

    def into_macro(macro, pin, shift, setup_table=slow):
        return (period - options.setup_uncertainty - setup_table[macro, pin][0] - late * flop_clock_to_q
                - spread * branch - late * shift)

    for pin in ("B_ADDR", "B_DIN", "B_MEN", "A_ADDR", "A_MEN",
                "B_BIST_ADDR", "B_BIST_DIN", "B_BIST_MEN", "A_BIST_ADDR", "A_BIST_MEN"):
        row(f"register to accumulator {pin}, advanced clock", into_macro(ACCUMULATOR, pin, advance))

    small_read = slow[SMALL, "A_DOUT"][1]
    small_bare = period - options.setup_uncertainty - flop_setup - late * small_read - spread * branch
    for shift in (0.0, options.small_advance):
        row(f"code or sample read, advance {shift:.2f} ns", small_bare + early * shift)
        worst = min(into_macro(SMALL, pin, shift) for _, _, pins in MACRO_PINS[SMALL] for pin in pins)
        row(f"register to code or sample input, advance {shift:.2f} ns", worst)

    row("register to register, no logic, no clock OCV",
        period - options.setup_uncertainty - flop_setup - late * flop_clock_to_q)

    # ports, from the mean clock arrival
    for name, delay in (("adc_*", options.adc_delay), ("m_axis_*", options.stream_delay)):
        row(f"{name} external budget left", period - delay - options.setup_uncertainty)
    adc = period - options.adc_delay - options.setup_uncertainty - options.setup_margin
    stream = period - options.stream_delay - options.setup_uncertainty - options.setup_margin
    row("adc_* pin to register, after margin and setup", adc - flop_setup)
    row("m_axis_tready pin to register, after margin and setup", stream - flop_setup)
    row("register to m_axis_* pin, after margin and clock to output", stream - late * flop_clock_to_q)
    row("ring ports external budget left", options.ring_period - options.ring_delay - options.setup_uncertainty)

    # hold, both corners
    lines.append(f"hold, fast/slow stage ratio of {TREE_CELL} {ratio:.3f}, macro branch {fast_branch:.3f} ns fast")
    for corner, table, scale in (("slow", slow, 1.0), ("fast", fast, ratio)):
        shift = advance * scale
        small_shift = options.small_advance * scale
        macro_branch = branch * scale
        clock_to_q = table[FLOP, "Q"][0]
        flop_hold = table[FLOP, "D"][1]
        for macro, macro_shift in ((ACCUMULATOR, shift), (SMALL, small_shift)):
            out = (early * table[macro, "A_DOUT"][0] - flop_hold - options.hold_uncertainty
                   - spread * macro_branch - late * macro_shift)
            row(f"{corner}: {macro} A_DOUT to capture register", out, f"advance {macro_shift:.3f}")
            for _, _, pins in MACRO_PINS[macro]:
                for pin in pins:
                    into = (early * clock_to_q - table[macro, pin][1] - options.hold_uncertainty
                            - spread * macro_branch + early * macro_shift)
                    row(f"{corner}: register to {macro} {pin}", into)
        row(f"{corner}: register to register, no logic", early * clock_to_q - flop_hold - options.hold_uncertainty)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", nargs="+", required=True)
    parser.add_argument("--fast", nargs="+", required=True)
    parser.add_argument("--period", type=float, default=6.944)
    parser.add_argument("--clock-slew", type=float, default=0.2)
    parser.add_argument("--data-slew", type=float, default=0.1)
    parser.add_argument("--load", type=float, default=0.010, help="pF")
    parser.add_argument("--tree-load", type=float, default=0.040, help="pF on one clock tree stage")
    parser.add_argument("--late", type=float, default=1.05)
    parser.add_argument("--early", type=float, default=0.95)
    parser.add_argument("--setup-uncertainty", type=float, default=0.25)
    parser.add_argument("--hold-uncertainty", type=float, default=0.05)
    parser.add_argument("--setup-margin", type=float, default=0.33)
    parser.add_argument("--macro-branch", type=float, default=0.93,
                        help="ns of the macro clock below its common point with the registers, slow corner")
    parser.add_argument("--fast-scale", type=float,
                        help="fast over slow clock tree delay; the tree cell's ratio when not given")
    parser.add_argument("--old-advance", type=float, default=0.30,
                        help="an accumulator advance to compare, release 1.6's by default")
    parser.add_argument("--small-advance", type=float, default=0.75)
    parser.add_argument("--adc-delay", type=float, default=3.7)
    parser.add_argument("--stream-delay", type=float, default=4.6)
    parser.add_argument("--ring-period", type=float, default=40.0)
    parser.add_argument("--ring-delay", type=float, default=20.0)
    parser.add_argument("-o", "--out")
    options = parser.parse_args()

    wanted = [ACCUMULATOR, SMALL, FLOP, TREE_CELL]
    point = {"clock_slew": options.clock_slew, "data_slew": options.data_slew, "load": options.load,
             "tree_load": options.tree_load}
    slow_cells = read_cells(options.slow, wanted)
    fast_cells = read_cells(options.fast, wanted)
    slow = corner_figures(slow_cells, point)
    fast = corner_figures(fast_cells, point)

    lines = [f"clock slew {options.clock_slew:.3f} ns, data slew {options.data_slew:.3f} ns, "
             f"output load {options.load:.4f} pF, tree stage load {options.tree_load:.4f} pF"]
    for name in wanted:
        lines.append(f"  {name}: {slow_cells[name][2]}, {fast_cells[name][2]}")
    lines.append(f"{'cell':<32} {'pin':<12} {'figure':<16} {'slow':>8} {'fast':>8}")
    for (cell, pin), (first, second) in slow.items():
        if pin in ("A_DOUT", "Q", "X"):
            names = ("clock to out, min", "clock to out, max")
        else:
            names = ("setup", "hold")
        other = fast[cell, pin]
        lines.append(f"{cell:<32} {pin:<12} {names[0]:<16} {first:8.3f} {other[0]:8.3f}")
        lines.append(f"{cell:<32} {pin:<12} {names[1]:<16} {second:8.3f} {other[1]:8.3f}")
    lines += budgets(slow, fast, options)

    text = "\n".join(lines) + "\n"
    if options.out:
        with open(options.out, "w") as out:
            out.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
