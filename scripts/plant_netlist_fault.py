#!/usr/bin/env python3
"""Copy a gate-level netlist with one fault planted, for the checks that must refuse it."""
import argparse
import re
import sys


def verilog_name(name):
    name = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def find_pin(text, instance, pin):
    """(start, end) of the connection text inside .PIN( ) of the instance."""
    name = verilog_name(instance)
    header = re.compile(r"^\s*[A-Za-z_][A-Za-z0-9_$]*\s+" + re.escape(name) + r"\s*\(", re.M)
    found = list(header.finditer(text))
    if len(found) != 1:
        sys.exit(f"plant_netlist_fault: instance {instance} found {len(found)} times")
    position = found[0].end()
    statement_end = text.index(";", position)
    opening = re.compile(r"\." + re.escape(pin) + r"\s*\(").search(text, position, statement_end)
    if not opening:
        sys.exit(f"plant_netlist_fault: {instance} has no pin {pin}")

    # escaped names end at white space and may hold parentheses
    index, depth = opening.end(), 1
    while depth:
        char = text[index]
        if char == "\\":
            while not text[index].isspace():
                index += 1
            continue
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
        index += 1
    return opening.end(), index - 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--swap-nets", nargs=2, metavar=("A", "B"), help="exchange nets A and B, as written in the netlist, on every pin they reach")
    fault.add_argument("--tie", nargs=3, metavar=("PIN", "A", "VALUE"), help="tie PIN of instance A to 0 or 1")
    args = parser.parse_args()

    with open(args.netlist) as stream:
        text = stream.read()

    if args.swap_nets:
        first, second = args.swap_nets
        module_end = text.index(");") + 2
        connection = re.compile(r"\(\s*(%s|%s)\s*\)" % (re.escape(first), re.escape(second)))
        found = [item.group(1) for item in connection.finditer(text, module_end)]
        if first not in found or second not in found:
            sys.exit(f"plant_netlist_fault: {first} and {second} are not both on instance pins")
        body = connection.sub(lambda item: f"({second if item.group(1) == first else first})", text[module_end:])
        text = text[:module_end] + body
        print(f"plant_netlist_fault: {first} and {second} swapped on {len(found)} pins")
    else:
        pin, instance, value = args.tie
        if value not in ("0", "1"):
            sys.exit("plant_netlist_fault: the tied value is 0 or 1")
        start, end = find_pin(text, instance, pin)
        print(f"plant_netlist_fault: {pin} of {instance} taken off {text[start:end].strip()} and tied to {value}")
        text = text[:start] + "1'b" + value + text[end:]

    with open(args.output, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
