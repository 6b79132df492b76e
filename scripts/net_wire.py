#!/usr/bin/env python3
"""Routed wire length of some nets in two DEF files: each net's length in both, and the totals."""

import argparse
import re
import sys


def lengths(path, names):
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    start, end = text.find('\nNETS'), text.find('\nEND NETS')
    if start < 0 or end < 0:
        sys.exit(f'net_wire: no nets in {path}')
    found = {}
    for block in text[start:end].split('\n    - ')[1:]:
        name = block.split(None, 1)[0].replace('\\', '')
        if name not in names:
            continue
        total = 0
        wiring = re.split(r'\+\s*(?:ROUTED|FIXED|COVER)\b', block, maxsplit=1)
        if len(wiring) < 2:
            found[name] = 0.0
            continue
        routes = re.split(r'\+\s*(?:USE|PROPERTY|SOURCE|WEIGHT)\b|;', wiring[1])[0]
        routes = re.sub(r'\bRECT\s*\([^)]*\)', ' ', routes)
        for segment in re.split(r'\bNEW\b', routes):
            previous = None
            for x, y in re.findall(r'\(\s*([-\d*]+)\s+([-\d*]+)', segment):
                x = previous[0] if x == '*' else int(x)
                y = previous[1] if y == '*' else int(y)
                if previous:
                    total += abs(x - previous[0]) + abs(y - previous[1])
                previous = (x, y)
        found[name] = total / units
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--nets', required=True, help='one net name a line')
    parser.add_argument('--before', required=True)
    parser.add_argument('--after', required=True)
    arguments = parser.parse_args()

    names = {line.strip().replace('\\', '') for line in open(arguments.nets) if line.strip()}
    before = lengths(arguments.before, names)
    after = lengths(arguments.after, names)
    for name in sorted(names):
        print(f'{name:60s} {before.get(name, 0.0):9.1f} {after.get(name, 0.0):9.1f}')
    print(f'net_wire: {len(names)} nets, {sum(before.values()):.1f} um before, {sum(after.values()):.1f} um after, '
          f'{sum(after.values()) - sum(before.values()):+.1f} um')


if __name__ == '__main__':
    main()
