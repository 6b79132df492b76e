#!/usr/bin/env python3
"""Places for the spare groups, from the placed and filled DEF of the start layout.

The groups stand on a staggered lattice over the rows. A point moves to the nearest place within
the reach where the start layout's fill leaves room for a group: enough free sites on the rows
around it, and one gap long enough for the flip-flop. So a point under a macro moves into a
channel, and one in a crowded spot to a quieter one nearby. Where a logic cell is still farther
than the radius from every group, groups are added where they reach the most such cells.
"""

import argparse
import re
import sys

import numpy

FILL_WIDTHS = {'sg13g2_fill_1': 0.48, 'sg13g2_fill_2': 0.96, 'sg13g2_fill_4': 1.92, 'sg13g2_fill_8': 3.84}
GRID = 5.0


def read_def(path):
    text = open(path).read()
    dbu = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    rows = []
    for match in re.finditer(r'^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)', text, re.M):
        x, y, count, step = int(match.group(1)), int(match.group(2)), int(match.group(4)), int(match.group(6))
        rows.append((x / dbu, y / dbu, (x + count * step) / dbu))
    cells = []
    fill = {}
    components = text[text.index('\nCOMPONENTS'):text.index('\nEND COMPONENTS')]
    for match in re.finditer(r'- (\S+) (\S+) [^;]*?\+ (?:PLACED|FIXED|FIRM) \( (\d+) (\d+) \)', components):
        master = match.group(2)
        x, y = int(match.group(3)) / dbu, int(match.group(4)) / dbu
        if master in FILL_WIDTHS:
            fill.setdefault(y, []).append((x, x + FILL_WIDTHS[master]))
        elif master.startswith('sg13g2_') and not re.match(r'sg13g2_(decap|antennanp|tie)', master):
            cells.append((x, y))
    return rows, numpy.array(cells), fill


def room_map(rows, fill, x_low, x_high, window, room, longest):
    """True at each grid point where the rows within the window hold room for a group."""
    row_ys = sorted({row[1] for row in rows})
    width = int(numpy.ceil(x_high - x_low)) + 1
    free = numpy.zeros((len(row_ys), width))
    long_runs = numpy.zeros((len(row_ys), width))
    for index, y in enumerate(row_ys):
        merged = []
        for start, end in sorted(fill.get(y, [])):
            if merged and start <= merged[-1][1] + 1e-6:
                merged[-1][1] = max(merged[-1][1], end)
            else:
                merged.append([start, end])
        for start, end in merged:
            first, last = int(round(start - x_low)), int(round(end - x_low))
            free[index, first:last] = 1.0
            if end - start >= longest:
                long_runs[index, first:last] = 1.0
    free_sum = numpy.concatenate([numpy.zeros((len(row_ys), 1)), numpy.cumsum(free, axis=1)], axis=1)
    long_sum = numpy.concatenate([numpy.zeros((len(row_ys), 1)), numpy.cumsum(long_runs, axis=1)], axis=1)

    xs = numpy.arange(x_low, x_high, GRID)
    ys = numpy.arange(min(row_ys), max(row_ys), GRID)
    row_array = numpy.array(row_ys)
    left = numpy.clip(numpy.round(xs - window - x_low).astype(int), 0, width)
    right = numpy.clip(numpy.round(xs + window - x_low).astype(int), 0, width)
    fits = numpy.zeros((len(ys), len(xs)), dtype=bool)
    for iy, y in enumerate(ys):
        near = numpy.nonzero(numpy.abs(row_array + 1.89 - y) <= window)[0]
        if not len(near):
            continue
        total = (free_sum[near][:, right] - free_sum[near][:, left]).sum(axis=0)
        run = (long_sum[near][:, right] - long_sum[near][:, left]).max(axis=0)
        fits[iy] = (total >= room) & (run >= longest)
    return xs, ys, fits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--pitch-x', type=float, required=True)
    parser.add_argument('--pitch-y', type=float, required=True)
    parser.add_argument('--reach', type=float, required=True)
    parser.add_argument('--radius', type=float, required=True)
    parser.add_argument('--room', type=float, required=True, help='free row length a group needs, um')
    parser.add_argument('--longest', type=float, required=True, help='longest cell of a group, um')
    parser.add_argument('--window', type=float, required=True, help='half width and height of the area searched, um')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    rows, cells, fill = read_def(arguments.def_file)
    if not rows or not len(cells) or not fill:
        sys.exit('spare_sites: no rows, cells or fill read')
    x_low = min(row[0] for row in rows)
    x_high = max(row[2] for row in rows)
    y_low = min(row[1] for row in rows)
    y_high = max(row[1] for row in rows)
    xs, ys, fits = room_map(rows, fill, x_low, x_high, arguments.window, arguments.room, arguments.longest)
    grid_x, grid_y = numpy.meshgrid(xs, ys)
    room_x, room_y = grid_x[fits], grid_y[fits]

    points = []
    row = 0
    y = y_low + arguments.pitch_y / 2
    while y < y_high:
        x = x_low + arguments.pitch_x / 4 + (arguments.pitch_x / 2 if row % 2 else 0)
        column = 0
        while x < x_high:
            distance = numpy.hypot(room_x - x, room_y - y)
            best = int(numpy.argmin(distance))
            if distance[best] <= arguments.reach:
                points.append((row, column, float(room_x[best]), float(room_y[best])))
            x += arguments.pitch_x
            column += 1
        y += arguments.pitch_y
        row += 1
    lattice = len(points)

    # holes
    added = 0
    while True:
        groups = numpy.array([point[2:] for point in points])
        nearest = numpy.min(numpy.hypot(cells[:, None, 0] - groups[None, :, 0], cells[:, None, 1] - groups[None, :, 1]), axis=1)
        far = cells[nearest > arguments.radius]
        if not len(far):
            break
        close = numpy.min(numpy.hypot(room_x[:, None] - far[None, :, 0], room_y[:, None] - far[None, :, 1]), axis=1) <= arguments.radius
        if not close.any():
            sys.exit(f'spare_sites: {len(far)} cells lie beyond {arguments.radius} um and no place with room is near them')
        candidates = numpy.stack([room_x[close], room_y[close]], axis=1)
        reached = numpy.hypot(candidates[:, None, 0] - far[None, :, 0], candidates[:, None, 1] - far[None, :, 1]) <= arguments.radius
        best = candidates[int(numpy.argmax(reached.sum(axis=1)))]
        points.append((row, added, float(best[0]), float(best[1])))
        added += 1

    with open(arguments.out, 'w') as out:
        out.write('# generated by scripts/spare_sites.py: row column x_um y_um of each spare group\n')
        for row, column, x, y in points:
            out.write(f'{row} {column} {x:.2f} {y:.2f}\n')
    print(f'spare_sites: {len(points)} groups, {lattice} on the lattice of {arguments.pitch_x} x {arguments.pitch_y} um '
          f'and {added} in its holes; every one of {len(cells)} logic cells lies within {float(nearest.max()):.1f} um '
          f'of a group')


if __name__ == '__main__':
    main()
