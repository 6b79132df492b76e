#!/usr/bin/env python3
import argparse
import csv
import math
import os
import sys

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

failures = []


def report(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def worst_drop(path, volts):
    """The largest distance from the rail's voltage over the pins of the voltage file, and its row."""
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream))
    if not rows or [column.strip() for column in rows[0]] != COLUMNS:
        raise ValueError(f"{path} does not start with the columns {','.join(COLUMNS)}")
    worst = None
    for number, row in enumerate(rows[1:], start=2):
        try:
            if len(row) != len(COLUMNS):
                raise ValueError
            voltage, x, y = float(row[5]), float(row[3]), float(row[4])
            if not all(math.isfinite(value) for value in (voltage, x, y)):
                raise ValueError
        except ValueError:
            raise ValueError(f"{path}: line {number} is not read")
        drop = abs(voltage - volts)
        if worst is None or drop > worst[0]:
            worst = (drop, row[0].replace("\\", ""), x, y)
    if worst is None:
        raise ValueError(f"{path} holds no pin")
    return worst, len(rows) - 1


def main():
    parser = argparse.ArgumentParser(description="worst static drop of each rail from the voltage files of the grid solver")
    parser.add_argument("--voltage-dir", required=True, help="folder of NET.voltage.csv")
    parser.add_argument("--supply", type=float, default=1.2, help="supply voltage, V")
    parser.add_argument("--power", nargs="+", default=["VDD"], help="power rails, at the supply voltage")
    parser.add_argument("--ground", nargs="+", default=["VSS"], help="ground rails, at 0 V")
    parser.add_argument("--scale", type=float, default=1.0, help="factor from the solved currents to the design's")
    parser.add_argument("--limit", type=float, default=2.0, help="allowed drop at the scaled currents, % of the supply")
    args = parser.parse_args()

    rails = [(net, args.supply) for net in args.power] + [(net, 0.0) for net in args.ground]
    for net, volts in rails:
        name = f"static drop {net}"
        path = os.path.join(args.voltage_dir, f"{net}.voltage.csv")
        if not os.path.isfile(path):
            report(False, name, f"{path} is missing")
            continue
        try:
            (drop, instance, x, y), pins = worst_drop(path, volts)
        except ValueError as error:
            report(False, name, str(error))
            continue
        share = 100 * drop / args.supply
        report(args.scale * share <= args.limit, name,
               f"worst {1e3 * drop:.2f} mV ({share:.2f}% of {args.supply:g} V) as solved, "
               f"{1e3 * args.scale * drop:.2f} mV ({args.scale * share:.2f}%) at {args.scale:g} times the current, "
               f"at {instance} ({x:g}, {y:g}); allowed {args.limit:g}%")
        print(f"check_static_drop: {net}, {pins} pins from {path}")

    if failures:
        print(f"check_static_drop FAIL: {len(failures)} failed")
        sys.exit(1)
    print(f"check_static_drop PASS: {' and '.join(net for net, _ in rails)} within {args.limit:g}% of {args.supply:g} V "
          f"at {args.scale:g} times the current")


if __name__ == "__main__":
    main()
