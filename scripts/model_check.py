#!/usr/bin/env python3
"""Times the block's timing models in a small top against the block's own netlist and parasitics."""
import argparse
import concurrent.futures
import csv
import os
import re
import subprocess
import sys

CORNERS = ('slow', 'typical', 'fast')
MODES = ('func', 'shift')
GROUPS = ('issue', 'ready', 'operand', 'writeback', 'scalar', 'ring', 'scan', 'scan_enable', 'reset', 'reset_input')
# The resets' bounds, which the reset_input group leaves out to time each reset as an input of its clock
RESET_BOUNDS = re.compile(r'^set_(max_delay|false_path) .*-from \[get_ports (rst_n|ring_rst_n)\]\s*$')
TOLERANCE_PS = 3.0
BUDGET_TOLERANCE_PS = 0.5

SLACK = re.compile(r'^slack (\w+) (\w+) setup (\S+) hold (\S+)$')
# Warnings that every session gives: the kit's Liberty has timing groups on output pins, and the
# two clocks have no common period, which the crossing bounds cover
EXPECTED = (re.compile(r'\[WARNING STA-1212\] \S+/platforms/asap7/lib/NLDM/\S+ line \d+, timing group from output port\.'),
            re.compile(r'\[WARNING STA-1010\] No common period was found between clocks clk and ring_clk\.'))


def constraints(args, mode, corner):
    return args.sdc.get(f'{mode}_{corner}', os.path.join(args.views, f'tarweed_rf_{mode}_{corner}.sdc'))


def without_reset_bounds(args, mode, corner, problems, causes):
    lines = open(constraints(args, mode, corner)).read().splitlines(keepends=True)
    kept = [line for line in lines if not RESET_BOUNDS.match(line)]
    bounds = [line for line in lines if RESET_BOUNDS.match(line)]
    if len(bounds) != 4:
        problems.append(f'{mode} {corner}: {len(bounds)} reset bounds found in the constraints, not 4')
    # Part of the reset rows' cause: each reset bounded without clock latency, and no hold relation
    for port in ('rst_n', 'ring_rst_n'):
        own = [line for line in bounds if f'[get_ports {port}]' in line]
        if not any(line.startswith('set_max_delay ') and ' -ignore_clock_latency ' in line for line in own):
            causes.append(f'{mode} {corner}: {port} is not bounded without clock latency')
        if not any(line.startswith('set_false_path ') and ' -hold ' in line for line in own):
            causes.append(f'{mode} {corner}: {port} keeps a hold relation')
    path = os.path.join(args.run, f'reset_input_{mode}_{corner}.sdc')
    with open(path, 'w') as out:
        out.writelines(kept)
    return path


def run_session(args, corner, mode, side, label, timer, model):
    name = f'{label}_{mode}_{corner}'
    log = os.path.join(args.run, name + '.log')
    if label.startswith('reset_'):
        sdc = os.path.join(args.run, f'reset_input_{mode}_{corner}.sdc')
    else:
        sdc = constraints(args, mode, corner)
    env = dict(os.environ, HANDOFF_OUT=args.views, CHECK_CORNER=corner, CHECK_SIDE=side, CHECK_LABEL=label,
               CHECK_RUN=args.run, CHECK_SDC=sdc, CHECK_MODEL=model or '')
    with open(log, 'w') as out:
        status = subprocess.run(timer.split() + ['scripts/check_model.tcl'], stdout=out, stderr=subprocess.STDOUT,
                                env=env).returncode
    return name, log, status


def read_log(log, status, problems, checked=True, causes=None):
    slacks = {}
    clean = None
    clocking = None
    reset_cause = None
    for line in open(log):
        line = line.rstrip('\n')
        match = SLACK.match(line)
        if match:
            label, group, setup, hold = match.groups()
            slacks[(label, group)] = tuple(None if value == 'none' else float(value) for value in (setup, hold))
        elif line.startswith('setup check: '):
            clean = line == 'setup check: clean'
        elif line.startswith('clocking result: '):
            clocking = line == 'clocking result: pass'
        elif line.startswith('reset cause: '):
            reset_cause = line == 'reset cause: pass'
        elif line.startswith('reset stray: ') and causes is not None:
            causes.append(f'{os.path.basename(log)}: {line[len("reset stray: "):]}')
        elif line.startswith(('unreached ', 'unconstrained ', 'unclocked ')):
            problems.append(f'{os.path.basename(log)}: {line}')
        elif re.search(r'\[(WARNING|ERROR) |^Error', line) and not any(pattern.search(line) for pattern in EXPECTED):
            problems.append(f'{os.path.basename(log)}: {line}')
    if status != 0:
        problems.append(f'{os.path.basename(log)}: exit {status}')
    if checked and clean is None:
        problems.append(f'{os.path.basename(log)}: no setup check line')
    elif checked and not clean:
        problems.append(f'{os.path.basename(log)}: unconstrained ports or endpoints (check_setup)')
    if checked and clocking is None:
        problems.append(f'{os.path.basename(log)}: no clock coverage line')
    elif checked and not clocking:
        problems.append(f'{os.path.basename(log)}: a clock pin without its clock edge, or an unconstrained endpoint')
    if causes is not None and reset_cause is None:
        problems.append(f'{os.path.basename(log)}: no reset cause line')
    elif causes is not None and not reset_cause:
        causes.append(f'{os.path.basename(log)}: the resets reach more than their synchronisers\' clear pins')
    return slacks


