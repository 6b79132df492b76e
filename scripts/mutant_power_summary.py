#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys

GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]


def read_groups(path):
    groups = {}
    for line in open(path):
        fields = line.split()
        if fields and fields[0] in GROUPS and len(fields) >= 5:
            groups[fields[0]] = [1e3 * float(value) for value in fields[1:5]]
    missing = [name for name in GROUPS if name not in groups]
    if missing:
        sys.exit(f"mutant_power_summary: {path} has no row for {', '.join(missing)}")
    return groups


def read_instances(path):
    with open(path) as stream:
        return {row["instance"]: (row["cell"], 1e3 * float(row["total_w"])) for row in csv.DictReader(stream, delimiter="\t")}


def unit_of(name):
    if "." in name:
        return re.sub(r"\[\d+\]", "[*]", name)
    tree = re.match(r"clk(?:buf|load)\w*?_(_\d+_)$", name)
    if tree:
        return f"clock tree of net {tree.group(1)}"
    return "top level, " + re.sub(r"\d+", "N", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--built", required=True, help="folder of the design as built")
    parser.add_argument("--changed", required=True, help="folder of the changed design")
    parser.add_argument("--change", required=True, help="the change, in words")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--parasitics", required=True)
    parser.add_argument("--command", required=True)
    parser.add_argument("--rows", type=int, default=12)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    built = read_groups(f"{args.built}/power.txt")
    changed = read_groups(f"{args.changed}/power.txt")
    built_cells = read_instances(f"{args.built}/instances.tsv")
    changed_cells = read_instances(f"{args.changed}/instances.tsv")
    if set(built_cells) != set(changed_cells):
        sys.exit("mutant_power_summary: the two designs have different instances")

    total = built["Total"][3]
    difference = changed["Total"][3] - total
    lines = [
        f"workload power of {args.layout} with {args.change}, against the design as built",
        f"typical corner, parasitics {args.parasitics}, each design's own workload run on its own netlist",
        f"command: {args.command}",
        "",
        f"as built {total:.3f} mW, changed {changed['Total'][3]:.3f} mW, difference {difference:+.3f} mW"
        f" ({100.0 * difference / total:+.2f}% of the workload's power)",
        "",
        f"{'group':<16}{'as built mW':>14}{'changed mW':>14}{'difference mW':>16}{'internal':>12}{'switching':>12}",
    ]
    for name in GROUPS:
        delta = [new - old for new, old in zip(changed[name], built[name])]
        lines.append(f"{name:<16}{built[name][3]:>14.3f}{changed[name][3]:>14.3f}{delta[3]:>+16.3f}{delta[0]:>+12.3f}{delta[1]:>+12.3f}")

    units = collections.defaultdict(lambda: [0, 0.0])
    deltas = []
    for name, (cell, power) in built_cells.items():
        delta = changed_cells[name][1] - power
        if delta != 0.0:
            unit = units[unit_of(name)]
            unit[0] += 1
            unit[1] += delta
            deltas.append((delta, name, cell))
    lines += ["", "difference by register or cell group, instances with a change", f"{'mW':>10}{'cells':>8}  group"]
    for unit, (count, delta) in sorted(units.items(), key=lambda item: -abs(item[1][1]))[:args.rows]:
        lines.append(f"{delta:>+10.3f}{count:>8}  {unit}")
    lines += ["", "largest differences by instance", f"{'mW':>10}  instance (cell)"]
    for delta, name, cell in sorted(deltas, key=lambda item: -abs(item[0]))[:args.rows]:
        lines.append(f"{delta:>+10.4f}  {name} ({cell})")

    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
