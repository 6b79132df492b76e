#!/usr/bin/env python3
import argparse
import collections
import math
import re
import statistics
import sys

ROW = re.compile(r"^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)(?:\s+\((\S+)\))?\s*$")
VALUE = re.compile(r"^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(.+?)\s*$")
HOLD_CELL = re.compile(r"^hold\d+$")

CLASSES = [
    ("macro", "macro inputs"),
    ("scan", "scan shift, Q to SCD"),
    ("port", "port budgets"),
    ("crossing", "crossings, timed in shift"),
    ("skew", "clock skew, register to register"),
    ("other", "other"),
]

# cell areas of the platform's Liberty, um2
AREA = {"sg13g2_buf_1": 7.2576, "sg13g2_buf_2": 9.072, "sg13g2_buf_4": 14.5152,
        "sg13g2_dlygate4sd1_1": 14.5152, "sg13g2_dlygate4sd2_1": 14.5152, "sg13g2_dlygate4sd3_1": 16.3296}


class Path:
    def __init__(self, text):
        self.start = self.end = self.mode = self.corner = ""
        self.start_port = self.end_port = False
        self.launch = self.capture = self.crpr = 0.0
        self.slack = None
        self.rows = []
        launch_rows = True
        lines = text.splitlines()
        for index, line in enumerate(lines):
            if line.startswith("Startpoint:"):
                self.start = line.split()[1]
                self.start_port = "input port" in line
            elif line.startswith("Endpoint:"):
                self.end = line.split()[1]
                following = lines[index + 1] if index + 1 < len(lines) else ""
                self.end_port = "output port" in line or "output port" in following
            elif line.startswith("Mode:"):
                self.mode = line.split()[1]
            elif line.startswith("Corner:"):
                self.corner = line.split()[1]
            elif "data arrival time" in line:
                launch_rows = False
            elif "slack (" in line:
                self.slack = float(line.split()[0])
            elif launch_rows and ROW.match(line):
                row = ROW.match(line)
                self.rows.append((float(row.group(1)), row.group(3)))
            elif VALUE.match(line):
                value = VALUE.match(line)
                label = value.group(3)
                if label.startswith("clock network delay") or label.startswith("clock source latency"):
                    if launch_rows:
                        self.launch += float(value.group(1))
                    else:
                        self.capture += float(value.group(1))
                elif label.startswith("clock reconvergence pessimism"):
                    self.crpr = float(value.group(1))
        self.end_pin = self.rows[-1][1] if self.rows else self.end
        self.hold_cells = []
        self.hold_delay = 0.0
        for delay, pin in self.rows:
            name, _, port = pin.rpartition("/")
            if HOLD_CELL.match(name) and port == "X":
                self.hold_cells.append(name)
                self.hold_delay += delay
        # a capture clock later than the launch clock takes hold slack away
        self.skew = self.capture + self.crpr - self.launch
        self.bare_slack = None if self.slack is None else self.slack - self.hold_delay


class Study:
    def __init__(self):
        self.scenes = {}
        self.arrival = {}
        self.ring = set()
        self.cells = {}
        self.paths = {}
        self.macros = collections.defaultdict(dict)

    def read(self, file_name):
        block = None
        with open(file_name) as raw:
            for line in raw:
                if block is not None:
                    if line.startswith("path_end "):
                        reports = re.split(r"\n(?=Startpoint:)", "".join(block))
                        found = [Path(report) for report in reports if report.lstrip().startswith("Startpoint:")]
                        self.paths[name] = [path for path in found if path.slack is not None]
                        block = None
                    else:
                        block.append(line)
                    continue
                fields = line.rstrip("\n").split("\t") if line.startswith("cell\t") else line.split()
                if not fields:
                    continue
                if fields[0] == "scene":
                    self.scenes[fields[1]] = (float(fields[2]), float(fields[3]))
                elif fields[0] == "clock_arrival":
                    self.arrival[fields[2]] = float(fields[3])
                elif fields[0] == "ring_register":
                    self.ring.add(fields[1])
                elif fields[0] == "cell":
                    _, name, master, _, x, y, driver, loads = fields
                    self.cells[name] = {"master": master, "x": float(x), "y": float(y), "driver": driver,
                                        "loads": loads.split(",") if loads else []}
                elif fields[0] == "path_through":
                    name = fields[1]
                    block = []
                elif fields[0] == "macro":
                    self.macros[fields[1]][fields[2]] = float(fields[3]) if len(fields) > 3 else None


