#!/usr/bin/env python3
"""Changed nets of an ECO must keep each non-default rule's spacing to the wiring drawn with it.

TAPER pieces keep the default rule and are left out. With --clock-rule, the clock nets named by
--clock-net, which were drawn without a rule, are held to that rule's spacing too. Exit 1 lists violations, and 2 means the input
could not be read, so nothing was checked.
"""
import argparse
import fnmatch
import itertools
import math
import re
import sys
from collections import defaultdict

from splice_routes import lef_blocks

TOKEN = re.compile(r'"[^"]*"|[;()]|[^\s;()]+')
ORIENTS = ('N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW')
GRID = 2.0
REPORT_RANGE = 1.0


class Unreadable(Exception):
    pass


# Tech LEF: routing layers with their default width, and the metal of each via

def read_lef(paths):
    """Routing layer widths in microns and via rectangles per layer in microns"""
    widths = {}
    vias = {}
    for path in paths:
        for kind, name, body in lef_blocks(path, Unreadable):
            if kind == 'LAYER':
                kinds = [s[1] for s in body if s[0] == 'TYPE']
                if kinds and kinds[0] == 'ROUTING':
                    width = [s[1] for s in body if s[0] == 'WIDTH' and len(s) == 2]
                    if len(width) != 1:
                        raise Unreadable(f'{path}: layer {name} has no single default WIDTH')
                    widths[name] = float(width[0])
            else:
                vias[name] = lef_via(path, name, body)
    if not widths:
        raise Unreadable('no routing layer in the LEF files')
    return widths, vias


def lef_via(path, name, body):
    shapes = []
    layer = None
    for statement in body:
        keyword = statement[0]
        if keyword == 'LAYER':
            layer = statement[1]
        elif keyword == 'RECT':
            values = statement[1:]
            if values[0] == 'MASK':
                values = values[2:]
            if len(values) != 4 or layer is None:
                raise Unreadable(f'{path}: via {name}: RECT {" ".join(values)}')
            x1, y1, x2, y2 = (float(value) for value in values)
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif keyword in ('RESISTANCE', 'PROPERTY'):
            continue
        else:
            raise Unreadable(f'{path}: via {name}: {keyword} is not read')
    return shapes


# DEF, read a line at a time

def statements(lines, section, path):
    """Yield each statement of a section as one string, then check the count in its header"""
    header = next(lines, None)
    count = None
    if header is not None:
        match = re.match(rf'\s*{section}\s+(\d+)\s*;\s*$', header)
        count = int(match.group(1)) if match else None
    if count is None:
        raise Unreadable(f'{path}: bad {section} header')
    found = 0
    parts = []
    for line in lines:
        stripped = line.strip()
        if not parts:
            if not stripped:
                continue
            if stripped.startswith('END'):
                if stripped.split()[:2] != ['END', section]:
                    raise Unreadable(f'{path}: {section} closed by "{stripped}"')
                if found != count:
                    raise Unreadable(f'{path}: {section} says {count} and holds {found}')
                return
            if not stripped.startswith('- '):
                raise Unreadable(f'{path}: {section} statement does not start with "-": {stripped[:80]}')
        parts.append(stripped)
        if stripped.endswith(';'):
            found += 1
            yield ' '.join(parts)
            parts = []
    raise Unreadable(f'{path}: {section} has no END')


def plus_groups(words):
    """Connections ( ... ) at the front, then the + clauses, of a statement's words without - name ;"""
    index = 0
    while index < len(words) and words[index] == '(':
        try:
            index = words.index(')', index) + 1
        except ValueError:
            raise Unreadable('connection without ")"')
    groups = []
    for word in words[index:]:
        if word == '+':
            groups.append([])
        elif not groups:
            raise Unreadable(f'word {word} outside a + clause')
        else:
            groups[-1].append(word)
    return groups


