#!/usr/bin/env python3
"""Setup endpoints of a stage below a slack by path class, with the worst slack and count of each."""
import argparse
import re
import sys

# first match wins: ports, then the macros, then the units
CLASSES = [
    ("adc_*", lambda s, e: re.match(r"adc_", s)),
    ("drain with m_axis_tready", lambda s, e: s == "m_axis_tready" or re.match(r"m_axis_", e)),
    ("BIST compare", lambda s, e: "u_memory_bist" in e or "bist_mismatch" in e or "BIST" in e.rsplit("/", 1)[-1]),
    ("accumulator read", lambda s, e: re.search(r"u_acc_c\d_b\d_[iq]\.u_macro/A_DOUT", s)
        or re.search(r"u_acc_c\d_b\d_[iq]\.u_macro/A_", e)),
    ("accumulator write", lambda s, e: re.search(r"u_acc_c\d_b\d_[iq]\.u_macro/B_", e)),
    ("code and sample reads", lambda s, e: re.search(r"u_(code|sample)_mem\d\.u_macro", s)
        or re.search(r"u_(code|sample)_mem\d\.u_macro", e)),
    ("broadcast and lane add", lambda s, e: "u_lane_array" in e or "u_lane" in e),
    ("ring bridge", lambda s, e: re.search(r"u_ring_(bridge|node|registers)", e) or s.startswith("ring_")),
]


def classify(start, end):
    for name, test in CLASSES:
        if test(start, end):
            return name
    return "rest"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", help="the table that flow/timing_classes.tcl writes")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = {}
    rest_units = {}
    with open(args.paths) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["mode", "slack", "startpoint", "endpoint"]:
            sys.exit(f"timing_classes: {args.paths} has no header of the flow's script")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"timing_classes: line {number} of {args.paths} is not mode, slack, startpoint, endpoint")
            mode, slack, start, end = fields
            slack = float(slack)
            name = classify(start, end)
            worst, count, example = rows.get((mode, name), (0.0, 0, ""))
            if slack < worst or not count:
                worst, example = slack, f"{start} -> {end}"
            rows[(mode, name)] = (min(worst, slack), count + 1, example)
            if name == "rest":
                unit = ".".join(end.split(".")[:3])
                rest_units[(mode, unit)] = rest_units.get((mode, unit), 0) + 1

    modes = sorted({mode for mode, _ in rows})
    order = [name for name, _ in CLASSES] + ["rest"]
    with open(args.out, "w") as out:
        print(args.title, file=out)
        print(f"{'mode':<6} {'class':<26} {'worst ns':>9} {'endpoints':>9}  worst path", file=out)
        for mode in modes:
            for name in order:
                if (mode, name) in rows:
                    worst, count, example = rows[(mode, name)]
                    print(f"{mode:<6} {name:<26} {worst:>9.3f} {count:>9}  {example}", file=out)
                else:
                    print(f"{mode:<6} {name:<26} {'-':>9} {0:>9}", file=out)
        for (mode, unit), count in sorted(rest_units.items()):
            print(f"rest   {mode:<6} {unit} {count}", file=out)
    print(open(args.out).read(), end="")


if __name__ == "__main__":
    main()