def components(file_name, wanted=None):
    """Hold cells of a DEF with their masters, or the locations of the wanted instances."""
    found = {}
    inside = False
    with open(file_name) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                fields = line.split()
                name = fields[1].replace("\\", "")
                if wanted is None:
                    if HOLD_CELL.match(name):
                        found[name] = fields[2]
                elif name in wanted:
                    match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if match:
                        found[name] = (int(match.group(1)) / 1000, int(match.group(2)) / 1000)
    return found


def netlist_holds(file_name):
    with open(file_name) as netlist:
        return sum(1 for line in netlist if re.match(r"\s*sg13g2_\w+\s+hold\d+\s*\(", line))


def instance(pin):
    return pin.rpartition("/")[0] if "/" in pin else pin


def group(point, port):
    if port:
        return "ports"
    parts = instance(point).split(".")
    if parts[-1] == "u_macro":
        return ".".join(parts[:-2]) + " macros"
    if len(parts) <= 1:
        return "top"
    depth = 2 if parts[0] == "u_core" and len(parts) > 2 else 1
    return re.sub(r"_c\d_[iq]$", "_c*_*", ".".join(parts[:depth]))


def cause(path, ring, margin):
    start = instance(path.start)
    end = instance(path.end_pin)
    if path.start_port or path.end_port:
        return "port"
    if end.endswith(".u_macro"):
        return "macro"
    if path.end_pin.endswith("/SCD"):
        return "scan"
    if (start in ring) != (end in ring):
        return "crossing"
    if path.bare_slack + max(path.skew, 0.0) >= margin:
        return "skew"
    return "other"


def domains(path, ring):
    """Clocks of the start and end point in functional use. The ring's registers run on ring_clk,
    which shift replaces with clk, and each port is timed on the clock of the registers it meets."""
    start = "ring_clk" if instance(path.start) in ring else "clk"
    end = "ring_clk" if instance(path.end_pin) in ring else "clk"
    if path.start_port:
        start = end
    if path.end_port:
        end = start
    return f"{start}->{end}"


