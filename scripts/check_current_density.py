#!/usr/bin/env python3
# Run as: openroad -python -exit scripts/check_current_density.py [--ir-dir DIR] [--def ROUTED.def]
import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict

from openroad import Design, Tech

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BIN = 20000
TOLERANCE = 2
VIA_REACH = 5000

failures = []


def report(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def current_limits(lef_path):
    """DCCURRENTDENSITY AVERAGE of each layer: mA per um of width, or mA per cut on a cut layer."""
    text = re.sub(r"#.*", "", open(lef_path).read())
    limits = {}
    for found in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = found.groups()
        rule = re.search(r"DCCURRENTDENSITY\s+([^;]*);", body)
        if not rule:
            continue
        words = rule.group(1).split()
        if len(words) != 2 or words[0] != "AVERAGE":
            sys.exit(f"check_current_density: DCCURRENTDENSITY {rule.group(1).strip()} of {name} is not a single average")
        limits[name] = float(words[1])
    return limits


class Shapes:
    """Rectangles of one net and layer, binned for look-up by point."""

    def __init__(self):
        self.rects = []
        self.bins = defaultdict(list)

    def add(self, rect, owner=None):
        index = len(self.rects)
        self.rects.append((rect, owner))
        for column in range(rect[0] // BIN, rect[2] // BIN + 1):
            for row in range(rect[1] // BIN, rect[3] // BIN + 1):
                self.bins[column, row].append(index)

    def holding(self, *points):
        first = points[0]
        for index in self.bins.get((first[0] // BIN, first[1] // BIN), []):
            rect, owner = self.rects[index]
            if all(rect[0] - TOLERANCE <= x <= rect[2] + TOLERANCE and rect[1] - TOLERANCE <= y <= rect[3] + TOLERANCE
                   for x, y in points):
                yield index, rect, owner


def box_rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def net_shapes(net):
    """Metal of the net by layer, its vias as (cut layer, cuts, metal below, metal above, origin),
    the reach of each via by cut layer, and the supply pins of standard cells by layer."""
    metal = defaultdict(Shapes)
    vias = []
    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia():
                metal[box.getTechLayer().getName()].add(box_rect(box))
                continue
            via = box.getTechVia() or box.getBlockVia()
            bottom, top = via.getBottomLayer().getName(), via.getTopLayer().getName()
            cut = via.getBottomLayer().getUpperLayer().getName()
            parts = [(part.getTechLayer().getName(), box_rect(part)) for part in box.getViaBoxes([])]
            below = [rect for layer, rect in parts if layer == bottom]
            above = [rect for layer, rect in parts if layer == top]
            for rect in below:
                metal[bottom].add(rect)
            for rect in above:
                metal[top].add(rect)
            vias.append((cut, sum(1 for layer, _ in parts if layer == cut), below, above, box.getViaXY()))
    for port in net.getBTerms():
        for pin in port.getBPins():
            for box in pin.getBoxes():
                metal[box.getTechLayer().getName()].add(box_rect(box))

    # Macro supply pins carry grid current between straps, so they count as grid metal. The
    # supply pins of standard cells carry only their own cell's current.
    cell_pins = defaultdict(Shapes)
    for terminal in net.getITerms():
        macro = terminal.getInst().getMaster().isBlock()
        for layer, rect in terminal.getGeometries():
            if layer.getType() == "ROUTING":
                (metal if macro else cell_pins)[layer.getName()].add((rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))

    # the solver joins the nearest nodes of the two metals, which may lie a little outside the via
    reach = defaultdict(Shapes)
    for index, (cut, _, below, above, _) in enumerate(vias):
        rects = below + above
        reach[cut].add((min(rect[0] for rect in rects) - VIA_REACH, min(rect[1] for rect in rects) - VIA_REACH,
                        max(rect[2] for rect in rects) + VIA_REACH, max(rect[3] for rect in rects) + VIA_REACH), index)
    return metal, vias, reach, cell_pins


def distance(rects, point):
    return min(math.hypot(max(rect[0] - point[0], 0, point[0] - rect[2]), max(rect[1] - point[1], 0, point[1] - rect[3]))
               for rect in rects)


def read_segments(path):
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream))
    if not rows or [column.strip() for column in rows[0]] != COLUMNS:
        raise ValueError(f"{path} does not start with the columns {','.join(COLUMNS)}")
    segments, bad = [], []
    for number, row in enumerate(rows[1:], start=2):
        try:
            if len(row) != 7:
                raise ValueError
            values = [float(row[index]) for index in (1, 2, 4, 5, 6)]
            if not all(math.isfinite(value) for value in values):
                raise ValueError
            segments.append((row[0].strip(), values[0], values[1], row[3].strip(), values[2], values[3], values[4]))
        except ValueError:
            bad.append(number)
    return segments, bad


def peak_crossing(spans):
    """Largest sum of the currents that cross one line across a conductor, and where it lies."""
    events = sorted([(low, 1, current) for low, high, current in spans] + [(high, 0, -current) for low, high, current in spans])
    running, peak, where = 0.0, 0.0, 0
    for position, _, change in events:
        running += change
        if running > peak:
            peak, where = running, position
    return peak, where


class Grid:

    def __init__(self, block, tech, limits, scale):
        self.block = block
        self.units = block.getDbUnitsPerMicron()
        self.layers = {layer.getName(): layer for layer in tech.getDB().getTech().getLayers()}
        self.limits = limits
        self.scale = scale

    def cut_between(self, first, second):
        lower, upper = sorted((self.layers[first], self.layers[second]), key=lambda layer: layer.getNumber())
        cut = lower.getUpperLayer()
        if cut is None or cut.getType() != "CUT" or cut.getUpperLayer().getName() != upper.getName():
            return None
        return cut.getName(), lower.getName()

    def check(self, net_name, segments):
        """The worst share of the limit on each layer, with its words, and the segments on no shape."""
        net = self.block.findNet(net_name)
        metal, vias, reach, cell_pins = net_shapes(net)
        units = self.units
        worst, off_shape, unknown = {}, defaultdict(int), set()
        in_cells = defaultdict(lambda: [0, 0.0])
        spans = defaultdict(list)
        via_current = defaultdict(float)

        def judge(layer, ratio, text):
            if layer not in worst or ratio > worst[layer][0]:
                worst[layer] = (ratio, text)

        for layer_0, x_0, y_0, layer_1, x_1, y_1, amperes in segments:
            if layer_0 not in self.layers or layer_1 not in self.layers:
                unknown.update({layer_0, layer_1} - self.layers.keys())
                continue
            milliamperes = abs(amperes) * 1e3 * self.scale
            point_0 = (round(x_0 * units), round(y_0 * units))
            point_1 = (round(x_1 * units), round(y_1 * units))

            if layer_0 == layer_1:
                if layer_0 not in self.limits:
                    unknown.add(layer_0)
                    continue
                # The solver meshes a wide shape, so parallel segments share its width: a segment
                # counts toward each shape that holds it and runs its way, summed across.
                held = list(metal[layer_0].holding(point_0, point_1))
                counted = False
                for index, rect, _ in held:
                    length = (rect[2] - rect[0], rect[3] - rect[1])
                    for axis in (0, 1):
                        if length[axis] >= length[1 - axis] and point_0[axis] != point_1[axis]:
                            low, high = sorted((point_0[axis], point_1[axis]))
                            spans[layer_0, index, axis].append((low, high, milliamperes))
                            counted = True
                if counted:
                    continue
                # links that the solver draws between cells' own pins and the rails
                ends_in_cells = [any(True for _ in cell_pins[layer_0].holding(point)) for point in (point_0, point_1)]
                ends_on_grid = [any(True for _ in metal[layer_0].holding(point)) for point in (point_0, point_1)]
                if not held and any(ends_in_cells) and all(cell or grid for cell, grid in zip(ends_in_cells, ends_on_grid)):
                    in_cells[layer_0][0] += 1
                    in_cells[layer_0][1] = max(in_cells[layer_0][1], milliamperes)
                    continue
                if held:
                    width = min(min(rect[2] - rect[0], rect[3] - rect[1]) for _, rect, _ in held) / units
                else:
                    width = self.layers[layer_0].getWidth() / units
                    off_shape[layer_0] += 1
                judge(layer_0, milliamperes / (width * self.limits[layer_0]),
                      f"{milliamperes:.3g} mA over {width:.2f} um at ({x_0:g}, {y_0:g})")
                continue

            between = self.cut_between(layer_0, layer_1)
            if between is None:
                unknown.add(f"{layer_0}-{layer_1}")
                continue
            cut, lower = between
            if cut not in self.limits:
                unknown.add(cut)
                continue
            low_point, high_point = (point_0, point_1) if layer_0 == lower else (point_1, point_0)
            found = {owner for _, _, owner in reach[cut].holding(low_point)}
            found |= {owner for _, _, owner in reach[cut].holding(high_point)}
            if found:
                nearest = min(found, key=lambda owner: distance(vias[owner][2], low_point) + distance(vias[owner][3], high_point))
                via_current[nearest] += milliamperes
            else:
                off_shape[cut] += 1
                judge(cut, milliamperes / self.limits[cut],
                      f"{milliamperes:.3g} mA through 1 cut at ({x_0:g}, {y_0:g})")

        for (layer, index, axis), items in spans.items():
            rect = metal[layer].rects[index][0]
            width = (rect[3] - rect[1] if axis == 0 else rect[2] - rect[0]) / units
            peak, where = peak_crossing(items)
            middle = (rect[1] + rect[3]) / 2 if axis == 0 else (rect[0] + rect[2]) / 2
            place = (where, middle) if axis == 0 else (middle, where)
            judge(layer, peak / (width * self.limits[layer]),
                  f"{peak:.3g} mA across {width:.2f} um at ({place[0] / units:g}, {place[1] / units:g})")

        # the solver splits a via array into parallel parts, whose currents its cuts carry together
        for index, milliamperes in via_current.items():
            cut, cuts, _, _, (x, y) = vias[index]
            judge(cut, milliamperes / (cuts * self.limits[cut]),
                  f"{milliamperes:.3g} mA through {cuts} cuts at ({x / units:g}, {y / units:g})")
        return worst, off_shape, unknown, in_cells, len(via_current)


def main():
    parser = argparse.ArgumentParser(description="DC current density of the supply grid against the technology LEF")
    parser.add_argument("--ir-dir", default="build/signoff/quenda_corr/ir", help="folder of NET.current.csv")
    parser.add_argument("--def", dest="def_file", default="build/flow/final/quenda_corr.def")
    parser.add_argument("--lef", action="append", help="technology LEF first; default: the flow's LEFs")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--scale", type=float, default=1.25, help="factor on the sign-off currents")
    parser.add_argument("--share", type=float, default=70.0, help="allowed percentage of the limit")
    args = parser.parse_args()

    lefs = args.lef or [os.environ.get(name, "") for name in ("TECH_LEF", "SC_LEF")] + os.environ.get("ADDITIONAL_LEFS", "").split()
    tables = {net: os.path.join(args.ir_dir, f"{net}.current.csv") for net in args.nets}
    for path in lefs + [args.def_file] + list(tables.values()):
        if not os.path.isfile(path):
            report(False, "current density inputs", f"{path or 'a LEF'} is missing")
    if failures:
        sys.exit(1)

    limits = current_limits(lefs[0])
    tech = Tech()
    for path in lefs:
        tech.readLef(path)
    design = Design(tech)
    design.readDef(args.def_file)
    grid = Grid(design.getBlock(), tech, limits, args.scale)

    for net, path in tables.items():
        name = f"current density {net}"
        if grid.block.findNet(net) is None or not grid.block.findNet(net).getSWires():
            report(False, name, f"{args.def_file} has no supply wires on {net}")
            continue
        try:
            segments, bad = read_segments(path)
        except ValueError as error:
            report(False, name, str(error))
            continue
        if bad:
            report(False, name, f"{len(bad)} lines of {path} not read, the first is line {bad[0]}")
            continue
        if not segments:
            report(False, name, f"{path} holds no segment")
            continue

        worst, off_shape, unknown, in_cells, via_count = grid.check(net, segments)
        if unknown:
            report(False, name, f"no current limit or no such layer for {', '.join(sorted(unknown))}")
        for layer in sorted(worst, key=lambda layer: grid.layers[layer].getNumber()):
            ratio, text = worst[layer]
            note = ""
            if off_shape[layer]:
                taken = "one cut" if grid.layers[layer].getType() == "CUT" else "the minimum width"
                note = f"; {off_shape[layer]} segments on no shape of the net, each taken at {taken}"
            report(100 * ratio <= args.share, f"{name} {layer}",
                   f"worst {100 * ratio:.1f}% of the DC limit at {args.scale:g} times the current, {text}{note}; allowed {args.share:g}%")
        for layer, (count, largest) in in_cells.items():
            print(f"note: {name} {layer}: {count} segments lie in standard cells' supply pins or join them to the rails, and are no straps, "
                  f"the largest with {largest:.3g} mA")
        print(f"check_current_density: {net}, {len(segments)} segments and {via_count} vias from {path}")

    if failures:
        print(f"check_current_density FAIL: {len(failures)} failed")
        sys.exit(1)
    print(f"check_current_density PASS: {' and '.join(args.nets)} within {args.share:g}% of the DC limit at {args.scale:g} times the current")


if __name__ == "__main__":
    main()
