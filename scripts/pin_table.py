#!/usr/bin/env python3
# Run as: python3 scripts/pin_table.py --def FINAL.def --run RUN --mode func=constraints/func.sdc
#   --mode shift=constraints/shift.sdc -o doc/pins.rst
import argparse
import fnmatch
import os
import re
import sys


def read_pins(def_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit(f"pin_table: no PINS section in {def_path}")
    pins = []
    for entry in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        name = entry.split()[0].replace("\\", "")
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1).lower()
        use = re.search(r"\+ USE (\w+)", entry)
        use = use.group(1).lower() if use else "signal"
        ports = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*"
                           r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not ports:
            sys.exit(f"pin_table: pin {name} has no placed shape in {def_path}")
        for layer, x1, y1, x2, y2, x, y, orientation in ports:
            box = place([int(x1), int(y1), int(x2), int(y2)], int(x), int(y), orientation)
            pins.append({"name": name, "direction": direction, "use": use, "layer": layer,
                         "box": [value / units for value in box]})
    return pins, [value / units for value in die]


def place(box, x, y, orientation):
    x1, y1, x2, y2 = box
    corners = [(x1, y1), (x2, y2)]
    turn = {"N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b), "W": lambda a, b: (-b, a),
            "E": lambda a, b: (b, -a), "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b),
            "FW": lambda a, b: (b, a), "FE": lambda a, b: (-b, -a)}[orientation]
    moved = [turn(a, b) for a, b in corners]
    xs = [a + x for a, _ in moved]
    ys = [b + y for _, b in moved]
    return [min(xs), min(ys), max(xs), max(ys)]


def edge_of(box, die):
    left, bottom, right, top = die
    x1, y1, x2, y2 = box
    if x1 <= left:
        return "west"
    if x2 >= right:
        return "east"
    if y1 <= bottom:
        return "south"
    if y2 >= top:
        return "north"
    return None


class Constraints:
    def __init__(self, path):
        self.variables = {}
        self.clocks = {}
        self.tied = set()
        self.asynchronous = set()
        self.sources = {}
        self.read(path)

    def read(self, path):
        for line in open(path):
            line = line.split("#")[0].strip()
            if not line:
                continue
            source = re.match(r"source \[file join \[file dirname \[info script\]\] ([^\[\]]+)\]$", line) \
                or re.match(r"source (\S+\.sdc)$", line)
            if source:
                self.read(os.path.join(os.path.dirname(path), *source.group(1).split()))
                continue
            arrival = re.match(r"set (\w+) \[at_mean_arrival (\w+)\]$", line)
            if arrival:
                self.variables[arrival.group(1)] = ("clock", arrival.group(2))
                continue
            ports = re.match(r"set (\w+) (\[get_ports .*\])$", line)
            if ports:
                self.variables[ports.group(1)] = ("ports", self.patterns(ports.group(2)))
                continue
            clock = re.match(r"create_clock -name (\w+) .*\[get_ports (\S+)\]$", line)
            if clock:
                self.sources[clock.group(2).strip("{}")] = clock.group(1)
                continue
            delay = re.match(r"set_(?:input|output)_delay (.*)$", line)
            if delay:
                words = delay.group(1)
                clock = re.search(r"\{\*\}\$(\w+)", words)
                named = re.search(r"-clock (\w+)", words)
                if clock:
                    kind, name = self.variables[clock.group(1)]
                elif named:
                    name = named.group(1)
                else:
                    sys.exit(f"pin_table: no clock in {path}: {line}")
                for pattern in self.targets(words, path, line):
                    self.clocks.setdefault(pattern, set()).add(name)
                continue
            case = re.match(r"set_case_analysis \S+ (\[get_ports .*\])$", line)
            if case:
                self.tied.update(self.patterns(case.group(1)))
                continue
            false = re.match(r"set_false_path -hold -from (\[get_ports .*\])$", line)
            if false:
                self.asynchronous.update(self.patterns(false.group(1)))

    def patterns(self, text):
        match = re.match(r"\[get_ports \{?([^{}\]]*(?:\[\*\][^{}\]]*)*)\}?\]$", text)
        if not match:
            sys.exit(f"pin_table: can't read the ports of {text}")
        return match.group(1).split()

    def targets(self, words, path, line):
        last = re.search(r"(\[get_ports .*\])$", words)
        if last:
            return self.patterns(last.group(1))
        named = re.search(r"\$(\w+)$", words)
        if named and self.variables.get(named.group(1), ("",))[0] == "ports":
            return self.variables[named.group(1)][1]
        sys.exit(f"pin_table: no ports in {path}: {line}")

    @staticmethod
    def matches(port, patterns):
        return any(fnmatch.fnmatchcase(port, pattern.replace("[", "[[]")) for pattern in patterns)

    def describe(self, port):
        if port in self.sources:
            return f"clock {self.sources[port]}"
        clocks = sorted(name for pattern, names in self.clocks.items() if self.matches(port, [pattern]) for name in names)
        if not clocks:
            return None
        text = ", ".join(sorted(set(clocks)))
        if self.matches(port, self.asynchronous):
            text += ", asynchronous"
        return text


