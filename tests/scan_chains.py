#!/usr/bin/env python3
"""Scan chains of a gate netlist, traced from scan_out back to scan_in and held to the stitch report."""
import argparse
import re
import sys

CHAINS = 8
SCAN_FLOP = re.compile(r'^SDFH')
BUFFER = re.compile(r'^(BUF|HB)')
INVERTER = re.compile(r'^(INV|CKINV)')
REPORT_LINE = re.compile(r'^chain (\d+) on (\w+): (\d+) flops, from (.+) to (.+)$')


def read_netlist(path):
    """Instances of the top module as (cell, name, {pin: net})."""
    text = open(path).read()
    text = re.sub(r'//[^\n]*', '', text)
    instances = []
    for statement in text.split(';'):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head == 'assign':
            raise ValueError(f'assign statements are not handled: {statement[:80]}')
        if head in ('module', 'endmodule', 'wire', 'input', 'output', 'inout'):
            continue
        match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$', statement, re.S)
        if not match:
            raise ValueError(f'unparsed statement: {statement[:80]}')
        cell, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*(\\\S+\s|[^)]*?)\s*\)', body):
            pins[pin] = net.strip()
        instances.append((cell, name, pins))
    return instances


def output_pins(cell):
    if SCAN_FLOP.match(cell) or cell.startswith('DFF'):
        return {'QN', 'Q'}
    if cell.startswith('ICG'):
        return {'GCLK'}
    if cell.startswith('fakeregfile'):
        return {'rdata_out'}
    if cell.startswith('TIEHI'):
        return {'H'}
    if cell.startswith('TIELO'):
        return {'L'}
    if cell.startswith(('FAx', 'HAx')):
        return {'CON', 'SN'}
    return {'Y'}


def driver_table(instances):
    drivers = {}
    for cell, name, pins in instances:
        for pin in output_pins(cell):
            if pin in pins and pins[pin]:
                drivers[pins[pin]] = (cell, name, pins)
    return drivers


def trace(drivers, chain):
    """Flops from scan_in to scan_out and the inverters between them, or an error text."""
    flops = []
    inverters = 0
    net = f'scan_out[{chain}]'
    start = f'scan_in[{chain}]'
    while net != start:
        if net not in drivers:
            return None, f'net {net} has no driver'
        cell, name, pins = drivers[net]
        if BUFFER.match(cell):
            net = pins['A']
        elif INVERTER.match(cell):
            inverters += 1
            net = pins['A']
        elif SCAN_FLOP.match(cell) and pins.get('QN') == net:
            flops.append(name)
            net = pins['SI']
        else:
            return None, f'net {net} is driven by {name} ({cell}), not a buffer, inverter or scan flop'
        if len(flops) > len(drivers):
            return None, 'the chain runs in a loop'
    flops.reverse()
    return {'flops': flops, 'inverters': inverters}, None


def clock_of(drivers, pins):
    """Port behind a flop's clock pin, through buffers, inverters and clock gates."""
    net = pins['CLK']
    for _ in range(64):
        if net not in drivers:
            return net
        cell, name, pins = drivers[net]
        net = pins.get('CLK', pins.get('A'))
    return None


def read_report(path):
    chains = {}
    for line in open(path):
        match = REPORT_LINE.match(line.strip())
        if match:
            index, clock, count, first, last = match.groups()
            chains[int(index)] = {'clock': clock, 'count': int(count),
                                  'first': first.replace('\\', ''), 'last': last.replace('\\', '')}
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('netlist')
    parser.add_argument('report', help='stitch stage report with one line per chain')
    parser.add_argument('--include', required=True, help='SystemVerilog include file to write')
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    drivers = driver_table(instances)
    pins_of = {name: pins for cell, name, pins in instances}
    report = read_report(args.report)
    if sorted(report) != list(range(CHAINS)):
        print(f'FAIL  the stitch report lists chains {sorted(report)}, not 0 to {CHAINS - 1}')
        return 1

    failed = False
    rows = []
    print('chain  clock     flops  inverters  polarity  first flop')
    for chain in range(CHAINS):
        expected = report[chain]
        result, error = trace(drivers, chain)
        if error:
            print(f'FAIL  chain {chain}: {error}')
            failed = True
            continue
        flops = result['flops']
        inversions = len(flops) + result['inverters']
        polarity = 'inverted' if inversions % 2 else 'true'
        clock = clock_of(drivers, pins_of[flops[0]])
        print(f'{chain:5d}  {clock:8s}  {len(flops):5d}  {result["inverters"]:9d}  {polarity:8s}  {flops[0]}')
        problems = []
        if len(flops) != expected['count']:
            problems.append(f'{len(flops)} flops against {expected["count"]} in the report')
        if flops[0].replace('\\', '') != expected['first'] or flops[-1].replace('\\', '') != expected['last']:
            problems.append('first or last flop differs from the report')
        clocks = {clock_of(drivers, pins_of[flop]) for flop in flops}
        if clocks != {expected['clock']}:
            problems.append(f'clocks {sorted(map(str, clocks))}, expected {expected["clock"]}')
        for problem in problems:
            print(f'FAIL  chain {chain}: {problem}')
            failed = True
        rows.append((chain, expected['clock'], len(flops), inversions % 2))

    if failed:
        return 1
    with open(args.include, 'w') as include:
        lengths = ', '.join(str(row[2]) for row in rows)
        inverted = ', '.join(str(row[3]) for row in rows)
        on_ring = ', '.join('1' if row[1] == 'ring_clk' else '0' for row in rows)
        include.write(f'localparam int CHAIN_LENGTH [8] = \'{{{lengths}}};\n')
        include.write(f'localparam bit CHAIN_INVERTED [8] = \'{{{inverted}}};\n')
        include.write(f'localparam bit CHAIN_ON_RING [8] = \'{{{on_ring}}};\n')
    return 0


if __name__ == '__main__':
    sys.exit(main())
