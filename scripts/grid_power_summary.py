#!/usr/bin/env python3
import argparse
import math
import re
import sys
import textwrap
from collections import defaultdict

DROP = re.compile(r"^(PASS|FAIL) static drop (\S+): worst ([\d.]+) mV \(([\d.]+)% of ([\d.]+) V\) as solved, "
                  r"([\d.]+) mV \(([\d.]+)%\) at [\d.]+ times the current, at (\S+) \(([^)]*)\); allowed ([\d.]+)%")
DENSITY = re.compile(r"^(PASS|FAIL) current density (\S+) (\S+): worst ([\d.]+)% of the DC limit at [\d.]+ times the current, "
                     r"(.*?) at \(([^)]*)\)(.*); allowed ([\d.]+)%")
ROW = re.compile(r"^(\S.*?)\s{2,}(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\d.]+) %$")
GROUP_ROW = re.compile(r"^(\S.*?)\s{2,}(\d+)\s+(-?[\d.]+)\s+([\d.]+) %$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
NEAR_UM = 15.0

STAGES = {
    "place": ("placed database", "placed",
              "The placed database has no clock tree and no routed wires: its wires are estimated from the "
              "placement, the clock nets are driven without buffers, and the grid carries the cells' current "
              "from their rails only."),
    "cts": ("clock-tree database", "tree",
            "The clock-tree database has its clock trees and the hold cells of its repair, and no routed "
            "wires: its wires are estimated from the placement, and the grid carries the cells' current "
            "from their rails only."),
}


def fail(message):
    sys.exit(f"grid_power_summary: {message}")


def section(lines, title):
    """The rows of one table of power_split.py's report, up to its blank line after the header."""
    try:
        start = lines.index(title) + 3
    except ValueError:
        fail(f"no table '{title}' in the power split")
    end = lines.index("", start)
    return lines[start:end]


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
                name = None
    return sizes


class Layout:
    """Cells of the DEF with their outlines and power, binned for look-up by point."""

    BIN = 50.0

    def __init__(self, def_path, lef_paths, instances_path, scale):
        sizes = macro_sizes(lef_paths)
        power = {}
        with open(instances_path) as stream:
            next(stream)
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                power[fields[0].replace("\\", "")] = 1e3 * scale * float(fields[5])
        units, inside = 1000.0, False
        self.cells, self.macros = [], []
        self.bins = defaultdict(list)
        for line in open(def_path):
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = COMPONENT.match(line)
                if not found:
                    continue
                name, master, x, y, orient = found.groups()
                width, height = sizes.get(master, (0.0, 0.0))
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x_min, y_min = int(x) / units, int(y) / units
                name = name.replace("\\", "")
                cell = (name, master, (x_min, y_min, x_min + width, y_min + height), power.get(name, 0.0))
                if master.startswith("RM_"):
                    self.macros.append(cell)
                    continue
                self.cells.append(cell)
                self.bins[int(x_min // self.BIN), int(y_min // self.BIN)].append(cell)

    def near(self, x, y, radius):
        reach = int(radius // self.BIN) + 1
        column, row = int(x // self.BIN), int(y // self.BIN)
        found = []
        for i in range(column - reach, column + reach + 1):
            for j in range(row - reach, row + reach + 1):
                for cell in self.bins.get((i, j), []):
                    box = cell[2]
                    gap = math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))
                    if gap <= radius:
                        found.append((gap, cell))
        return found

    def describe(self, x, y):
        words = []
        for name, master, box, _ in self.macros:
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                words.append(f"over macro {name}")
        near = self.near(x, y, NEAR_UM)
        if near:
            total = sum(cell[3] for _, cell in near)
            heaviest = sorted((cell for _, cell in near), key=lambda cell: -cell[3])[:2]
            words.append(f"{len(near)} cells within {NEAR_UM:g} um drawing {total:.3f} mW, the most "
                         + " and ".join(f"{name} ({master}, {watts:.3f} mW)" for name, master, _, watts in heaviest))
        elif not words:
            words.append(f"no cell within {NEAR_UM:g} um")
        return "; ".join(words)


def nearest_tap(taps, net, x, y):
    best = None
    for tap_net, edge, box in taps:
        if tap_net != net:
            continue
        gap = math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))
        if best is None or gap < best[0]:
            best = (gap, edge, 0.5 * (box[0] + box[2]))
    return f"nearest {net} tap {best[1]} x {best[2]:.1f}, {best[0]:.0f} um away" if best else f"no {net} tap"


def main():
    parser = argparse.ArgumentParser(description="summary of a database's power, static drop and current density before routing")
    parser.add_argument("--stage", choices=sorted(STAGES), required=True)
    parser.add_argument("--split", required=True, help="output of power_split.py")
    parser.add_argument("--drop-log", required=True, help="output of check_static_drop.py")
    parser.add_argument("--density-log", required=True, help="output of check_current_density.py")
    parser.add_argument("--layout-log", required=True, help="log of flow/grid_power.tcl")
    parser.add_argument("--instances", required=True, help="power table of flow/grid_power.tcl")
    parser.add_argument("--def", dest="def_file", required=True, help="the stage's DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--taps", required=True, help="tap bars of the floorplan")
    parser.add_argument("--stage-mw", type=float, required=True)
    parser.add_argument("--design-mw", type=float, required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kind, column, intro = STAGES[args.stage]
    scale = args.design_mw / args.stage_mw
    split = open(args.split).read().splitlines()
    classes = [ROW.match(line) for line in section(split, "Power by class, mW") if not line.startswith(" ")]
    groups = [GROUP_ROW.match(line) for line in section(split, "Power by module group, mW")]
    if not all(classes) or not all(groups):
        fail(f"{args.split}: a row of the class or group table is not read")
    drops = [DROP.match(line) for line in open(args.drop_log).read().splitlines() if line.startswith(("PASS static", "FAIL static"))]
    densities = [DENSITY.match(line) for line in open(args.density_log).read().splitlines()
                 if line.startswith(("PASS current density", "FAIL current density"))]
    if not drops or not all(drops):
        fail(f"{args.drop_log}: no static drop read")
    if not densities or not all(densities):
        fail(f"{args.density_log}: no current density read")
    annotated = [line.split(": ", 1)[1] for line in open(args.layout_log).read().splitlines() if line.startswith("grid_power: ")]
    taps = []
    for line in open(args.taps):
        words = line.split()
        if len(words) == 6:
            taps.append((words[0], words[1], tuple(float(word) for word in words[2:])))
    layout = Layout(args.def_file, args.lef, args.instances, scale)

    intro += (f" The power is that of the typical corner with the workload's activity on the stage's netlist "
              f"({annotated[0] if annotated else 'annotation not reported'}). Each figure at {args.design_mw:g} mW is the "
              f"{column} one times {scale:.4f}, since current, drop and current density scale with the power.")
    lines = [f"Power, static drop and current density of {args.design}, {kind} {args.database}",
             "",
             *textwrap.wrap(intro, 100),
             "",
             "Power by class, mW",
             "",
             f"{'class':<40}{'cells':>8}{column:>10}{f'{args.design_mw:g} mW':>10}{'share':>9}"]
    for match in classes:
        title, cells, total, share = match.group(1), match.group(2), float(match.group(6)), match.group(7)
        lines.append(f"{title:<40}{cells:>8}{total:>10.3f}{total * scale:>10.3f}{share:>7} %")
    lines += ["", "Power by unit, mW", "", f"{'unit':<40}{'cells':>8}{column:>10}{f'{args.design_mw:g} mW':>10}{'share':>9}"]
    for match in groups:
        title, cells, total, share = match.group(1), match.group(2), float(match.group(3)), match.group(4)
        lines.append(f"{title:<40}{cells:>8}{total:>10.3f}{total * scale:>10.3f}{share:>7} %")

    lines += ["", f"Static drop, worst pin of each rail (limit {drops[0].group(10)}% of {drops[0].group(5)} V at {args.design_mw:g} mW)", "",
              f"{'rail':<6}{f'{column} mV':>11}{'%':>7}{f'{args.design_mw:g} mW mV':>13}{'%':>7}  {'verdict':<9}where"]
    places = []
    for match in drops:
        lines.append(f"{match.group(2):<6}{float(match.group(3)):>11.2f}{float(match.group(4)):>7.2f}{float(match.group(6)):>13.2f}"
                     f"{float(match.group(7)):>7.2f}  {match.group(1):<9}{match.group(8)} ({match.group(9)})")
        places.append((f"drop {match.group(2)}", match.group(2), match.group(9)))

    lines += ["", f"Current density, worst segment or via of each rail and layer, % of the DC limit of the technology LEF "
              f"(limit {densities[0].group(8)}% at {args.design_mw:g} mW)", "",
              f"{'rail':<6}{'layer':<11}{column:>8}{f'{args.design_mw:g} mW':>9}  {'verdict':<9}where, at {args.design_mw:g} mW"]
    for match in densities:
        ratio = float(match.group(4))
        lines.append(f"{match.group(2):<6}{match.group(3):<11}{ratio / scale:>8.1f}{ratio:>9.1f}  {match.group(1):<9}"
                     f"{match.group(5)} at ({match.group(6)}){match.group(7)}")
        places.append((f"{match.group(2)} {match.group(3)}", match.group(2), match.group(6)))

    lines += ["", f"What lies at each worst place, power at {args.design_mw:g} mW", ""]
    for title, net, where in places:
        x, y = (float(value) for value in where.split(","))
        lines.append(f"{title:<16}({x:g}, {y:g}): {layout.describe(x, y)}; {nearest_tap(taps, net, x, y)}")

    verdicts = [match.group(1) for match in drops + densities]
    lines += ["", f"{verdicts.count('FAIL')} of {len(verdicts)} figures over their limit at {args.design_mw:g} mW"]

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