def difference(first, second):
    if first is None and second is None:
        return None
    if first is None or second is None:
        return 'missing'
    return first - second


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--views', required=True)
    parser.add_argument('--run', required=True)
    parser.add_argument('--revision', required=True)
    parser.add_argument('--corners', nargs='+', default=list(CORNERS))
    parser.add_argument('--modes', nargs='+', default=list(MODES))
    parser.add_argument('--timer', required=True, help='command of the timer that the models come from')
    parser.add_argument('--signoff-timer', default='openroad -exit -no_splash -threads 1',
                        help='command of the sign-off timer, which reads the constraints back')
    parser.add_argument('--model', action='append', default=[], metavar='MODE_CORNER=LIB',
                        help='time another model in a mode at a corner, for the check of a bad input')
    parser.add_argument('--sdc', action='append', default=[], metavar='MODE_CORNER=SDC',
                        help='read other constraints, for the check of a bad input')
    parser.add_argument('--listed', help='CSV of differences listed with their cause')
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--csv', required=True)
    args = parser.parse_args()
    os.makedirs(args.run, exist_ok=True)
    args.sdc = dict(entry.split('=', 1) for entry in args.sdc)

    # Each mode has its own model at each corner: tarweed_rf_MODE_CORNER.lib
    models = {f'{mode}_{corner}': os.path.join(args.views, f'tarweed_rf_{mode}_{corner}.lib')
              for mode in args.modes for corner in args.corners}
    for entry in args.model:
        key, path = entry.split('=', 1)
        if key not in models:
            parser.error(f'--model {entry}: {key} is no mode and corner of this check')
        models[key] = path
    listed = {}
    if args.listed:
        for row in csv.DictReader(open(args.listed)):
            bound = None if row['bound_ps'] == 'none' else float(row['bound_ps'])
            listed[(row['revision'], row['mode'], row['corner'], row['group'], row['check'])] = bound

    # Sessions: the block and its model in the timer that wrote the model, the same with the resets
    # timed as inputs of their clocks, and the block with the hand-off constraints in the sign-off timer
    problems = []
    causes = []
    jobs = []
    for corner in args.corners:
        for mode in args.modes:
            model = models[f'{mode}_{corner}']
            without_reset_bounds(args, mode, corner, problems, causes)
            jobs += [(corner, mode, 'flat', 'flat', args.timer, None), (corner, mode, 'model', 'model', args.timer, model),
                     (corner, mode, 'flat', 'reset_flat', args.timer, None),
                     (corner, mode, 'model', 'reset_model', args.timer, model),
                     (corner, mode, 'flat', 'handoff', args.signoff_timer, None)]
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda job: run_session(args, *job), jobs))

    found = {}
    for (corner, mode, side, label, timer, model), (name, log, status) in zip(jobs, results):
        # Every session, in either timer and either mode, must reach every check clock pin with its
        # clock edge and leave no endpoint unconstrained
        found[(corner, mode, label)] = read_log(log, status, problems,
                                                causes=causes if label == 'flat' else None)
    for corner in args.corners:
        for mode in args.modes:
            log = os.path.join(args.views, 'run', f'constraints_{mode}_{corner}.log')
            if not os.path.exists(log):
                problems.append(f'{log} is missing')
                continue
            found[(corner, mode, 'signoff')] = read_log(log, 0, problems, checked=False)

    # Comparison
    rows = []
    failures = []
    for corner in args.corners:
        for mode in args.modes:
            flat = found[(corner, mode, 'flat')]
            model = found[(corner, mode, 'model')]
            handoff = found[(corner, mode, 'handoff')]
            signoff = found.get((corner, mode, 'signoff'), {})
            reset_flat = found[(corner, mode, 'reset_flat')]
            reset_model = found[(corner, mode, 'reset_model')]
            for group in GROUPS:
                if group == 'reset_input':
                    block = reset_flat.get(('reset_flat', 'reset'))
                    other = reset_model.get(('reset_model', 'reset'), (None, None))
                else:
                    block = flat.get(('flat', group))
                    other = model.get(('model', group), (None, None))
                if block is None:
                    problems.append(f'flat_{mode}_{corner}: no slack line for {group}')
                    continue
                for index, check in enumerate(('setup', 'hold')):
                    row = {'revision': args.revision, 'mode': mode, 'corner': corner, 'group': group, 'check': check,
                           'flat_ps': block[index],
                           'model_ps': other[index],
                           'handoff_ps': handoff.get(('handoff', group), (None, None))[index],
                           'signoff_ps': signoff.get(('signoff', group), (None, None))[index],
                           'macro_ps': flat.get(('macro', group), (None, None))[index]}
                    row['model_diff_ps'] = difference(row['model_ps'], row['flat_ps'])
                    row['budget_diff_ps'] = difference(row['handoff_ps'], row['signoff_ps'])
                    row['timer_diff_ps'] = difference(row['handoff_ps'], row['flat_ps'])
                    row['macro_diff_ps'] = difference(row['macro_ps'], row['flat_ps'])
                    bound = listed.get((args.revision, mode, corner, group, check),
                                       listed.get(('*', mode, corner, group, check), TOLERANCE_PS))
                    if group in ('reset', 'reset_input') and bound != TOLERANCE_PS and causes:
                        # The reset rows stay listed only while their cause holds
                        failures.append(f'{mode} {corner} {group} {check}: listed, but its cause no longer holds')
                        bound = TOLERANCE_PS
                    row['bound_ps'] = bound
                    model_diff = row['model_diff_ps']
                    if bound is None:
                        pass
                    elif model_diff == 'missing' or (model_diff is not None and abs(model_diff) > bound):
                        failures.append(f'{mode} {corner} {group} {check}: model {row["model_ps"]} against block '
                                        f'{row["flat_ps"]} ps, bound {bound} ps')
                    budget_diff = row['budget_diff_ps']
                    if budget_diff == 'missing' or (budget_diff is not None and abs(budget_diff) > BUDGET_TOLERANCE_PS):
                        failures.append(f'{mode} {corner} {group} {check}: hand-off constraints give {row["handoff_ps"]} '
                                        f'against {row["signoff_ps"]} ps with the sign-off constraints')
                    rows.append(row)

    with open(args.csv, 'w', newline='') as out:
        writer = csv.DictWriter(out, fieldnames=list(rows[0]) if rows else ['revision'])
        writer.writeheader()
        for row in rows:
            writer.writerow({key: (f'{value:.2f}' if isinstance(value, float) else ('none' if value is None else value))
                             for key, value in row.items()})

    print(f'{"mode":6} {"corner":8} {"group":10} {"check":6} {"block":>9} {"model":>9} {"diff":>7} {"bound":>6}')
    for row in rows:
        diff = row['model_diff_ps']
        text = {None: '-', 'missing': 'missing'}.get(diff) if not isinstance(diff, float) else f'{diff:+.2f}'
        values = [('none' if row[key] is None else f'{row[key]:.2f}') for key in ('flat_ps', 'model_ps')]
        bound_text = 'listed' if row['bound_ps'] is None else f'{row["bound_ps"]:.1f}'
        print(f'{row["mode"]:6} {row["corner"]:8} {row["group"]:10} {row["check"]:6} {values[0]:>9} {values[1]:>9} '
              f'{text:>7} {bound_text:>6}')
    print(f'reset rows\' cause: {"holds" if not causes else "does not hold"}')
    for line in causes:
        print(f'FAIL: reset cause: {line}')
    for line in problems + failures:
        print(f'FAIL: {line}')
    compared = [abs(row['model_diff_ps']) for row in rows
                if isinstance(row['model_diff_ps'], float) and row['bound_ps'] is not None]
    worst = max(compared, default=None)
    print(f'check model: {args.revision}, {len(compared)} of {len(rows)} group checks compared, worst difference '
          f'{"none" if worst is None else f"{worst:.2f} ps"}, {sum(row["bound_ps"] is None for row in rows)} listed, '
          f'{len(problems) + len(failures) + len(causes)} failures')
    return 1 if problems or failures or causes or not rows else 0


if __name__ == '__main__':
    sys.exit(main())
