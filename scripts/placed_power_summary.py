#!/usr/bin/env python3
import argparse
import re
import sys

DROP = re.compile(r"^(PASS|FAIL) static drop (\S+): worst ([\d.]+) mV \(([\d.]+)% of ([\d.]+) V\) as solved, "
                  r"([\d.]+) mV \(([\d.]+)%\) at [\d.]+ times the current, at (\S+) \(([^)]*)\); allowed ([\d.]+)%")
DENSITY = re.compile(r"^(PASS|FAIL) current density (\S+) (\S+): worst ([\d.]+)% of the DC limit at [\d.]+ times the current, "
                     r"(.*?) at \(([^)]*)\)(.*); allowed ([\d.]+)%")
ROW = re.compile(r"^(\S.*?)\s{2,}(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\d.]+) %$")
GROUP_ROW = re.compile(r"^(\S.*?)\s{2,}(\d+)\s+(-?[\d.]+)\s+([\d.]+) %$")


def fail(message):
    sys.exit(f"placed_power_summary: {message}")


def section(lines, title):
    """The rows of one table of power_split.py's report, up to its blank line after the header."""
    try:
        start = lines.index(title) + 3
    except ValueError:
        fail(f"no table '{title}' in the power split")
    end = lines.index("", start)
    return lines[start:end]


def main():
    parser = argparse.ArgumentParser(description="summary of the placed database's power, static drop and current density")
    parser.add_argument("--split", required=True, help="output of power_split.py")
    parser.add_argument("--drop-log", required=True, help="output of check_static_drop.py")
    parser.add_argument("--density-log", required=True, help="output of check_current_density.py")
    parser.add_argument("--layout-log", required=True, help="log of flow/placed_power.tcl")
    parser.add_argument("--placed-mw", type=float, required=True)
    parser.add_argument("--design-mw", type=float, required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    scale = args.design_mw / args.placed_mw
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
    annotated = [line.split(": ", 1)[1] for line in open(args.layout_log).read().splitlines() if line.startswith("placed_power: ")]

    lines = [f"Power, static drop and current density of {args.design}, placed database {args.database}",
             "",
             "The placed database has no clock tree and no routed wires: its wires are estimated from the",
             "placement, the clock nets are driven without buffers, and the grid carries the cells' current",
             "from their rails only. The power is that of the typical corner with the workload's activity",
             f"on the placed netlist ({annotated[0] if annotated else 'annotation not reported'}). Each figure at {args.design_mw:g} mW is the",
             f"placed one times {scale:.4f}, since current, drop and current density scale with the power.",
             "",
             "Power by class, mW",
             "",
             f"{'class':<40}{'cells':>8}{'placed':>10}{f'{args.design_mw:g} mW':>10}{'share':>9}"]
    for match in classes:
        title, cells, total, share = match.group(1), match.group(2), float(match.group(6)), match.group(7)
        lines.append(f"{title:<40}{cells:>8}{total:>10.3f}{total * scale:>10.3f}{share:>7} %")
    lines += ["", "Power by unit, mW", "", f"{'unit':<40}{'cells':>8}{'placed':>10}{f'{args.design_mw:g} mW':>10}{'share':>9}"]
    for match in groups:
        title, cells, total, share = match.group(1), match.group(2), float(match.group(3)), match.group(4)
        lines.append(f"{title:<40}{cells:>8}{total:>10.3f}{total * scale:>10.3f}{share:>7} %")

    lines += ["", f"Static drop, worst pin of each rail (limit {drops[0].group(10)}% of {drops[0].group(5)} V at {args.design_mw:g} mW)", "",
              f"{'rail':<6}{'placed mV':>11}{'%':>7}{f'{args.design_mw:g} mW mV':>13}{'%':>7}  {'verdict':<9}where"]
    for match in drops:
        lines.append(f"{match.group(2):<6}{float(match.group(3)):>11.2f}{float(match.group(4)):>7.2f}{float(match.group(6)):>13.2f}"
                     f"{float(match.group(7)):>7.2f}  {match.group(1):<9}{match.group(8)} ({match.group(9)})")

    lines += ["", f"Current density, worst segment or via of each rail and layer, % of the DC limit of the technology LEF "
              f"(limit {densities[0].group(8)}% at {args.design_mw:g} mW)", "",
              f"{'rail':<6}{'layer':<11}{'placed':>8}{f'{args.design_mw:g} mW':>9}  {'verdict':<9}where, at {args.design_mw:g} mW"]
    for match in densities:
        ratio = float(match.group(4))
        lines.append(f"{match.group(2):<6}{match.group(3):<11}{ratio / scale:>8.1f}{ratio:>9.1f}  {match.group(1):<9}"
                     f"{match.group(5)} at ({match.group(6)}){match.group(7)}")
    verdicts = [match.group(1) for match in drops + densities]
    lines += ["", f"{verdicts.count('FAIL')} of {len(verdicts)} figures over their limit at {args.design_mw:g} mW"]

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
