#!/usr/bin/env python3
"""Current of each tap from a static IR run's segment currents, at the run's power and scaled."""
import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir-dir", required=True, help="folder with VDD.current.csv and VSS.current.csv")
    parser.add_argument("--taps", required=True, help="tap record of the floorplan: NET EDGE X0 Y0 X1 Y1")
    parser.add_argument("--power-mw", type=float, required=True, help="power of the run, in mW")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--scale", type=float, default=1.25, help="factor of the second column")
    parser.add_argument("--tolerance", type=float, default=0.05, help="share by which the taps' sum may differ")
    args = parser.parse_args()

    # a tap's current is what leaves its pad: every segment of the solved grid with one node on the
    # pad and the other off it, along TopMetal1 or down a via
    taps = []
    for line in open(args.taps):
        words = line.split()
        if len(words) != 6:
            sys.exit(f"FAIL tap currents: unreadable tap line '{line.strip()}'")
        net, edge = words[:2]
        x0, y0, x1, y1 = (float(word) for word in words[2:])
        taps.append((net, edge, (x0, y0, x1, y1)))

    expected = args.power_mw / args.supply
    failed = False
    print(f"tap currents at {args.power_mw:.2f} mW and at {args.scale:g} times, {args.supply} V supply")
    for net in ("VDD", "VSS"):
        pads = [(edge, box) for tap_net, edge, box in taps if tap_net == net]
        if not pads:
            sys.exit(f"FAIL tap currents: no {net} tap in {args.taps}")
        currents = [0.0] * len(pads)

        def pad_of(layer, x, y):
            if layer != "TopMetal1":
                return None
            for index, (_, (x0, y0, x1, y1)) in enumerate(pads):
                if x0 - 1e-3 <= x <= x1 + 1e-3 and y0 - 1e-3 <= y <= y1 + 1e-3:
                    return index
            return None

        rows = 0
        with open(f"{args.ir_dir}/{net}.current.csv") as handle:
            reader = csv.reader(handle)
            next(reader)
            for row in reader:
                rows += 1
                if len(row) != 7:
                    sys.exit(f"FAIL tap currents: unreadable row {rows + 1} of {net}.current.csv")
                first = pad_of(row[0], float(row[1]), float(row[2]))
                second = pad_of(row[3], float(row[4]), float(row[5]))
                if first != second:
                    for index in (first, second):
                        if index is not None:
                            currents[index] += abs(float(row[6]))
        total = 1e3 * sum(currents)
        for (edge, (x0, y0, x1, y1)), amperes in sorted(zip(pads, currents), key=lambda item: item[0][1][0]):
            x = (x0 + x1) / 2
            milliamperes = 1e3 * amperes
            print(f"{net} {edge:<5} x {x:8.2f}  {milliamperes:7.2f} mA  {args.scale * milliamperes:7.2f} mA"
                  f"  {100.0 * milliamperes / total if total else 0.0:5.1f}%")
            if amperes == 0.0:
                print(f"FAIL tap currents: no current leaves the {net} tap at x {x:.2f}")
                failed = True
        share = abs(total - expected) / expected
        print(f"{net} all taps {total:7.2f} mA, {args.power_mw:.2f} mW / {args.supply} V gives {expected:.2f} mA ({100 * share:.1f}% apart)")
        if share > args.tolerance:
            print(f"FAIL tap currents: the {net} taps carry {total:.2f} mA, not the run's {expected:.2f} mA")
            failed = True
    print("tap_currents FAIL" if failed else "tap_currents PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
