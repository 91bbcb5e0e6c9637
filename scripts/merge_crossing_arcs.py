#!/usr/bin/env python3
"""Shift-mode timing model: the model of scan shift with scan_en's arcs against ring_clk taken from the
crossing pass.

scan_en is timed against clk, and its paths into the ring domain are a crossing, which the block bounds
without clock latency. A model arc has the capture clock's insertion in it, so the arcs of scan_en
against ring_clk are taken from a model written with ring_clk ideal, where they hold only the data
path and the setup or hold time. Every other group is the shift model's as written. The lookup-table
templates that the taken arcs use come along under new names. Exit 2 when either model lacks those
arcs or cannot be read.
"""
import argparse
import re
import sys

PORT = 'scan_en'
CLOCK = 'ring_clk'


class Unreadable(Exception):
    pass


def group_end(text, start):
    """Index just past the brace that closes the group whose opening brace is the first after start"""
    opening = text.find('{', start)
    if opening < 0:
        raise Unreadable(f'no group opens after offset {start}')
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return index + 1
    raise Unreadable(f'the group at offset {start} does not close')


def port_group(text, path):
    """Start and end of the cell's pin group of the port"""
    match = re.search(rf'^(\s*)pin\("{PORT}"\)\s*{{', text, re.M)
    if not match or re.search(rf'^\s*pin\("{PORT}"\)\s*{{', text[match.end():], re.M):
        raise Unreadable(f'{path}: not one pin group of {PORT}')
    return match.start(), group_end(text, match.start())


def crossing_arcs(text, start, end, path):
    """Spans of the port's timing groups against the clock, within the pin group"""
    spans = []
    for match in re.finditer(r'^\s*timing\(\)\s*{', text[start:end], re.M):
        first = start + match.start()
        last = group_end(text, first)
        body = text[first:last]
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', body)
        if not related:
            raise Unreadable(f'{path}: a timing group of {PORT} without related_pin')
        if related.group(1) == CLOCK:
            spans.append((first, last))
    if not spans:
        raise Unreadable(f'{path}: {PORT} has no timing group against {CLOCK}')
    return spans


def templates(text):
    """Each lookup-table template's definition by name"""
    found = {}
    for match in re.finditer(r'^(\s*)lu_table_template\(([^)]+)\)\s*{', text, re.M):
        found[match.group(2)] = text[match.start():group_end(text, match.start())]
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--model', required=True, help='shift-mode model as written')
    parser.add_argument('--crossing', required=True, help='shift-mode model written with ring_clk ideal')
    parser.add_argument('-o', '--output', required=True)
    arguments = parser.parse_args()
    try:
        model = open(arguments.model).read()
        crossing = open(arguments.crossing).read()
        model_start, model_end = port_group(model, arguments.model)
        crossing_start, crossing_end = port_group(crossing, arguments.crossing)
        old = crossing_arcs(model, model_start, model_end, arguments.model)
        new = crossing_arcs(crossing, crossing_start, crossing_end, arguments.crossing)
        kinds = lambda text, spans: sorted(re.search(r'timing_type\s*:\s*(\w+)', text[a:b]).group(1) for a, b in spans)
        if kinds(model, old) != kinds(crossing, new):
            raise Unreadable(f'the two models have different arcs of {PORT} against {CLOCK}: '
                             f'{kinds(model, old)} and {kinds(crossing, new)}')
        known = templates(crossing)
        taken = []
        renamed = {}
        for first, last in new:
            body = crossing[first:last]
            for name in sorted(set(re.findall(r'\w+_constraint\(([^)]+)\)', body))):
                if name not in known:
                    raise Unreadable(f'{arguments.crossing}: template {name} is not defined')
                renamed.setdefault(name, f'crossing_{name}')
            taken.append(re.sub(r'(\w+_constraint)\(([^)]+)\)', lambda m: f'{m.group(1)}({renamed[m.group(2)]})', body))
        if any(name in templates(model) for name in renamed.values()):
            raise Unreadable(f'{arguments.model} already has a template named crossing_*')
    except (Unreadable, OSError, AttributeError) as problem:
        print(f'FAIL  cannot merge: {problem}')
        return 2

    # The port's groups against the clock are replaced in place, the first by all taken ones
    pieces = []
    cursor = 0
    for index, (first, last) in enumerate(old):
        pieces.append(model[cursor:first])
        if index == 0:
            pieces.append(''.join(taken))
        cursor = last
    pieces.append(model[cursor:])
    merged = ''.join(pieces)

    # The taken templates go after the model's last template
    definitions = []
    for name, new_name in renamed.items():
        definitions.append(re.sub(rf'lu_table_template\({re.escape(name)}\)', f'lu_table_template({new_name})',
                                  known[name], count=1))
    last_template = list(re.finditer(r'^\s*lu_table_template\([^)]+\)\s*{', merged, re.M))[-1]
    insert_at = group_end(merged, last_template.start())
    note = (f'\n  /* {PORT} against {CLOCK}: arcs of a pass with {CLOCK} ideal, without the ring clock insertion, '
            f'as the block bounds that crossing without clock latency (scripts/merge_crossing_arcs.py) */')
    merged = merged[:insert_at] + note + ''.join('\n' + definition.rstrip() for definition in definitions) \
        + merged[insert_at:]
    with open(arguments.output, 'w') as out:
        out.write(merged)
    print(f'{len(new)} arcs of {PORT} against {CLOCK} taken from {arguments.crossing} with {len(renamed)} templates, '
          f'in place of {len(old)}; written {arguments.output}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
