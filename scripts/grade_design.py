#!/usr/bin/env python3
"""Design description of a speed grade: design.json with the grade's core clock and constraints."""
import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('design', help='the base revision design.json')
    parser.add_argument('--period-ns', type=float, required=True, help='core clock period of the grade')
    parser.add_argument('--constraints', required=True, help='folder of the grade\'s mode constraints')
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    core = [clock for clock in design['clocks'] if clock['port'] == 'clk']
    if len(core) != 1:
        raise SystemExit(f'{args.design} has no single clk entry')
    core[0]['period_ns'] = args.period_ns
    core[0]['target_ns'] = args.period_ns
    design['flow']['sdc'] = [f'{args.constraints}/func.sdc']
    print(json.dumps(design, indent=2))


if __name__ == '__main__':
    main()
