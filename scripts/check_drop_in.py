#!/usr/bin/env python3
"""A layout drops into another's place: the same die, the same pins (name, layer, shape and place),
and the same order of the pins along each edge."""
import argparse
import re
import sys


def read_def(path):
    text = open(path).read()
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    pins_section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not die or not pins_section:
        sys.exit(f"FAIL drop-in: {path} has no DIEAREA or PINS section")
    pins = {}
    for entry in re.split(r"\n\s*-\s+", "\n" + pins_section.group(2))[1:]:
        name = entry.split()[0]
        shapes = []
        for layer, x0, y0, x1, y1, x, y, orient in re.findall(
                r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*"
                r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry):
            shapes.append((layer, int(x0) + int(x), int(y0) + int(y), int(x1) + int(x), int(y1) + int(y), orient))
        if not shapes:
            sys.exit(f"FAIL drop-in: pin {name} of {path} has no shape that could be read")
        pins[name] = sorted(shapes)
    if len(pins) != int(pins_section.group(1)):
        sys.exit(f"FAIL drop-in: {path} declares {pins_section.group(1)} pins and {len(pins)} were read")
    return tuple(int(value) for value in die.groups()), pins


def edge_order(die, pins):
    orders = {"west": [], "east": [], "south": [], "north": []}
    for name, shapes in pins.items():
        for layer, x0, y0, x1, y1, _ in shapes:
            if x0 <= die[0]:
                orders["west"].append((y0, name))
            elif x1 >= die[2]:
                orders["east"].append((y0, name))
            elif y0 <= die[1]:
                orders["south"].append((x0, name))
            elif y1 >= die[3]:
                orders["north"].append((x0, name))
    return {edge: [name for _, name in sorted(entries)] for edge, entries in orders.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the layout that drops in")
    parser.add_argument("--reference", required=True, help="the layout whose place it takes")
    args = parser.parse_args()

    die, pins = read_def(args.def_file)
    reference_die, reference_pins = read_def(args.reference)
    failed = []

    if die != reference_die:
        failed.append(f"outline: die {die} against {reference_die}")
    else:
        print(f"PASS outline: die ({die[0]} {die[1]}) ({die[2]} {die[3]}) in database units, as the reference's")

    missing = sorted(set(reference_pins) - set(pins))
    extra = sorted(set(pins) - set(reference_pins))
    moved = sorted(name for name in set(pins) & set(reference_pins) if pins[name] != reference_pins[name])
    if missing or extra or moved:
        failed.append(f"pins: {len(missing)} missing, {len(extra)} added, {len(moved)} with another layer, shape or place"
                      + (f", such as {(missing + extra + moved)[0]}" if missing or extra or moved else ""))
    else:
        print(f"PASS pins: {len(pins)} pins, each with the reference's layer, shape and place")

    order = edge_order(die, pins)
    reference_order = edge_order(reference_die, reference_pins)
    wrong = [edge for edge in order if order[edge] != reference_order[edge]]
    if wrong:
        failed.append(f"pin order: differs on the {', '.join(wrong)} edge")
    else:
        print("PASS pin order: " + ", ".join(f"{len(names)} on the {edge}" for edge, names in order.items()))

    for line in failed:
        print(f"FAIL {line}")
    print(f"check_drop_in: {'FAIL' if failed else 'PASS'} ({args.def_file} against {args.reference})")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