def kept(path, bare_slack, margin):
    """Cells that the path still needs for the margin: the present ones scaled by the delay missing,
    an estimate."""
    count = len(path.hold_cells)
    missing = margin - bare_slack
    if missing <= 0 or count == 0:
        return 0
    if path.hold_delay <= 0:
        return count
    return min(count, math.ceil(count * missing / path.hold_delay - 1e-9))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--paths", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stage", action="append", default=[], help="NAME=DEF of an earlier layout")
    parser.add_argument("--margin", type=float, default=0.07)
    parser.add_argument("--lower-margin", type=float, default=0.05)
    parser.add_argument("--macro-advance", type=float, default=0.3,
                        help="most that a macro's clock may come earlier at the fast corner, ns")
    parser.add_argument("--setup-reserve", type=float, default=0.3,
                        help="setup slack into a macro that its earlier clock must leave, ns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    study = Study()
    study.read(args.paths)
    cells = study.cells
    in_def = components(args.def_file)
    if set(in_def) != set(cells):
        sys.exit(f"hold_buffer_classes: {len(in_def)} hold cells in the DEF, {len(cells)} in {args.paths}")
    in_netlist = netlist_holds(args.netlist)

    # origin: the first earlier layout that has the cell
    origin = {}
    stages = []
    for stage in args.stage:
        label, _, file_name = stage.partition("=")
        try:
            found = components(file_name)
        except OSError:
            stages.append((label, file_name, None))
            continue
        stages.append((label, file_name, len(found)))
        for name in found:
            origin.setdefault(name, label)
    for name in cells:
        origin.setdefault(name, "final")
    origins = [stage[0] for stage in stages if stage[2] is not None] + ["final"]

    # chains: hold cells joined by their nets
    parent = {name: name for name in cells}

    def root(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    for name, cell in cells.items():
        driver = instance(cell["driver"])
        if driver in cells:
            parent[root(name)] = root(driver)
    chains = collections.defaultdict(list)
    for name in cells:
        chains[root(name)].append(name)
    end_pins = {load for cell in cells.values() for load in cell["loads"] if instance(load) not in cells}

    worst = {}
    for name in cells:
        if study.paths.get(name):
            worst[name] = min(study.paths[name], key=lambda path: path.slack)
    untimed = sorted(set(cells) - set(worst))
    margin = args.margin
    lower = args.lower_margin
    kind = {name: cause(path, study.ring, margin) for name, path in worst.items()}

    # An earlier macro clock costs setup into the macro and hold out of it. The advance at the slow
    # corner is taken larger by the ratio of the mean clock arrivals.
    ratio = study.arrival.get("func_slow", 1.0) / study.arrival.get("func_fast", 1.0) \
        if study.arrival.get("func_fast") else 1.0
    advance = {}
    for macro, slacks in study.macros.items():
        limits = [args.macro_advance]
        if slacks.get("to_setup") is not None:
            limits.append((slacks["to_setup"] - args.setup_reserve) / ratio)
        if slacks.get("from_hold") is not None:
            limits.append(slacks["from_hold"] - margin)
        advance[macro] = max(0.0, min(limits))

    def saved(name, level, measure=False):
        path = worst[name]
        bare = path.bare_slack
        if measure and kind[name] == "macro":
            bare += advance.get(instance(path.end_pin), 0.0)
        elif measure and kind[name] in ("scan", "port", "crossing", "skew"):
            bare += max(path.skew, 0.0)
        count = len(path.hold_cells)
        return (count - kept(path, bare, level)) / count if count else 0.0

    def area(name):
        return AREA.get(cells[name]["master"], 0.0)

    lines = []
    emit = lines.append
    emit(f"hold cells of {args.def_file}")
    emit(f"  {len(in_def)} in the DEF, {in_netlist} in the netlist {args.netlist}")
    emit(f"  {len(chains)} chains of cells joined by their nets, feeding {len(end_pins)} pins; "
         f"{len(untimed)} cells without a timed hold path")
    emit("  worst slack by scene, setup and hold: " + ", ".join(
        f"{scene} {setup:.3f} {hold:.3f}" for scene, (setup, hold) in study.scenes.items()))
    emit(f"  margin {margin:.3f} ns, lower margin {lower:.3f} ns; macro clocks earlier by up to "
         f"{args.macro_advance:.2f} ns at the fast corner ({ratio:.2f} times that at the slow one), "
         f"leaving {args.setup_reserve:.2f} ns of setup into the macro")
    emit("")

    emit("by cell: count, median delay on the worst path through it (ns), area (um2)")
    masters = collections.Counter(cell["master"] for cell in cells.values())
    delays = collections.defaultdict(list)
    for path in worst.values():
        for delay, pin in path.rows:
            if instance(pin) in cells and pin.endswith("/X"):
                delays[cells[instance(pin)]["master"]].append(delay)
    for master, count in sorted(masters.items()):
        spread = delays.get(master)
        median = statistics.median(spread) if spread else float("nan")
        emit(f"  {master:22s} {count:5d} {median:8.4f} {AREA.get(master, 0.0):7.2f}")
    emit(f"  {'all':22s} {len(cells):5d} {'':8s} {sum(area(name) for name in cells):7.0f}")
    emit("")

    emit("by origin: the first of the earlier layouts that has the cell")
    for label, file_name, count in stages:
        emit(f"  {label:12s} {count if count is not None else 'missing':>5} hold cells in {file_name}")
    for label in origins:
        emit(f"  {label:12s} {sum(1 for name in cells if origin[name] == label):5d} cells first there")
    emit("")
    lengths = collections.Counter(len(members) for members in chains.values())
    emit("chain lengths: " + ", ".join(f"{length} x{count}" for length, count in sorted(lengths.items())))
    emit("")

    emit("classes: cells, chains, area (um2), median bare slack and skew of the worst paths (ns), cells")
    emit("whose path meets the margin bare; cells saved (estimates) by a repair of these wires with no")
    emit("padding beyond the margin, the same at the lower margin, and that with the class's own measure")
    emit(f"  {'class':34s} {'cells':>5s} {'chains':>6s} {'area':>6s} {'bare':>7s} {'skew':>6s} {'meets':>5s}"
         f" {'margin':>6s} {'lower':>6s} {'own':>6s} {'left':>5s}")
    totals = collections.Counter()
    for key, label in CLASSES:
        members = [name for name in worst if kind[name] == key]
        if not members:
            continue
        row = {
            "cells": len(members),
            "chains": len({root(name) for name in members}),
            "area": sum(area(name) for name in members),
            "meets": sum(1 for name in members if worst[name].bare_slack >= margin),
            "margin": sum(saved(name, margin) for name in members),
            "lower": sum(saved(name, lower) for name in members),
            "own": sum(saved(name, lower, True) for name in members),
        }
        row["left"] = row["cells"] - row["own"]
        bare = statistics.median(worst[name].bare_slack for name in members)
        skew = statistics.median(worst[name].skew for name in members)
        emit(f"  {label:34s} {row['cells']:5d} {row['chains']:6d} {row['area']:6.0f} {bare:7.3f} {skew:6.3f}"
             f" {row['meets']:5d} {row['margin']:6.0f} {row['lower']:6.0f} {row['own']:6.0f} {row['left']:5.0f}")
        totals.update(row)
    totals["chains"] = len(chains)
    emit(f"  {'all':34s} {totals['cells']:5d} {totals['chains']:6d} {totals['area']:6.0f} {'':7s} {'':6s}"
         f" {totals['meets']:5d} {totals['margin']:6.0f} {totals['lower']:6.0f} {totals['own']:6.0f}"
         f" {totals['left']:5.0f}")
    saved_area = {level: sum(saved(name, value, measure) * area(name) for name in worst)
                  for level, value, measure in (("margin", margin, False), ("lower", lower, False),
                                                ("own", lower, True))}
    emit("  area saved (um2): " + ", ".join(f"{level} {value:.0f}" for level, value in saved_area.items()))
    emit("")

    emit("classes by origin, cells")
    table = collections.Counter((kind[name], origin[name]) for name in worst)
    emit(f"  {'class':34s} " + " ".join(f"{label:>12s}" for label in origins))
    for key, label in CLASSES:
        if any(table[(key, other)] for other in origins):
            emit(f"  {label:34s} " + " ".join(f"{table[(key, other)]:12d}" for other in origins))
    for level, value in (("margin", margin), ("lower", lower)):
        emit(f"  {'saved at the ' + level:34s} " + " ".join(
            f"{sum(saved(name, value) for name in worst if origin[name] == other):12.0f}" for other in origins))
    emit("")

    emit("bare slack of the worst paths (ns), cells by class")
    edges = [-10.0, -0.2, -0.1, 0.0, lower, margin, 0.1, 0.15, 0.2, 0.3, 10.0]
    emit(f"  {'class':34s} " + " ".join(f"{'<' + format(edge, '.2f'):>7s}" for edge in edges[1:]))
    for key, label in CLASSES:
        values = [worst[name].bare_slack for name in worst if kind[name] == key]
        if values:
            counts = [sum(1 for value in values if low <= value < high) for low, high in zip(edges, edges[1:])]
            emit(f"  {label:34s} " + " ".join(f"{count:7d}" for count in counts))
    emit("")

    emit("clocks of start and end point in functional use, cells by class")
    table = collections.Counter((kind[name], domains(path, study.ring)) for name, path in worst.items())
    for (key, pair), count in sorted(table.items()):
        emit(f"  {key:8s} {pair:20s} {count:5d}")
    emit("")

    emit("start and end point groups: cells, class, median bare slack (ns)")
    pairs = collections.defaultdict(list)
    for name, path in worst.items():
        pairs[(group(path.start, path.start_port), group(path.end_pin, path.end_port), kind[name])].append(name)
    for (start, end, key), members in sorted(pairs.items(), key=lambda item: (-len(item[1]), item[0])):
        bare = statistics.median(worst[name].bare_slack for name in members)
        emit(f"  {len(members):5d}  {start:34s} -> {end:44s} {key:8s} {bare:7.3f}")
    emit("")

    emit("macros: cells on their inputs, median bare slack and skew (ns), worst setup into and hold out")
    emit("of the macro (ns), the clock advance that these allow at the fast corner, cells saved with it")
    by_macro = collections.defaultdict(list)
    for name, path in worst.items():
        if kind[name] == "macro":
            by_macro[instance(path.end_pin)].append(name)
    for macro in sorted(set(by_macro) | set(study.macros)):
        members = by_macro.get(macro, [])
        slacks = study.macros.get(macro, {})
        bare = statistics.median(worst[name].bare_slack for name in members) if members else float("nan")
        skew = statistics.median(worst[name].skew for name in members) if members else float("nan")
        gain = sum(saved(name, lower, True) for name in members)
        emit(f"  {macro:52s} {len(members):4d} {bare:7.3f} {skew:7.3f} {slacks.get('to_setup', float('nan')):7.3f} "
             f"{slacks.get('from_hold', float('nan')):7.3f} {advance.get(macro, 0.0):6.3f} {gain:5.0f}")
    emit("")

    longest = max(delays, key=lambda master: statistics.median(delays[master]))
    step = statistics.median(delays[longest])
    missing = {}
    for name, path in worst.items():
        if kind[name] == "macro":
            missing[path.end_pin] = max(missing.get(path.end_pin, 0.0), lower - path.bare_slack)
    chained = sum(math.ceil(value / step) for value in missing.values() if value > 0)
    kept_cells = [name for name in worst if kind[name] == "macro" and saved(name, lower) < 1]
    emit(f"macro inputs at the lower margin: {sum(1 for value in missing.values() if value > 0)} pins miss "
         f"{sum(value for value in missing.values() if value > 0):.2f} ns in all, which "
         f"{chained} cells of {longest} ({step:.3f} ns, {chained * AREA.get(longest, 0.0):.0f} um2) would cover; "
         f"{sum(1 - saved(name, lower) for name in kept_cells):.0f} of the present cells stay "
         f"({sum((1 - saved(name, lower)) * area(name) for name in kept_cells):.0f} um2)")
    emit("")

    scan = [name for name in worst if kind[name] == "scan"]
    if scan:
        hops = {}
        for name in scan:
            path = worst[name]
            hops.setdefault((instance(path.start), instance(path.end_pin)), path)
        places = components(args.def_file, {point for hop in hops for point in hop})
        lengths = [abs(places[end][0] - places[start][0]) + abs(places[end][1] - places[start][1])
                   for start, end in hops if start in places and end in places]
        skews = [path.skew for path in hops.values()]
        emit(f"scan hops with hold cells: {len(hops)} hops, {len(scan)} cells, median hop "
             f"{statistics.median(lengths):.1f} um, median skew {statistics.median(skews):.3f} ns, "
             f"{sum(1 for skew in skews if skew > 0)} with the capture clock later")
        modes = collections.Counter(worst[name].mode for name in scan)
        emit("  mode of the worst path: " + ", ".join(f"{mode} {count}" for mode, count in sorted(modes.items())))
        emit("")

    ports = collections.Counter()
    for name, path in worst.items():
        if kind[name] == "port":
            ports[re.sub(r"\[\d+\]", "[*]", path.start if path.start_port else path.end)] += 1
    if ports:
        emit("port paths, cells by port")
        for port, count in ports.most_common():
            emit(f"  {count:5d}  {port}")
        emit("")

    emit("cells: name, master, origin, chain head, class, mode and corner of the worst path, slack,")
    emit("delay of its hold cells, bare slack, skew, clocks, start point, end pin")
    for name in sorted(cells, key=lambda name: int(name[4:])):
        cell = cells[name]
        if name not in worst:
            emit(f"  {name} {cell['master']} {origin[name]} {root(name)} untimed")
            continue
        path = worst[name]
        emit(f"  {name} {cell['master']} {origin[name]} {root(name)} {kind[name]} {path.mode} {path.corner} "
             f"{path.slack:.4f} {path.hold_delay:.4f} {path.bare_slack:.4f} {path.skew:.4f} "
             f"{domains(path, study.ring)} {path.start} "
             f"{path.end_pin}")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    summary_end = next(index for index, line in enumerate(lines) if line.startswith("start and end point groups"))
    print("\n".join(lines[:summary_end]))


if __name__ == "__main__":
    main()