def position(pin, edge):
    x1, y1, x2, y2 = pin["box"]
    along = (y1 + y2) / 2 if edge in ("west", "east") else (x1 + x2) / 2
    width = y2 - y1 if edge in ("west", "east") else x2 - x1
    depth = x2 - x1 if edge in ("west", "east") else y2 - y1
    return along, width, depth


def table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--mode", action="append", required=True, help="NAME=SDC, the main mode first")
    parser.add_argument("--command", default="make pin-table", help="the command that writes the table, named in its header")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    pins, die = read_pins(args.def_path)
    modes = []
    for entry in args.mode:
        name, path = entry.split("=", 1)
        modes.append((name, Constraints(path)))

    edges = {"west": [], "east": [], "south": [], "north": []}
    supplies = []
    failed = []
    for pin in pins:
        edge = edge_of(pin["box"], die)
        if edge is None:
            failed.append(f"{pin['name']} lies off the die edge at {pin['box']}")
            continue
        if pin["use"] in ("power", "ground"):
            supplies.append((pin, edge))
            continue
        clock = None
        for number, (mode, constraints) in enumerate(modes):
            clock = constraints.describe(pin["name"])
            if clock:
                if number:
                    clock += f" ({mode} only)"
                break
        if clock is None and any(constraints.matches(pin["name"], constraints.tied) for _, constraints in modes):
            clock = "static"
        if clock is None:
            failed.append(f"no mode gives {pin['name']} a clock, a case value or a clock source")
            continue
        edges[edge].append((pin, clock))
    if failed:
        sys.exit("pin_table: " + "\n".join(failed))

    def_name = os.path.basename(args.def_path)
    main_mode = modes[0][0]
    lines = [f".. Generated by scripts/pin_table.py from {def_name} of run {args.run} and the constraints of the",
             f"   modes {', '.join(name for name, _ in modes)}. Run '{args.command}' after a new layout, not an editor.",
             ""]
    lines += [f"The pins of run {args.run}, as placed in its final DEF. Centres are in um from the",
              "die's lower left corner, and the width is the pin's extent along its edge. The clock is",
              f"the one that the port's delay is set against in the ``{main_mode}`` constraints, or in the mode",
              "named where only that mode times the port.", ""]
    order = {"west": ("north to south", True), "east": ("north to south", True),
             "south": ("west to east", False), "north": ("west to east", False)}
    for edge in ("west", "east", "south", "north"):
        if not edges[edge]:
            continue
        direction, reverse = order[edge]
        rows = []
        for pin, clock in sorted(edges[edge], key=lambda item: position(item[0], edge)[0], reverse=reverse):
            x1, y1, x2, y2 = pin["box"]
            along, width, depth = position(pin, edge)
            rows.append([f"``{pin['name']}``", {"input": "in", "output": "out"}.get(pin["direction"], pin["direction"]),
                         pin["layer"], f"{(x1 + x2) / 2:.2f}, {(y1 + y2) / 2:.2f}", f"{width:.2f} x {depth:.2f}", clock])
        title = f"{edge.capitalize()} edge"
        lines += [title, "^" * len(title), "",
                  f"{len(rows)} pins, {direction}.", ""]
        lines += table(["Port", "Dir", "Layer", "Centre x, y (um)", "Width x depth (um)", "Clock"], rows)

    title = "Supply pins"
    lines += [title, "^" * len(title), ""]
    rows = []
    for pin, edge in sorted(supplies, key=lambda item: (item[0]["name"], item[1], item[0]["box"][0])):
        x1, y1, x2, y2 = pin["box"]
        rows.append([f"``{pin['name']}``", edge, pin["layer"], f"{(x1 + x2) / 2:.2f}, {(y1 + y2) / 2:.2f}",
                     f"{x2 - x1:.2f} x {y2 - y1:.2f}"])
    lines += table(["Net", "Edge", "Layer", "Centre x, y (um)", "Size (um)"], rows)

    text = "\n".join(lines).rstrip() + "\n"
    with open(args.output, "w") as out:
        out.write(text)
    count = sum(len(rows) for rows in edges.values())
    print(f"pin_table: {count} signal pins and {len(supplies)} supply pins of {def_name} (run {args.run}) in {args.output}")


if __name__ == "__main__":
    main()
