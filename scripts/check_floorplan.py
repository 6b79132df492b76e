#!/usr/bin/env python3
# Run as: openroad -python -exit scripts/check_floorplan.py --def PLACED.def --taps TAPS --outline OUTLINE
import argparse
import os
import re
import sys
import tomllib

import odb
from openroad import Design, Tech

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
KEEPOUT_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4"]
TAP_LAYER = "TopMetal1"
FORBIDDEN_LAYER = "TopMetal2"
UTILIZATION_TARGET = 52.0
UTILIZATION_TOLERANCE = 2.0
CHANNEL_RANGE = (100.0, 115.0)
SCAN_ENABLE_FANOUT = 16
TAP_TOLERANCE = 25.0

failures = []
# listed misses: item name and reason, from --pending
pending = {}
judged = set()


def report(ok, name, detail):
    judged.add(name)
    if name in pending:
        if ok:
            print(f"FAIL {name}: {detail}; it passes, so its row in the pending list must go")
            failures.append(name)
        else:
            print(f"MISS {name}: {detail} (listed: {pending[name]})")
        return
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def read_pending(path):
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if line:
            name, _, reason = line.partition(":")
            if not reason.strip():
                raise RuntimeError(f"{path}: the row for {name.strip()} gives no reason")
            pending[name.strip()] = reason.strip()


