#!/usr/bin/env python3
"""Hold ends of a packed-write level beside the same ends of its base, from sign-off's timing tables.

Sign-off writes one row for each hold end of a mode and corner (slack min hold) into sta.tsv. This
lists the revision's worst ends with the base's slack at the same end, and the ends that lost most,
so that a loss on an unchanged net is seen at every level. Exit 2 when a table is missing or holds
no hold row, so that nothing was compared.
"""
import argparse
import sys


class Unreadable(Exception):
    pass


def hold_ends(path):
    """Worst hold slack in ps of each end, with its start"""
    ends = {}
    try:
        source = open(path)
    except OSError as problem:
        raise Unreadable(f'{path}: {problem.strerror}')
    with source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip('\n').split('\t')
            if fields[:3] != ['slack', 'min', 'hold']:
                continue
            if len(fields) != 7:
                raise Unreadable(f'{path} line {number}: {len(fields)} fields in a hold row, not 7')
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                raise Unreadable(f'{path} line {number}: slack {fields[4]!r}')
            end, start = fields[5], fields[6]
            if end not in ends or slack < ends[end][0]:
                ends[end] = (slack, start)
    if not ends:
        raise Unreadable(f'{path}: no hold row')
    return ends


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--base', required=True, help="the base level's sta.tsv of the mode and corner")
    parser.add_argument('--revision', required=True, help="the packed-write level's sta.tsv of the same")
    parser.add_argument('--label', required=True, help='name of the pair, such as "1 GHz, func FF"')
    parser.add_argument('--count', type=int, default=8, help='ends listed in each table')
    parser.add_argument('--near-ps', type=float, default=20.0,
                        help='losses are listed among the ends that the revision holds within this slack')
    arguments = parser.parse_args()
    try:
        base = hold_ends(arguments.base)
        revision = hold_ends(arguments.revision)
    except Unreadable as problem:
        print(f'FAIL  cannot compare: {problem}')
        return 2

    def at_base(end):
        return f'{base[end][0]:+.2f}' if end in base else 'none'

    def change(end):
        return f'{revision[end][0] - base[end][0]:+.2f}' if end in base else '-'

    worst_base = min(base.items(), key=lambda item: item[1][0])
    worst_revision = min(revision.items(), key=lambda item: item[1][0])
    print(f'== {arguments.label}')
    print(f'worst hold: base {worst_base[1][0]:+.2f} ps at {worst_base[0]}, revision {worst_revision[1][0]:+.2f} ps '
          f'at {worst_revision[0]}, change {worst_revision[1][0] - worst_base[1][0]:+.2f} ps')
    print(f'ends: base {len(base)}, revision {len(revision)}, in both {len(set(base) & set(revision))}')
    print(f'worst {arguments.count} ends of the revision (ps): revision, base, change, end, start')
    for end, (slack, start) in sorted(revision.items(), key=lambda item: item[1][0])[:arguments.count]:
        print(f'  {slack:+8.2f} {at_base(end):>8} {change(end):>7}  {end}  from {start}')
    common = [end for end in revision if end in base and revision[end][0] < arguments.near_ps]
    losses = sorted(common, key=lambda end: revision[end][0] - base[end][0])[:arguments.count]
    print(f'largest losses among the {len(common)} ends under {arguments.near_ps:.0f} ps (ps): revision, base, '
          'change, end, start')
    for end in losses:
        print(f'  {revision[end][0]:+8.2f} {at_base(end):>8} {change(end):>7}  {end}  from {revision[end][1]}')
    lost = sum(1 for end in common if revision[end][0] - base[end][0] < -1.0)
    print(f'ends under {arguments.near_ps:.0f} ps that lost more than 1 ps: {lost}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
