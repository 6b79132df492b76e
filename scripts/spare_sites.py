#!/usr/bin/env python3
"""Places for the spare groups, from a placed DEF and the macros' LEF.

The groups stand on a staggered lattice over the rows. A lattice point under a macro moves to the
nearest free point within the reach, so that channels between macro rows get groups too. Where a
logic cell is still farther than the radius from every group, groups are added at such cells
until none is.
"""

import argparse
import math
import re
import sys

import numpy


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        text = open(path).read()
        for match in re.finditer(r'^MACRO\s+(\S+)(.*?)^END\s+\1', text, re.S | re.M):
            size = re.search(r'\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)', match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    dbu = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    rows = []
    for match in re.finditer(r'^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)', text, re.M):
        x, y, count, step = int(match.group(1)), int(match.group(2)), int(match.group(4)), int(match.group(6))
        rows.append((x / dbu, y / dbu, (x + count * step) / dbu))
    macros = []
    cells = []
    components = text[text.index('\nCOMPONENTS'):text.index('\nEND COMPONENTS')]
    for match in re.finditer(r'- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (\d+) (\d+) \) (\S+)', components):
        master = match.group(2)
        if master in sizes:
            width, height = sizes[master]
            if match.group(5) in ('E', 'W', 'FE', 'FW'):
                width, height = height, width
            x, y = int(match.group(3)) / dbu, int(match.group(4)) / dbu
            macros.append((x, y, x + width, y + height))
        elif not re.match(r'sg13g2_(fill|decap|antennanp|tie)', master):
            cells.append((int(match.group(3)) / dbu, int(match.group(4)) / dbu))
    return rows, macros, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--pitch-x', type=float, required=True)
    parser.add_argument('--pitch-y', type=float, required=True)
    parser.add_argument('--clearance', type=float, required=True)
    parser.add_argument('--reach', type=float, required=True)
    parser.add_argument('--radius', type=float, required=True)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    rows, macros, cells = read_def(arguments.def_file, macro_sizes(arguments.lef))
    if not rows or not macros:
        sys.exit('spare_sites: no rows or no macros read')
    x_low = min(row[0] for row in rows)
    x_high = max(row[2] for row in rows)
    y_low = min(row[1] for row in rows)
    y_high = max(row[1] for row in rows)
    margin = arguments.clearance

    def free(x, y):
        if x < x_low + margin or x > x_high - margin or y < y_low + margin or y > y_high - margin:
            return False
        return not any(box[0] - margin < x < box[2] + margin and box[1] - margin < y < box[3] + margin
                       for box in macros)

    points = []
    step = 5.0
    row = 0
    y = y_low + arguments.pitch_y / 2
    while y < y_high:
        x = x_low + arguments.pitch_x / 4 + (arguments.pitch_x / 2 if row % 2 else 0)
        column = 0
        while x < x_high:
            place = (x, y) if free(x, y) else None
            if place is None:
                best = None
                reach = int(arguments.reach / step)
                for dy in [k * step for k in range(-reach, reach + 1)]:
                    for dx in [k * step for k in range(-reach, reach + 1)]:
                        if free(x + dx, y + dy):
                            distance = math.hypot(dx, dy)
                            if best is None or distance < best[0]:
                                best = (distance, x + dx, y + dy)
                if best:
                    place = best[1:]
            if place:
                points.append((row, column, place[0], place[1]))
            x += arguments.pitch_x
            column += 1
        y += arguments.pitch_y
        row += 1

    # holes
    cells = numpy.array(cells)
    added = 0
    while True:
        groups = numpy.array([point[2:] for point in points])
        nearest = numpy.min(numpy.hypot(cells[:, None, 0] - groups[None, :, 0], cells[:, None, 1] - groups[None, :, 1]), axis=1)
        far = cells[nearest > arguments.radius]
        if not len(far):
            break
        candidates = far
        reached = numpy.hypot(candidates[:, None, 0] - far[None, :, 0], candidates[:, None, 1] - far[None, :, 1]) <= arguments.radius
        best = candidates[int(numpy.argmax(reached.sum(axis=1)))]
        points.append((row, added, float(best[0]), float(best[1])))
        added += 1
    nearest_max = float(nearest.max())

    with open(arguments.out, 'w') as out:
        out.write('# generated by scripts/spare_sites.py: row column x_um y_um of each spare group\n')
        for row, column, x, y in points:
            out.write(f'{row} {column} {x:.2f} {y:.2f}\n')
    print(f'spare_sites: {len(points)} groups, {len(points) - added} on the lattice of {arguments.pitch_x} x '
          f'{arguments.pitch_y} um and {added} in its holes; every one of {len(cells)} logic cells lies within '
          f'{nearest_max:.1f} um of a group')


if __name__ == '__main__':
    main()