def read_settings(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*export\s+(\w+)\s*=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def box_layers(box):
    """Layer names of a special wire's box, both metals of a via."""
    if not box.isVia():
        return {box.getTechLayer().getName()}
    via = box.getTechVia() or box.getBlockVia()
    return {via.getBottomLayer().getName(), via.getTopLayer().getName()}


def overlaps(box, area):
    return box[0] < area[2] and box[2] > area[0] and box[1] < area[3] and box[3] > area[1]


def microns(block, rect):
    unit = block.getDbUnitsPerMicron()
    return (rect.xMin() / unit, rect.yMin() / unit, rect.xMax() / unit, rect.yMax() / unit)


def find_macro(block, pattern):
    found = [inst for inst in block.getInsts()
             if inst.getMaster().isBlock() and re.search(pattern, inst.getName())]
    if len(found) != 1:
        raise RuntimeError(f"macro pattern {pattern} matches {len(found)} instances")
    return found[0]


def pin_side(block, inst):
    """Mean height of the signal pins within the macro, 0 at its bottom and 1 at its top."""
    box = microns(block, inst.getBBox())
    heights = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = microns(block, iterm.getBBox())
        heights.append(((pin[1] + pin[3]) / 2 - box[1]) / (box[3] - box[1]))
    return sum(heights) / len(heights)


def check_utilization(block, settings, outline, keepout):
    unit = block.getDbUnitsPerMicron()
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / unit / unit
        if master.isBlock():
            macros += area
        else:
            cells += area
    core = microns(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    placed = 100.0 * (cells + macros) / (core_area - keepout * keepout)
    floorplan = None
    for line in open(outline):
        words = line.split()
        if words and words[0] == "utilization_pct":
            floorplan = float(words[1])
    target = float(settings["CORE_UTILIZATION"])
    report(target == UTILIZATION_TARGET, "utilization target", f"{target}% in the settings")
    report(floorplan is not None and abs(floorplan - target) <= UTILIZATION_TOLERANCE,
           "utilization at the floorplan", f"{floorplan}% after the scan swap")
    planned = float(settings.get("PLANNED_UTILIZATION", target))
    report(abs(placed - planned) <= UTILIZATION_TOLERANCE, "utilization at placement",
           f"{placed:.2f}% = ({cells:.0f} um2 cells + {macros:.0f} um2 macros) / "
           f"({core_area:.0f} um2 core - {keepout:.0f}^2 keep-out), band {planned:g} +/- {UTILIZATION_TOLERANCE:g}")
    die = microns(block, block.getDieArea())
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    report(1.5 <= ratio <= 1.7, "aspect ratio", f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {ratio:.3f}:1")


def check_keepout(block, keepout_box):
    inside = [inst.getName() for inst in block.getInsts()
              if overlaps(microns(block, inst.getBBox()), keepout_box)]
    report(not inside, "keep-out cells", f"{len(inside)} instances in {keepout_box}" +
           (f", such as {inside[0]}" if inside else ""))

    shapes = []
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                names = box_layers(box)
                if names & set(KEEPOUT_LAYERS) and overlaps(microns(block, box), keepout_box):
                    shapes.append(f"{net.getName()} on {sorted(names)}")
    for term in block.getBTerms():
        for pin in term.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getName() in KEEPOUT_LAYERS and overlaps(microns(block, box), keepout_box):
                    shapes.append(f"pin {term.getName()}")
    report(not shapes, "keep-out metal", f"{len(shapes)} Metal1 to Metal4 shapes" +
           (f", such as {shapes[0]}" if shapes else ""))

    hard = [blockage for blockage in block.getBlockages()
            if not blockage.isSoft() and covers(microns(block, blockage.getBBox()), keepout_box)]
    report(bool(hard), "keep-out blockage", f"{len(hard)} hard placement blockage over it")
    obstructed = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
                  if covers(microns(block, obstruction.getBBox()), keepout_box)}
    missing = [layer for layer in KEEPOUT_LAYERS if layer not in obstructed]
    report(not missing, "keep-out obstructions", f"missing on {missing}" if missing else "Metal1 to Metal4")


def covers(box, area):
    return box[0] <= area[0] + 1e-3 and box[1] <= area[1] + 1e-3 and box[2] >= area[2] - 1e-3 and box[3] >= area[3] - 1e-3


def edge_of(block, box):
    die = microns(block, block.getDieArea())
    if abs(box[0] - die[0]) < 1e-3:
        return "west"
    if abs(box[2] - die[2]) < 1e-3:
        return "east"
    if abs(box[1] - die[1]) < 1e-3:
        return "south"
    if abs(box[3] - die[3]) < 1e-3:
        return "north"
    return "inside"


def check_pins(block, keepout_box, drain_band):
    rules = [
        (r"^(adc_.*|clk|rst_n)$", "west"),
        (r"^(m_axis_.*|ring_.*)$", "east"),
        (r"^(test_mode|scan_.*|mbist_.*)$", "south"),
    ]
    wrong = []
    count = 0
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        count += 1
        name = term.getName()
        wanted = next((edge for pattern, edge in rules if re.match(pattern, name)), None)
        for pin in term.getBPins():
            for box in pin.getBoxes():
                area = microns(block, box)
                edge = edge_of(block, area)
                layer = box.getTechLayer().getName()
                if wanted is None:
                    wrong.append(f"{name} has no edge")
                elif edge != wanted:
                    wrong.append(f"{name} on the {edge} edge")
                elif edge == "west" and area[1] < keepout_box[3]:
                    wrong.append(f"{name} beside the keep-out")
                elif edge == "south" and area[0] < keepout_box[2]:
                    wrong.append(f"{name} beside the keep-out")
                elif name.startswith("m_axis_") and not drain_band[0] <= area[1] <= drain_band[1]:
                    wrong.append(f"{name} outside the drain band")
                if layer not in SIGNAL_LAYERS:
                    wrong.append(f"{name} on {layer}")
    report(not wrong, "port edges", f"{count} ports" + (f", {len(wrong)} wrong, such as {wrong[0]}" if wrong else ""))


def check_macros(block, settings):
    pairs = {}
    for channel in (0, 1):
        for half in ("i", "q"):
            pairs[f"c{channel} {half}"] = (find_macro(block, rf"u_acc_c{channel}_b0_{half}\."),
                                           find_macro(block, rf"u_acc_c{channel}_b1_{half}\."))
    pairs["code"] = (find_macro(block, r"u_code_mem0\."), find_macro(block, r"u_code_mem1\."))
    pairs["sample"] = (find_macro(block, r"u_sample_mem0\."), find_macro(block, r"u_sample_mem1\."))

    boxes = {}
    for name, (upper, lower) in pairs.items():
        up = microns(block, upper.getBBox())
        low = microns(block, lower.getBBox())
        boxes[name] = (min(up[0], low[0]), low[1], max(up[2], low[2]), up[3])
        channel = up[1] - low[3]
        problems = []
        if upper.getOrient() != "R0":
            problems.append(f"upper {upper.getName()} is {upper.getOrient()}")
        if lower.getOrient() != "MX":
            problems.append(f"lower {lower.getName()} is {lower.getOrient()}")
        if abs(up[0] - low[0]) > 1e-3:
            problems.append("macros not aligned")
        if not CHANNEL_RANGE[0] <= channel <= CHANNEL_RANGE[1]:
            problems.append(f"channel {channel:.2f} um")
        if pin_side(block, upper) > 0.1:
            problems.append("upper pins away from the channel")
        if pin_side(block, lower) < 0.9:
            problems.append("lower pins away from the channel")
        report(not problems, f"macro pair {name}",
               "; ".join(problems) if problems else f"R0 over MX, channel {channel:.2f} um")

    order = []
    for channel in (0, 1):
        if not boxes[f"c{channel} i"][2] <= boxes[f"c{channel} q"][0]:
            order.append(f"channel {channel} I half not west of its Q half")
    for half in ("i", "q"):
        if not boxes[f"c1 {half}"][3] <= boxes[f"c0 {half}"][1]:
            order.append(f"{half} channel 0 not north of channel 1")
    upper, lower = settings.get("SMALL_PAIR_ORDER", "code sample").split()
    if not boxes[lower][3] <= boxes[upper][1]:
        order.append(f"{upper} pair not above the {lower} pair")
    accumulators_top = max(boxes[f"c0 {half}"][3] for half in ("i", "q"))
    for name in ("code", "sample"):
        if not (boxes[name][2] <= boxes["c0 i"][0] or boxes[name][1] >= accumulators_top):
            order.append(f"{name} pair neither west of nor above the accumulators")
    report(not order, "macro regions", "; ".join(order) if order else f"accumulators east, {upper} and {lower} pairs northwest")
    # a raised accumulator block leaves the stream pins where release 1.6 has them, below its row gap
    raise_um = float(settings.get("ACCUMULATOR_RAISE", 0))
    return (boxes["c1 i"][3] - raise_um, boxes["c0 i"][1])


def fanout_through_buffers(net, seen, inverted=False):
    """Input pins reached from a net through buffers and inverters, with the output ports, each with
    whether an odd number of inverters lies before it."""
    sinks = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        master = iterm.getInst().getMaster().getName()
        if master.startswith(("sg13g2_buf_", "sg13g2_inv_")):
            for output in iterm.getInst().getITerms():
                following = output.getNet()
                if output.isOutputSignal() and following is not None and following.getId() not in seen:
                    seen.add(following.getId())
                    sinks += fanout_through_buffers(following, seen, inverted != master.startswith("sg13g2_inv_"))
        else:
            sinks.append((iterm, inverted))
    for term in net.getBTerms():
        if term.getIoType() == "OUTPUT":
            sinks.append((term, inverted))
    return sinks


def tied(iterm):
    net = iterm.getNet() if iterm else None
    return net is not None and any(other.isOutputSignal() and other.getInst().getMaster().getName().startswith("sg13g2_tie")
                                   for other in net.getITerms())


def check_scan(block, settings):
    chains = int(settings["SCAN_CHAINS"])
    flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")}
    # unused spare flip-flops stay out of the chains, with their scan pins tied
    spares = {inst.getName() for inst in block.getInsts() if inst.getName() in flops and inst.getName().startswith("spare_")
              and tied(inst.findITerm("SCD")) and tied(inst.findITerm("SCE"))}
    flops -= spares
    lengths = []
    problems = []
    stitched = set()
    for chain in range(chains):
        term = block.findBTerm(f"scan_in[{chain}]")
        net = term.getNet() if term else None
        length = 0
        end = None
        while net is not None:
            sinks = fanout_through_buffers(net, {net.getId()})
            nexts = [(sink, odd) for sink, odd in sinks
                     if isinstance(sink, odb.dbITerm) and sink.getMTerm().getName() == "SCD"]
            gates = [(sink, odd) for sink, odd in sinks
                     if isinstance(sink, odb.dbITerm) and sink.getInst().getName().startswith("scan_out_gate")]
            if any(odd for _, odd in nexts + gates):
                problems.append(f"chain {chain} inverted after {length} flops")
            if len(nexts) == 1 and not gates:
                inst = nexts[0][0].getInst()
                if inst.getName() in stitched:
                    problems.append(f"chain {chain} loops at {inst.getName()}")
                    break
                stitched.add(inst.getName())
                length += 1
                last = inst
                net = inst.findITerm("Q").getNet()
            elif len(gates) == 1 and not nexts:
                output = next(i for i in gates[0][0].getInst().getITerms() if i.isOutputSignal())
                ports = [sink for sink, odd in fanout_through_buffers(output.getNet(), {output.getNet().getId()})
                         if isinstance(sink, odb.dbBTerm) and not odd]
                end = ports[0].getName() if len(ports) == 1 else None
                break
            else:
                problems.append(f"chain {chain} forks or stops after {length} flops")
                break
        if end != f"scan_out[{chain}]":
            problems.append(f"chain {chain} ends at {end}")
        elif length and "stage_1" in last.getName():
            problems.append(f"chain {chain} ends on the synchronizer stage {last.getName()}")
        lengths.append(length)
    mean = sum(lengths) / chains
    if min(lengths) < 0.95 * mean or max(lengths) > 1.05 * mean:
        problems.append(f"uneven lengths {lengths}")
    if flops - stitched:
        problems.append(f"{len(flops - stitched)} scan flops in no chain")
    report(not problems, "scan chains", "; ".join(problems) if problems else
           f"{chains} chains of {min(lengths)} to {max(lengths)} flops, all {len(flops)} scan flops, "
           f"and {len(spares)} unused spare flip-flops with their scan pins tied")

    enable = block.findBTerm("scan_en").getNet()
    widest = 0
    nets = [(enable, False)]
    seen = {enable.getId()}
    enables = inverted = 0
    while nets:
        net, odd = nets.pop()
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        widest = max(widest, len(loads))
        for iterm in loads:
            master = iterm.getInst().getMaster().getName()
            if master.startswith(("sg13g2_buf_", "sg13g2_inv_")):
                for output in iterm.getInst().getITerms():
                    following = output.getNet()
                    if output.isOutputSignal() and following is not None and following.getId() not in seen:
                        seen.add(following.getId())
                        nets.append((following, odd != master.startswith("sg13g2_inv_")))
            elif iterm.getMTerm().getName() == "SCE":
                enables += 1
                inverted += odd
    gates = sum(1 for inst in block.getInsts() if inst.getMaster().getName() == "sg13g2_slgcp_1")
    report(widest <= SCAN_ENABLE_FANOUT and enables == len(flops) + gates and not inverted, "scan enable tree",
           f"{enables} scan enables of {len(flops)} flops and {gates} clock gates ({inverted} inverted), "
           f"at most {widest} loads a net in {len(seen)} nets")


def check_layers(block, settings):
    problems = []
    if settings.get("MAX_ROUTING_LAYER") != "Metal5":
        problems.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}")
    if settings.get("MIN_ROUTING_LAYER") not in SIGNAL_LAYERS:
        problems.append(f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}")
    for net in block.getNets():
        if net.getWire() is not None and net.getSigType() not in ("POWER", "GROUND"):
            problems.append("routed signal wires, which this check does not read")
            break
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if FORBIDDEN_LAYER in box_layers(box):
                    problems.append(f"{net.getName()} has a shape on {FORBIDDEN_LAYER}")
    for term in block.getBTerms():
        for pin in term.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getName() == FORBIDDEN_LAYER:
                    problems.append(f"pin {term.getName()} on {FORBIDDEN_LAYER}")
    report(not problems, "routing layers", "; ".join(sorted(set(problems))) if problems else
           f"signals {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}, nothing on {FORBIDDEN_LAYER}")


def check_tap_bars(block, taps_file, settings):
    """Taps of the derivative: bars across several straps of their rail, clear of the macros."""
    die = microns(block, block.getDieArea())
    strap_count = int(settings["TAP_STRAPS"])
    clearance = float(settings["TAP_CLEARANCE"])
    places = settings["TAP_PLACES"].split()
    wanted = {edge: places[0::2].count(edge) for edge in ("north", "south")}
    near_edge = {"north": [], "south": []}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = microns(block, inst.getBBox())
            if die[3] - box[3] < clearance:
                near_edge["north"].append((inst.getName(), box))
            if box[1] - die[1] < clearance:
                near_edge["south"].append((inst.getName(), box))
    recorded = {}
    for line in open(taps_file):
        net, edge, *box = line.split()
        recorded.setdefault(net, []).append((edge, tuple(float(value) for value in box)))
    for net_name in ("VDD", "VSS"):
        term = block.findBTerm(net_name)
        net = block.findNet(net_name)
        problems = []
        pins = []
        if term is None:
            problems.append("no block pin")
        else:
            for pin in term.getBPins():
                for box in pin.getBoxes():
                    pins.append((box.getTechLayer().getName(), microns(block, box)))
        if len(pins) != 5:
            problems.append(f"{len(pins)} pins")
        straps = [microns(block, box) for swire in net.getSWires() for box in swire.getWires()
                  if not box.isVia() and box.getTechLayer().getName() == TAP_LAYER
                  and box.yMax() - box.yMin() > box.xMax() - box.xMin()]
        found = {"north": [], "south": []}
        for layer, box in pins:
            edge = edge_of(block, box)
            middle = (box[0] + box[2]) / 2
            if layer != TAP_LAYER:
                problems.append(f"pin on {layer}")
            if edge not in found:
                problems.append(f"pin at x {middle:.2f} on the {edge} edge")
                continue
            found[edge].append(middle)
            joined = [strap for strap in straps if overlaps(strap, box)]
            if len(joined) != strap_count:
                problems.append(f"pin at x {middle:.2f} joins {len(joined)} straps of its net, not {strap_count}")
            for name, macro in near_edge[edge]:
                if box[0] < macro[2] and box[2] > macro[0]:
                    problems.append(f"pin at x {middle:.2f} over {name}, within {clearance:.0f} um of the {edge} edge")
            if not any(edge == tap_edge and all(abs(a - b) < 0.01 for a, b in zip(box, tap_box))
                       for tap_edge, tap_box in recorded.get(net_name, [])):
                problems.append(f"pin at x {middle:.2f} not in the flow's record")
        for edge, count in wanted.items():
            if len(found[edge]) != count:
                problems.append(f"{len(found[edge])} pins on the {edge} edge, {count} wanted")
        report(not problems, f"taps {net_name}", "; ".join(problems) if problems else
               "north at " + ", ".join(f"{x:.2f}" for x in sorted(found["north"])) +
               ", south at " + ", ".join(f"{x:.2f}" for x in sorted(found["south"])) +
               f", each across {strap_count} straps and clear of the macros")


def check_tap_clearance(block, taps_file, clearance):
    """No macro lies under a tap's span within the clearance of its edge."""
    die = microns(block, block.getDieArea())
    problems = []
    count = 0
    for line in open(taps_file):
        net, edge, *box = line.split()
        west, south, east, north = (float(value) for value in box)
        count += 1
        for inst in block.getInsts():
            if not inst.getMaster().isBlock():
                continue
            macro = microns(block, inst.getBBox())
            if macro[2] <= west or macro[0] >= east:
                continue
            distance = macro[1] - die[1] if edge == "south" else die[3] - macro[3]
            if distance < clearance:
                problems.append(f"{net} {edge} tap at x {(west + east) / 2:.2f} over {inst.getName()}, {distance:.1f} um from the edge")
    report(not problems, "taps clear of macros",
           "; ".join(problems[:3]) if problems else f"{count} taps, no macro under a tap within {clearance:g} um of its edge")


def check_taps(block, taps_file):
    die = microns(block, block.getDieArea())
    width = die[2] - die[0]
    wanted = {"north": [width / 6, width / 2, 5 * width / 6], "south": [width / 4, 3 * width / 4]}
    recorded = {}
    for line in open(taps_file):
        net, edge, *box = line.split()
        recorded.setdefault(net, []).append((edge, tuple(float(value) for value in box)))
    for net_name in ("VDD", "VSS"):
        term = block.findBTerm(net_name)
        net = block.findNet(net_name)
        problems = []
        pins = []
        if term is None:
            problems.append("no block pin")
        else:
            for pin in term.getBPins():
                for box in pin.getBoxes():
                    pins.append((box.getTechLayer().getName(), microns(block, box)))
        if len(pins) != 5:
            problems.append(f"{len(pins)} pins")
        straps = [microns(block, box) for swire in net.getSWires() for box in swire.getWires()
                  if not box.isVia() and box.getTechLayer().getName() == TAP_LAYER]
        found = {"north": [], "south": []}
        for layer, box in pins:
            edge = edge_of(block, box)
            middle = (box[0] + box[2]) / 2
            if layer != TAP_LAYER:
                problems.append(f"pin on {layer}")
            if edge not in found:
                problems.append(f"pin at x {middle:.2f} on the {edge} edge")
                continue
            found[edge].append(middle)
            if not any(covers(strap, box) for strap in straps):
                problems.append(f"pin at x {middle:.2f} on no strap of its net")
            if not any(edge == tap_edge and all(abs(a - b) < 0.01 for a, b in zip(box, tap_box))
                       for tap_edge, tap_box in recorded.get(net_name, [])):
                problems.append(f"pin at x {middle:.2f} not in the flow's record")
        for edge, places in wanted.items():
            if len(found[edge]) != len(places):
                problems.append(f"{len(found[edge])} pins on the {edge} edge")
                continue
            for place, middle in zip(places, sorted(found[edge])):
                if abs(place - middle) > TAP_TOLERANCE:
                    problems.append(f"{edge} pin at x {middle:.2f}, {abs(place - middle):.1f} um from {place:.2f}")
        report(not problems, f"taps {net_name}", "; ".join(problems) if problems else
               "north at " + ", ".join(f"{x:.2f}" for x in sorted(found["north"])) +
               ", south at " + ", ".join(f"{x:.2f}" for x in sorted(found["south"])))


def check_sources(block, taps_file, config_file):
    """The sign-off configuration feeds each rail at the middle of each of its tap pads."""
    with open(config_file, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    for net_name in ("VDD", "VSS"):
        wanted = []
        for line in open(taps_file):
            net, edge, *box = line.split()
            if net == net_name:
                left, bottom, right, top = (float(value) for value in box)
                wanted.append(((left + right) / 2, (bottom + top) / 2))
        given = sources.get(net_name, [])
        problems = []
        if len(given) != len(wanted):
            problems.append(f"{len(given)} sources for {len(wanted)} taps")
        for layer, x, y in given:
            if layer != TAP_LAYER:
                problems.append(f"source at {x} {y} on {layer}")
            if not any(abs(x - tap_x) < 0.01 and abs(y - tap_y) < 0.01 for tap_x, tap_y in wanted):
                problems.append(f"source at {x} {y} on no tap")
        report(not problems, f"sign-off sources {net_name}", "; ".join(problems) if problems else
               f"{len(given)} points, one at the middle of each tap")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--taps", required=True, help="tap record of the floorplan")
    parser.add_argument("--outline", required=True, help="outline record of the floorplan")
    parser.add_argument("--settings", action="append", help="settings files, later ones overriding (default flow/settings.mk)")
    parser.add_argument("--signoff", default="signoff/quenda_corr.toml", help="sign-off configuration")
    parser.add_argument("--pending", help="listed misses, one 'item: reason' a line")
    args = parser.parse_args()
    if args.pending:
        read_pending(args.pending)

    settings = {}
    for path in args.settings or ["flow/settings.mk"]:
        settings.update(read_settings(path))
    tech = Tech()
    for lef in [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["ADDITIONAL_LEFS"].split():
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(args.def_file)
    block = design.getBlock()

    keepout = float(settings["KEEPOUT_SIZE"])
    core = microns(block, block.getCoreArea())
    keepout_box = (core[0], core[1], core[0] + keepout, core[1] + keepout)

    check_utilization(block, settings, args.outline, keepout)
    check_keepout(block, keepout_box)
    drain_band = check_macros(block, settings)
    check_pins(block, keepout_box, drain_band)
    check_scan(block, settings)
    check_layers(block, settings)
    if "TAP_PLACES" in settings:
        check_tap_bars(block, args.taps, settings)
    else:
        check_taps(block, args.taps)
        if "TAP_CLEARANCE" in settings:
            check_tap_clearance(block, args.taps, float(settings["TAP_CLEARANCE"]))
    check_sources(block, args.taps, args.signoff)

    for name in sorted(set(pending) - judged):
        print(f"FAIL {name}: listed as a miss, but no such item was judged")
        failures.append(name)
    if failures:
        print(f"check_floorplan: FAIL ({len(failures)}: {', '.join(failures)})")
        sys.exit(1)
    misses = sorted(set(pending) & judged)
    print(f"check_floorplan: PASS{f' with listed misses: {chr(44).join(misses)}' if misses else ''}")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except BaseException as error:
        print(f"check_floorplan: FAIL, the check could not run: {error!r}")
        sys.exit(2)
