#!/usr/bin/env python3
"""Sites of the spare groups, from a DEF written after global placement.

Groups stand on a staggered lattice over the core. A point under a macro, in its halo or in the
south-west keep-out moves to the nearest free point within the pitch, or is dropped. Groups are
then added where the most logic cells are still farther than the radius from every group, until
the share of covered cells reaches the target, and beside the anchor cells (the ring node) until
enough groups lie within the radius of their centre.
"""

import argparse
import re
import sys

import numpy


def read_def(path):
    text = open(path).read()
    dbu = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [int(value) / dbu for value in re.search(r'^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text, re.M).groups()]
    rows = [(int(x) / dbu, int(y) / dbu, (int(x) + int(count) * int(step)) / dbu) for x, y, count, step in
            re.findall(r'^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY \d+ STEP (\d+) ', text, re.M)]
    if not rows:
        sys.exit(f'spare_sites: no rows in {path}')
    start, end = text.find('\nCOMPONENTS'), text.find('\nEND COMPONENTS')
    if start < 0 or end < 0:
        sys.exit(f'spare_sites: no components in {path}')
    cells = []
    macros = []
    for match in re.finditer(r'- (\S+) (\S+) [^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)', text[start:end]):
        name, master = match.group(1).replace('\\', ''), match.group(2)
        x, y = int(match.group(3)) / dbu, int(match.group(4)) / dbu
        if master.startswith('RM_'):
            macros.append((name, master, x, y, match.group(5)))
        elif not re.match(r'sg13g2_(fill|decap|antennanp|tie)', master) and not name.startswith('spare_'):
            cells.append((name, x, y))
    blockages = []
    section = re.search(r'\nBLOCKAGES \d+ ;(.*?)\nEND BLOCKAGES', text, re.S)
    if section:
        for block in re.finditer(r'- PLACEMENT([^;]*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', section.group(1)):
            if 'PARTIAL' in block.group(1):
                continue
            blockages.append(tuple(int(value) / dbu for value in block.groups()[1:]))
    return die, rows, cells, macros, blockages


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        text = open(path).read()
        for match in re.finditer(r'^MACRO (\S+)(.*?)^END \1', text, re.S | re.M):
            size = re.search(r'SIZE ([0-9.]+) BY ([0-9.]+)', match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', nargs='+', required=True, help="the macros' LEF files")
    parser.add_argument('--pitch-x', type=float, required=True)
    parser.add_argument('--pitch-y', type=float, required=True)
    parser.add_argument('--halo', type=float, required=True, help='free distance around each macro and blockage, um')
    parser.add_argument('--radius', type=float, required=True)
    parser.add_argument('--coverage', type=float, required=True, help='share of logic cells within the radius, percent')
    parser.add_argument('--least-groups', type=int, required=True)
    parser.add_argument('--anchor', required=True, help='prefix of the cells that need groups near their centre')
    parser.add_argument('--anchor-groups', type=int, required=True)
    parser.add_argument('--anchor-radius', type=float, required=True,
                        help='distance from the anchor cells\' centre within which their groups must lie, um')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    die, rows, cells, macros, blockages = read_def(arguments.def_file)
    sizes = macro_sizes(arguments.lef)
    keep_out = []
    for name, master, x, y, orient in macros:
        if master not in sizes:
            sys.exit(f'spare_sites: no size for macro {master}')
        width, height = sizes[master]
        if orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        keep_out.append((x - arguments.halo, y - arguments.halo, x + width + arguments.halo, y + height + arguments.halo))
    for x_low, y_low, x_high, y_high in blockages:
        keep_out.append((x_low - arguments.halo, y_low - arguments.halo, x_high + arguments.halo, y_high + arguments.halo))
    core_low = (min(row[0] for row in rows) + arguments.halo, min(row[1] for row in rows) + arguments.halo)
    core_high = (max(row[2] for row in rows) - arguments.halo, max(row[1] for row in rows) - arguments.halo)

    def free(x, y):
        if not (core_low[0] <= x <= core_high[0] and core_low[1] <= y <= core_high[1]):
            return False
        return not any(x_low <= x <= x_high and y_low <= y <= y_high for x_low, y_low, x_high, y_high in keep_out)

    # nearest free point within the pitch, on a 5 um grid
    offsets = sorted(((dx, dy) for dx in numpy.arange(-arguments.pitch_x / 2, arguments.pitch_x / 2 + 1, 5.0)
                      for dy in numpy.arange(-arguments.pitch_y / 2, arguments.pitch_y / 2 + 1, 5.0)),
                     key=lambda offset: offset[0] ** 2 + offset[1] ** 2)

    def settle(x, y):
        for dx, dy in offsets:
            if free(x + dx, y + dy):
                return x + dx, y + dy
        return None

    sites = []
    row = 0
    y = core_low[1] + arguments.pitch_y / 2
    while y < core_high[1]:
        column = 0
        x = core_low[0] + (arguments.pitch_x / 2 if row % 2 else arguments.pitch_x / 4)
        while x < core_high[0]:
            place = settle(x, y)
            if place and all((place[0] - sx) ** 2 + (place[1] - sy) ** 2 > (arguments.pitch_y / 2) ** 2 for _, sx, sy in sites):
                sites.append((f'spare_{row:02d}_{column:02d}', *place))
            column += 1
            x += arguments.pitch_x
        row += 1
        y += arguments.pitch_y
    lattice = len(sites)

    points = numpy.array([(x, y) for _, x, y in cells])
    if not len(points):
        sys.exit(f'spare_sites: no logic cells in {arguments.def_file}')

    def covered(site_list):
        centres = numpy.array([(x, y) for _, x, y in site_list])
        distance = numpy.full(len(points), numpy.inf)
        for centre in centres:
            distance = numpy.minimum(distance, numpy.hypot(points[:, 0] - centre[0], points[:, 1] - centre[1]))
        return distance <= arguments.radius

    # uncovered cells counted within the radius of each point of a 10 um grid, by FFT convolution
    step = 10.0
    bins_x = int(numpy.ceil(die[2] / step)) + 1
    bins_y = int(numpy.ceil(die[3] / step)) + 1
    reach = int(arguments.radius / step)
    offsets_x, offsets_y = numpy.meshgrid(numpy.arange(-reach, reach + 1), numpy.arange(-reach, reach + 1), indexing='ij')
    disk = numpy.zeros((bins_x, bins_y))
    inside_disk = offsets_x ** 2 + offsets_y ** 2 <= reach ** 2
    disk[offsets_x[inside_disk] % bins_x, offsets_y[inside_disk] % bins_y] = 1.0

    def densest(outside):
        histogram, _, _ = numpy.histogram2d(outside[:, 0], outside[:, 1], bins=[bins_x, bins_y],
                                            range=[[0, bins_x * step], [0, bins_y * step]])
        counts = numpy.real(numpy.fft.ifft2(numpy.fft.fft2(histogram) * numpy.fft.fft2(disk)))
        index_x, index_y = numpy.unravel_index(counts.argmax(), counts.shape)
        return (index_x + 0.5) * step, (index_y + 0.5) * step

    # extra groups where most cells are uncovered, named in a row of their own
    extra = 0
    while True:
        inside = covered(sites)
        share = 100.0 * inside.sum() / len(points)
        if share >= arguments.coverage and len(sites) >= arguments.least_groups:
            break
        best = densest(points[~inside])
        place = settle(*best)
        if place is None:
            sys.exit(f'spare_sites: no free point near {best[0]:.1f} {best[1]:.1f}')
        sites.append((f'spare_{row:02d}_{extra:02d}', *place))
        extra += 1
        if extra > 99:
            sys.exit('spare_sites: the coverage target is not reached with 100 extra groups')

    anchor = numpy.array([(x, y) for name, x, y in cells if name.startswith(arguments.anchor)])
    if not len(anchor):
        sys.exit(f'spare_sites: no cell named {arguments.anchor}*')
    centre = anchor.mean(axis=0)
    near = [site for site in sites if numpy.hypot(site[1] - centre[0], site[2] - centre[1]) <= arguments.anchor_radius]
    added_near = 0
    angle = 0.0
    while len(near) < arguments.anchor_groups:
        place = settle(centre[0] + 0.5 * arguments.anchor_radius * numpy.cos(angle),
                       centre[1] + 0.5 * arguments.anchor_radius * numpy.sin(angle))
        angle += numpy.pi / 3
        if place is None or numpy.hypot(place[0] - centre[0], place[1] - centre[1]) > arguments.anchor_radius \
                or any(numpy.hypot(place[0] - x, place[1] - y) < 20.0 for _, x, y in sites):
            if angle > 4 * numpy.pi:
                sys.exit(f'spare_sites: no free point within {arguments.anchor_radius} um of the {arguments.anchor} cells')
            continue
        site = (f'spare_{row:02d}_{extra:02d}', *place)
        extra += 1
        added_near += 1
        sites.append(site)
        near.append(site)

    inside = covered(sites)
    with open(arguments.out, 'w') as out:
        out.write(f'# generated by scripts/spare_sites.py from {arguments.def_file}: group, x and y in um\n')
        out.write(f'# {len(sites)} groups, {lattice} on the lattice; {100.0 * inside.sum() / len(points):.1f}% of '
                  f'{len(points)} logic cells within {arguments.radius:g} um; {len(near)} groups within '
                  f'{arguments.anchor_radius:g} um of the {arguments.anchor} cells ({added_near} added there)\n')
        for name, x, y in sites:
            out.write(f'{name} {x:.2f} {y:.2f}\n')
    print(f'spare_sites: {len(sites)} groups, {lattice} on the lattice, {100.0 * inside.sum() / len(points):.1f}% of '
          f'logic cells within {arguments.radius:g} um, {len(near)} near {arguments.anchor}')


if __name__ == '__main__':
    main()
