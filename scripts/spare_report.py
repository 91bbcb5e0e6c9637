#!/usr/bin/env python3
"""Spare cells of a layout (DEF): count by kind and region, free or in use, and the distance from each
register group to its nearest free spare of each kind."""
import argparse
import csv
import os
import re
import sys

KINDS = ['flop', 'inv', 'nand', 'nor', 'oa21', 'aoi21', 'oai21', 'buf', 'delay', 'tie']
SPARE = re.compile(r'^spare_c(\d+)_(' + '|'.join(sorted(KINDS, key=len, reverse=True)) + r')(\d+)$')


def read_sizes(lef_dir):
    sizes = {}
    for name in os.listdir(lef_dir):
        if not name.endswith('.lef'):
            continue
        macro = None
        for line in open(os.path.join(lef_dir, name)):
            words = line.split()
            if len(words) >= 2 and words[0] == 'MACRO':
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == 'SIZE':
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Components as {name: (master, x, y)} in um, and nets as {net: [(instance, pin)]}."""
    components = {}
    nets = {}
    units = 1000.0
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == 'UNITS':
            units = float(words[3])
        if words[0] in ('COMPONENTS', 'NETS') and section is None:
            section = words[0]
            continue
        if words[0] == 'END' and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section is None:
            continue
        statement.extend(words)
        if statement[-1] != ';':
            continue
        if section == 'COMPONENTS':
            name, master = statement[1], statement[2]
            name = name.replace('\\', '')
            if '(' in statement:
                at = statement.index('(')
                components[name] = (master, float(statement[at + 1]) / units, float(statement[at + 2]) / units)
            else:
                raise ValueError(f'unplaced component {name}')
        else:
            net = statement[1]
            pins = []
            index = 2
            while index < len(statement) and statement[index] == '(':
                pins.append((statement[index + 1].replace('\\', ''), statement[index + 2]))
                index += 4
            nets[net] = pins
        statement = []
    if section is not None:
        raise ValueError(f'{path}: section {section} does not end')
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--clusters', required=True, help="the spares stage's reports/spares.csv")
    parser.add_argument('--lef-dir', required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef_dir)
    components, nets = read_def(args.def_file)
    region_of = {}
    with open(args.clusters) as handle:
        for row in csv.DictReader(handle):
            region_of[int(row['cluster'])] = row['region']
    if not region_of:
        sys.exit(f'{args.clusters} lists no cluster')

    def centre(name):
        master, x, y = components[name]
        if master not in sizes:
            raise ValueError(f'no LEF size for {master}')
        width, height = sizes[master]
        return x + width / 2, y + height / 2

    # Pins on nets: a spare is free while its inputs are on its cluster's tie nets and no output is used
    ties = {name for name, (master, _, _) in components.items() if master.startswith('TIE')}
    tie_nets = {net for net, pins in nets.items() if any(instance in ties for instance, _ in pins)}
    used = set()
    for net, pins in nets.items():
        instances = {instance for instance, _ in pins}
        for instance in instances:
            if instance.startswith('spare_') and instance not in ties and net not in tie_nets:
                used.add(instance)

    spares = {}
    for name in components:
        match = SPARE.match(name)
        if name.startswith('spare_c') and not match:
            raise ValueError(f'unknown spare kind in {name}')
        if match:
            cluster, kind = int(match.group(1)), match.group(2)
            if cluster not in region_of:
                raise ValueError(f'{name}: cluster {cluster} is not in {args.clusters}')
            spares[name] = (kind, region_of[cluster])
    reserved = sorted(name for name in components if name.startswith('spare_wb_half_') and name not in ties)
    if not spares:
        sys.exit('no spare cell in the layout')

    design_cells = sum(1 for master, _, _ in components.values()
                       if not master.startswith(('FILLER', 'TAPCELL', 'fakeregfile')))
    all_spares = len(spares) + len(reserved) + sum(1 for name in ties if name.startswith('spare_wb_half_'))
    print(f'spare cells: {all_spares} of {design_cells} cells ({100.0 * all_spares / design_cells:.2f}%), '
          f'{len({int(SPARE.match(n).group(1)) for n in spares})} clusters, reserved flops: {", ".join(reserved)}')
    reserved_used = [name for name in reserved
                     if not any((name, 'D') in pins for net, pins in nets.items() if net in tie_nets)]
    print(f'in use: {len(used & set(spares))} generic spares and {len(reserved_used)} reserved flops '
          f'(D off its tie)')

    regions = sorted(set(region for _, region in spares.values()))
    print()
    print('count by kind and region (free / all)')
    print('kind'.ljust(8) + ''.join(region.rjust(12) for region in regions) + 'total'.rjust(10))
    for kind in KINDS:
        row = kind.ljust(8)
        total_free = total = 0
        for region in regions:
            members = [name for name, (k, r) in spares.items() if k == kind and r == region]
            free = [name for name in members if name not in used]
            total += len(members)
            total_free += len(free)
            row += f'{len(free)}/{len(members)}'.rjust(12)
        print(row + f'{total_free}/{total}'.rjust(10))

    # Register groups
    registers = {name for name, (master, _, _) in components.items()
                 if master.startswith(('SDFH', 'DFF', 'ASYNC')) and not name.startswith('spare_')}
    macros = [name for name, (master, _, _) in components.items() if master.startswith('fakeregfile')]
    if not macros:
        sys.exit('no macro in the layout')
    west_edge = min(components[name][1] for name in macros)
    groups = []
    for column in range(4):
        groups.append((f'column {column} mask registers',
                       [r for r in registers if r.startswith(f'u_col{column}.u_write.stage2_halves')]))
    groups.append(('write stage (east edge)', [r for r in registers if r.startswith('u_write.')]))
    groups.append(('issue stage', [r for r in registers if r.startswith('u_issue.')]))
    for column in range(4):
        groups.append((f'column {column} collectors', [r for r in registers if r.startswith(f'u_col{column}.u_collector')]))
    groups.append(('west channel registers', [r for r in registers if centre(r)[0] < west_edge]))

    free_by_kind = {kind: [centre(name) for name, (k, _) in spares.items() if k == kind and name not in used]
                    for kind in KINDS if kind != 'tie'}
    print()
    print('distance from each register group to its nearest free spare of each kind (um, Manhattan between '
          'centres, worst register of the group)')
    print('group'.ljust(30) + 'regs'.rjust(6) + ''.join(kind.rjust(7) for kind in free_by_kind))
    failed = False
    for label, members in groups:
        if not members:
            print(f'{label}: no register found')
            failed = True
            continue
        row = label.ljust(30) + str(len(members)).rjust(6)
        for kind, points in free_by_kind.items():
            if not points:
                row += 'none'.rjust(7)
                continue
            worst = 0.0
            for member in members:
                x, y = centre(member)
                worst = max(worst, min(abs(x - px) + abs(y - py) for px, py in points))
            row += f'{worst:.1f}'.rjust(7)
        print(row)
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
