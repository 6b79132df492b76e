#!/usr/bin/env python3
"""Copy a netlist with some instances renamed: each line of the map is OLD NEW."""

import argparse
import re
import sys


def escaped(name):
    return name if re.fullmatch(r'[A-Za-z_][\w$]*', name) else f'\\{name} '


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('names')
    parser.add_argument('out')
    arguments = parser.parse_args()

    renames = {}
    for line in open(arguments.names):
        words = line.split('#', 1)[0].split()
        if words:
            renames[words[0]] = words[1]
    text = open(arguments.netlist).read()
    for old, new in renames.items():
        pattern = re.compile(r'(\n\s*\w+\s+)' + re.escape(escaped(old).rstrip()) + r'(\s*\()')
        text, count = pattern.subn(lambda match: match.group(1) + escaped(new) + match.group(2), text)
        if count != 1:
            sys.exit(f'rename_instances: {old} found {count} times in {arguments.netlist}')
    open(arguments.out, 'w').write(text)
    print(f'rename_instances: {len(renames)} instances renamed')


if __name__ == '__main__':
    main()
