#!/usr/bin/env python3
"""Changed points of an equivalence report, in the plain form that scripts/eco_patch.py reads.

The equivalence checker compares the new synthesis with the routed netlist, registers paired by
name, and lists every point that differs: a register input as INSTANCE:data, or an output port.
Registers of the new synthesis without a partner are listed as new registers, and so are those
that stand on an unused spare flip-flop of the layout in the run's copy (--stand-ins).
"""

import argparse
import fnmatch
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('report')
    parser.add_argument('--ignore', nargs='*', default=[], help='outputs left out, such as inserted ports')
    parser.add_argument('--stand-ins', help='spare flip-flops renamed to new registers in the layout copy (OLD NEW a line)')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    report = json.load(open(arguments.report))
    verdict = report.get('verdict')
    if verdict == 'EQUIVALENT':
        sys.exit('changed_points: the layout already matches the new synthesis')
    # a register's data input, and the enable of a clock gate (the kit's sg13g2_slgcp_1, pin GATE)
    pins = {'data': 'D', 'input': 'GATE'}
    lines = []
    stand_ins = set()
    if arguments.stand_ins:
        for line in open(arguments.stand_ins):
            words = line.split('#', 1)[0].split()
            if words:
                stand_ins.add(words[1])
    new_seen = set()

    def take(golden, candidate):
        if golden != candidate:
            sys.exit(f'changed_points: {golden} was paired with {candidate}')
        if ':' in golden:
            instance, kind = golden.rsplit(':', 1)
            if instance in stand_ins:
                if instance not in new_seen:
                    new_seen.add(instance)
                    lines.append(f'new_register {instance}')
                return
            if kind not in pins:
                sys.exit(f'changed_points: a change at the {kind} pin of {instance} is not taken')
            lines.append(f'register {instance} {pins[kind]}')
        elif not any(fnmatch.fnmatchcase(golden, pattern) for pattern in arguments.ignore):
            lines.append(f'output {golden}')

    diagnosis = report.get('diagnosis') or {}
    unmatched = [entry for entry in diagnosis.get('unmatched', []) if entry.get('design') == 'golden']
    if verdict == 'NOT-EQUIVALENT' and not unmatched:
        comparison = report['comparison']
        if comparison.get('differences_truncated'):
            sys.exit('changed_points: the list of differences was cut short')
        for difference in comparison['differences']:
            take(difference['golden'], difference['candidate'])
    elif verdict in ('NOT-EQUIVALENT', 'INCONCLUSIVE') and (unmatched or diagnosis.get('failing')):
        # New registers have no partner, so the run lists the points that differ in one sweep;
        # points that rest on a new register are left to the patch, which must name them. The
        # layout's unused spare flip-flops have no partner either, and nothing may rest on them.
        for entry in diagnosis.get('unmatched', []):
            if entry.get('design') == 'candidate' and not (entry['register'].startswith('spare_') and entry.get('cause') in ('no partner', 'dead')):
                sys.exit(f'changed_points: the routed netlist has the register {entry["register"]} unpaired ({entry.get("cause")})')
        if diagnosis.get('undecided') != 0:
            sys.exit(f'changed_points: the sweep left points undecided ({verdict}: {report.get("why")})')
        # The checker lists at most about 170 points. A longer change is listed in part, and says so
        # in its first line: the plan then checks the listed points, and only the proof of the
        # changed netlist judges the rest.
        found, listed = diagnosis.get('failing_found'), len(diagnosis.get('failing', []))
        if found is None or found < listed:
            sys.exit(f'changed_points: the sweep counts {found} points and lists {listed}')
        if found != listed:
            lines.append(f'partial {found} {listed}')
            print(f'changed_points: the equivalence run lists {listed} of the {found} points that differ')
        for entry in diagnosis['failing']:
            take(entry['golden'], entry['candidate'])
        for entry in unmatched:
            if entry.get('cause') != 'no partner':
                sys.exit(f'changed_points: the new synthesis has the register {entry["register"]} unpaired ({entry.get("cause")})')
            lines.append(f'new_register {entry["register"]}')
        for note in diagnosis.get('notes', []):
            print(f'changed_points: note: {note}')
    else:
        sys.exit(f'changed_points: no answer from the equivalence run ({verdict}: {report.get("why")})')
    for instance in sorted(stand_ins - new_seen):
        lines.append(f'new_register {instance}')
    if not lines:
        sys.exit('changed_points: only ignored outputs differ')
    with open(arguments.out, 'w') as out:
        out.write('# generated by tools/changed_points.py from the equivalence report of the new synthesis against the routed netlist\n')
        out.write('\n'.join(lines) + '\n')
    print(f'changed_points: {len(lines)} changed points')


if __name__ == '__main__':
    main()