def def_via(name, groups):
    """Metal rectangles of a DEF VIAS statement, in DEF units"""
    shapes = []
    values = {}
    for group in groups:
        if group[0] == 'RECT':
            numbers = [int(word) for word in group[2:] if word not in ('(', ')')]
            if len(numbers) != 4:
                raise Unreadable(f'via {name}: RECT {" ".join(group[1:])}')
            x1, y1, x2, y2 = numbers
            shapes.append((group[1], min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif group[0] in ('VIARULE', 'CUTSIZE', 'LAYERS', 'CUTSPACING', 'ENCLOSURE', 'ROWCOL', 'ORIGIN', 'OFFSET'):
            values[group[0]] = group[1:]
        else:
            raise Unreadable(f'via {name}: + {group[0]} is not read')
    if values:
        for needed in ('CUTSIZE', 'LAYERS', 'CUTSPACING', 'ENCLOSURE'):
            if needed not in values:
                raise Unreadable(f'via {name}: generated via without {needed}')
        cut_x, cut_y = (int(word) for word in values['CUTSIZE'])
        space_x, space_y = (int(word) for word in values['CUTSPACING'])
        bottom_x, bottom_y, top_x, top_y = (int(word) for word in values['ENCLOSURE'])
        rows, columns = (int(word) for word in values.get('ROWCOL', ['1', '1']))
        origin_x, origin_y = (int(word) for word in values.get('ORIGIN', ['0', '0']))
        offsets = [int(word) for word in values.get('OFFSET', ['0'] * 4)]
        half_x = (columns * cut_x + (columns - 1) * space_x) // 2
        half_y = (rows * cut_y + (rows - 1) * space_y) // 2
        bottom, _, top = values['LAYERS']
        for layer, enclosure_x, enclosure_y, shift_x, shift_y in (
                (bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                (top, top_x, top_y, offsets[2], offsets[3])):
            x = origin_x + shift_x
            y = origin_y + shift_y
            shapes.append((layer, x - half_x - enclosure_x, y - half_y - enclosure_y,
                           x + half_x + enclosure_x, y + half_y + enclosure_y))
    return shapes


def orient(shape, direction):
    layer, x1, y1, x2, y2 = shape
    corners = [(x1, y1), (x2, y2)]
    turn = {
        'N': lambda x, y: (x, y), 'S': lambda x, y: (-x, -y),
        'W': lambda x, y: (-y, x), 'E': lambda x, y: (y, -x),
        'FN': lambda x, y: (-x, y), 'FS': lambda x, y: (x, -y),
        'FW': lambda x, y: (y, x), 'FE': lambda x, y: (-y, -x),
    }[direction]
    (a, b), (c, d) = (turn(x, y) for x, y in corners)
    return (layer, min(a, c), min(b, d), max(a, c), max(b, d))


class Design:
    def __init__(self, path, lefs):
        self.path = path
        self.layer_microns, self.lef_vias = read_lef(lefs)
        self.units = None
        self.vias = {}
        self.rules = {}
        self.nets_seen = 0
        self.clock_nets = set()

    def dbu(self, microns):
        value = microns * self.units
        if abs(value - round(value)) > 1e-6:
            raise Unreadable(f'{microns} um is not a whole number of DEF units')
        return round(value)

    def start_units(self, units):
        self.units = units
        self.widths = {layer: self.dbu(microns) for layer, microns in self.layer_microns.items()}
        for name, shapes in self.lef_vias.items():
            self.vias[name] = [(layer, *(self.dbu(value) for value in box)) for layer, *box in shapes]

    def read_vias(self, text):
        words = TOKEN.findall(text)
        self.vias[words[1]] = def_via(words[1], plus_groups(words[2:-1]))

    def read_rule(self, text):
        words = TOKEN.findall(text)
        layers = {}
        for group in plus_groups(words[2:-1]):
            if group[0] != 'LAYER':
                raise Unreadable(f'non-default rule {words[1]}: + {group[0]} is not read')
            values = dict(zip(group[2::2], group[3::2]))
            if set(values) - {'WIDTH', 'SPACING', 'WIREEXT'} or 'WIDTH' not in values:
                raise Unreadable(f'non-default rule {words[1]} layer {group[1]}: {" ".join(group[2:])}')
            layers[group[1]] = {key: int(value) for key, value in values.items()}
        self.rules[words[1]] = layers


# Regular wiring of one net as (layer, rule, x1, y1, x2, y2), rule None where the default applies

def point(words, index, last):
    close = words.index(')', index)
    values = words[index + 1:close]
    if len(values) not in (2, 3) or last is None and '*' in values[:2]:
        raise Unreadable(f'point ( {" ".join(values)} )')
    x = last[0] if values[0] == '*' else int(values[0])
    y = last[1] if values[1] == '*' else int(values[1])
    return (x, y, int(values[2]) if len(values) == 3 else None), close + 1


def net_shapes(words, design):
    name = words[1]
    net_rule = None
    routing = []
    for group in plus_groups(words[2:-1]):
        if group[0] in ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD'):
            routing.append(group[1:])
        elif group[0] == 'NONDEFAULTRULE':
            net_rule = group[1]
        elif group[0] not in ('USE', 'SOURCE', 'WEIGHT'):
            raise Unreadable(f'net {name}: + {group[0]} is not read')
    if net_rule is not None and net_rule not in design.rules:
        raise Unreadable(f'net {name}: rule {net_rule} is not among the NONDEFAULTRULES')
    shapes = []
    for clause in routing:
        for piece in ' '.join(clause).split(' NEW '):
            shapes += wiring(piece.split(), design, net_rule, name)
    return net_rule, shapes


def wiring(words, design, net_rule, name):
    if not words or words[0] not in design.widths:
        raise Unreadable(f'net {name}: routing on {words[0] if words else "no layer"}')
    layer = words[0]
    index = 1
    rule = net_rule
    if index < len(words) and words[index] == 'TAPER':
        rule = None
        index += 1
    elif index < len(words) and words[index] == 'TAPERRULE':
        rule = words[index + 1]
        if rule not in design.rules:
            raise Unreadable(f'net {name}: taper rule {rule} is not among the NONDEFAULTRULES')
        index += 2
    shapes = []
    last = None
    while index < len(words):
        word = words[index]
        if word == '(':
            here, index = point(words, index, last)
            if last is not None:
                shapes.append(segment(layer, rule, last, here, design, name))
            last = here
        elif word == 'RECT':
            if last is None or words[index + 1] != '(' or words[index + 6] != ')':
                raise Unreadable(f'net {name}: RECT on {layer} without its point or four offsets')
            dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
            shapes.append((layer, rule, last[0] + min(dx1, dx2), last[1] + min(dy1, dy2),
                           last[0] + max(dx1, dx2), last[1] + max(dy1, dy2)))
            index += 7
        elif word == 'MASK':
            index += 2
        elif word == 'VIRTUAL':
            last, index = point(words, index + 1, last)
        elif word in design.vias:
            if last is None:
                raise Unreadable(f'net {name}: via {word} without a point')
            direction = 'N'
            if index + 1 < len(words) and words[index + 1] in ORIENTS:
                direction = words[index + 1]
                index += 1
            metal = [orient(shape, direction) for shape in design.vias[word] if shape[0] in design.widths]
            if layer not in [shape[0] for shape in metal]:
                raise Unreadable(f'net {name}: via {word} has no metal on {layer}')
            for via_layer, x1, y1, x2, y2 in metal:
                shapes.append((via_layer, rule, last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2))
            others = [shape[0] for shape in metal if shape[0] != layer]
            if len(others) == 1:
                layer = others[0]
            index += 1
        else:
            raise Unreadable(f'net {name}: routing word {word} on {layer} is not read')
    return shapes


def segment(layer, rule, start, end, design, name):
    width = design.widths[layer]
    extension = None
    if rule is not None and layer in design.rules[rule]:
        width = design.rules[rule][layer]['WIDTH']
        extension = design.rules[rule][layer].get('WIREEXT')
    if extension is None:
        if width % 2:
            raise Unreadable(f'net {name}: {layer} width {width} is odd, so half of it is no whole DEF unit')
        extension = width // 2
    (x1, y1, start_extension), (x2, y2, end_extension) = start, end
    start_extension = extension if start_extension is None else start_extension
    end_extension = extension if end_extension is None else end_extension
    half = width // 2
    if (x1, y1) == (x2, y2):
        return (layer, rule, x1 - half, y1 - half, x1 + half, y1 + half)
    if x1 != x2 and y1 != y2:
        raise Unreadable(f'net {name}: diagonal {layer} segment ( {x1} {y1} ) ( {x2} {y2} )')
    if y1 == y2:
        if x1 > x2:
            x1, x2, start_extension, end_extension = x2, x1, end_extension, start_extension
        return (layer, rule, x1 - start_extension, y1 - half, x2 + end_extension, y1 + width - half)
    if y1 > y2:
        y1, y2, start_extension, end_extension = y2, y1, end_extension, start_extension
    return (layer, rule, x1 - half, y1 - start_extension, x1 + width - half, y2 + end_extension)


# Whole DEF

def read_design(path, lefs, changed, clock_rule=None, clock_nets=()):
    design = Design(path, lefs)
    changed_shapes = {}
    rule_shapes = []
    rule_nets = set()
    with open(path) as source:
        lines = iter(source)
        for line in lines:
            head = line.split(None, 1)[0] if line.strip() else ''
            if head == 'UNITS':
                match = re.match(r'\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;', line)
                if not match:
                    raise Unreadable(f'{path}: bad UNITS line')
                design.start_units(int(match.group(1)))
                continue
            if head not in ('VIAS', 'NONDEFAULTRULES', 'NETS'):
                continue
            if design.units is None:
                raise Unreadable(f'{path}: {head} before UNITS DISTANCE MICRONS')
            section = statements(itertools.chain([line], lines), head, path)
            for text in section:
                if head == 'VIAS':
                    design.read_vias(text)
                elif head == 'NONDEFAULTRULES':
                    design.read_rule(text)
                else:
                    design.nets_seen += 1
                    name = text.split(None, 2)[1]
                    unruled_clock = any(fnmatch.fnmatchcase(name, pattern) for pattern in clock_nets)
                    if unruled_clock and ('NONDEFAULTRULE' in text or re.search(r'\+\s+USE\s+CLOCK\b', text) is None):
                        raise Unreadable(f'{path}: net {name} is named by --clock-net but is no clock net drawn '
                                         'without a rule')
                    if name not in changed and 'NONDEFAULTRULE' not in text and not unruled_clock:
                        continue
                    words = TOKEN.findall(text)
                    if words.count(';') != 1 or words[-1] != ';':
                        raise Unreadable(f'{path}: net {name} has a stray ";"')
                    rule, shapes = net_shapes(words, design)
                    if name in changed:
                        if name in changed_shapes:
                            raise Unreadable(f'{path}: net {name} appears twice')
                        changed_shapes[name] = shapes
                    if unruled_clock and name not in changed:
                        if clock_rule not in design.rules:
                            raise Unreadable(f'{path}: clock rule {clock_rule} is not among the NONDEFAULTRULES')
                        # A clock net drawn without a rule is held to the clock rule's spacing
                        shapes = [(layer, clock_rule, *box) for layer, _, *box in shapes]
                        design.clock_nets.add(name)
                    for layer, shape_rule, x1, y1, x2, y2 in shapes:
                        if shape_rule is None:
                            continue
                        spacing = design.rules[shape_rule].get(layer, {}).get('SPACING')
                        if spacing is not None:
                            rule_shapes.append((name, layer, spacing, x1, y1, x2, y2))
                            rule_nets.add(name)
    if design.units is None:
        raise Unreadable(f'{path}: no UNITS DISTANCE MICRONS')
    if clock_nets and not design.clock_nets:
        raise Unreadable(f'{path}: no net matches --clock-net {" ".join(clock_nets)}')
    if not design.nets_seen:
        raise Unreadable(f'{path}: no NETS section')
    return design, changed_shapes, rule_shapes, rule_nets


def gap(a, b):
    dx = max(0, b[0] - a[2], a[0] - b[2])
    dy = max(0, b[1] - a[3], a[1] - b[3])
    return math.hypot(dx, dy)


def middle(a, b):
    def axis(low1, high1, low2, high2):
        if high1 < low2:
            return (high1 + low2) / 2
        if high2 < low1:
            return (high2 + low1) / 2
        return (max(low1, low2) + min(high1, high2)) / 2
    return axis(a[0], a[2], b[0], b[2]), axis(a[1], a[3], b[1], b[3])


def check(arguments):
    with open(arguments.nets) as listing:
        changed = [line.split('#')[0].strip() for line in listing]
    changed = list(dict.fromkeys(name for name in changed if name))
    if not changed:
        raise Unreadable(f'{arguments.nets} names no net')

    if bool(arguments.clock_rule) != bool(arguments.clock_net):
        raise Unreadable('--clock-rule and --clock-net go together')
    design, changed_shapes, rule_shapes, rule_nets = read_design(arguments.design, arguments.lef, set(changed),
                                                                 arguments.clock_rule, arguments.clock_net)
    missing = [name for name in changed if name not in changed_shapes]
    if missing:
        raise Unreadable('changed nets not among the NETS: ' + ' '.join(missing))
    unrouted = [name for name in changed if not changed_shapes[name]]
    if unrouted:
        raise Unreadable('changed nets without wiring: ' + ' '.join(unrouted))
    if not rule_shapes:
        raise Unreadable(f'{arguments.design}: no net has wiring under a non-default rule, so there is nothing to '
                         'measure against')

    cell = round(GRID * design.units)
    grid = defaultdict(list)
    reach = {}
    for index, (name, layer, spacing, x1, y1, x2, y2) in enumerate(rule_shapes):
        reach[layer] = max(reach.get(layer, 0), spacing)
        for column in range(x1 // cell, x2 // cell + 1):
            for row in range(y1 // cell, y2 // cell + 1):
                grid[layer, column, row].append(index)

    window = round(REPORT_RANGE * design.units)
    violations = []
    smallest = {}
    shape_count = 0
    for name in changed:
        for layer, _, x1, y1, x2, y2 in changed_shapes[name]:
            shape_count += 1
            box = (x1, y1, x2, y2)
            halo = max(window, reach.get(layer, 0))
            near = set()
            for column in range((x1 - halo) // cell, (x2 + halo) // cell + 1):
                for row in range((y1 - halo) // cell, (y2 + halo) // cell + 1):
                    near.update(grid.get((layer, column, row), ()))
            for index in near:
                other, _, spacing, *other_box = rule_shapes[index]
                if other == name:
                    continue
                distance = gap(box, other_box)
                if layer not in smallest or distance < smallest[layer][0]:
                    smallest[layer] = (distance, name, other, middle(box, other_box))
                if distance < spacing:
                    violations.append((name, layer, middle(box, other_box), distance, other, spacing))

    units = design.units
    print(f'checked {len(changed)} changed nets, {shape_count} shapes, against {len(rule_shapes)} '
          f'shapes of {len(rule_nets)} nets drawn with a non-default rule'
          + (f', {len(design.clock_nets)} of them held to {arguments.clock_rule}' if arguments.clock_rule else ''))
    for layer in sorted(design.widths, key=list(design.widths).index):
        if layer in smallest:
            distance, name, other, (x, y) = smallest[layer]
            print(f'{layer:4} smallest gap {distance / units:.3f} um ({distance:g}) between {name} and {other} '
                  f'at ( {x / units:.3f} {y / units:.3f} )')
        elif any(shape[0] == layer for shapes in changed_shapes.values() for shape in shapes):
            print(f'{layer:4} no shape under a non-default rule within {REPORT_RANGE:.3f} um')
    for name, layer, (x, y), distance, other, spacing in violations:
        print(f'FAIL  {name} on {layer} at ( {x / units:.3f} {y / units:.3f} ): gap {distance / units:.4f} um to '
              f'{other}, which needs {spacing / units:.3f} um')
    if violations:
        print(f'clock spacing failed: {len(violations)} violations')
        return 1
    print('clock spacing passed')
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--def', dest='design', required=True, help='routed DEF, such as final.def')
    parser.add_argument('--lef', action='append', required=True, help='technology LEF (repeat for more)')
    parser.add_argument('--nets', required=True, help='changed nets, one a line')
    parser.add_argument('--clock-rule', help='non-default rule whose spacing the clock nets of --clock-net keep')
    parser.add_argument('--clock-net', action='append', default=[], metavar='PATTERN',
                        help='clock nets drawn without a rule that keep the spacing of --clock-rule (glob, repeat)')
    arguments = parser.parse_args()
    try:
        return check(arguments)
    except (Unreadable, OSError, ValueError, IndexError, KeyError) as problem:
        print(f'FAIL  cannot check: {problem}')
        return 2


if __name__ == '__main__':
    sys.exit(main())
