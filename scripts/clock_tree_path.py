#!/usr/bin/env python3
"""Copies of macro Liberty files whose clock pins carry an insertion delay for the clock tree.

Each rising-edge clock pin of a named cell gets min_clock_tree_path and max_clock_tree_path arcs
of the given delay. The tree builder then lets the clock reach the pin that much before the
registers. Timing reads the original files, since the arcs would not change it.
"""

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--delay', nargs='+', required=True, metavar='CELL=NS')
    parser.add_argument('--out-dir', required=True)
    parser.add_argument('liberty', nargs='+')
    arguments = parser.parse_args()

    delays = {}
    for item in arguments.delay:
        cell, _, value = item.partition('=')
        try:
            delays[cell] = float(value)
        except ValueError:
            sys.exit(f'clock_tree_path: no delay in {item}')
    os.makedirs(arguments.out_dir, exist_ok=True)
    done = set()
    for path in arguments.liberty:
        text = open(path).read()
        cell = re.search(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)
        if not cell or cell.group(1) not in delays:
            sys.exit(f'clock_tree_path: {path} holds no cell named in --delay')
        delay = delays[cell.group(1)]
        if 'clock_tree_path' in text:
            sys.exit(f'clock_tree_path: {path} has clock tree path arcs already')

        def add_arcs(match):
            pin = match.group(1)
            arcs = ''.join(f'\n\t   timing () {{\n\t\t timing_type : {kind};\n\t\t related_pin : "{pin}";\n'
                           f'\t\t cell_rise(scalar) {{ values("{delay:.4f}"); }}\n'
                           f'\t\t cell_fall(scalar) {{ values("{delay:.4f}"); }}\n\t   }}'
                           for kind in ('min_clock_tree_path', 'max_clock_tree_path'))
            return match.group(0) + arcs

        text, count = re.subn(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?clock\s*:\s*"?true"?\s*;[^{}]*?pin_func_type\s*:\s*active_rising\s*;',
                              add_arcs, text)
        if not count:
            sys.exit(f'clock_tree_path: no rising-edge clock pin in {path}')
        out = os.path.join(arguments.out_dir, os.path.basename(path))
        with open(out, 'w') as handle:
            handle.write(text)
        done.add(cell.group(1))
        print(f'clock_tree_path: {cell.group(1)} {count} clock pins at {delay:.3f} ns in {out}')
    missing = set(delays) - done
    if missing:
        sys.exit(f'clock_tree_path: no Liberty file given for {" ".join(sorted(missing))}')


if __name__ == '__main__':
    main()
