#!/usr/bin/env python3
"""Route a few nets of a routed DEF while every other net keeps its metal.

hold writes a DEF for a scratch routing session, in which every net but the changed ones is a
special net with exactly its old shapes, so the router cannot move it. Beside it (NAME_ndr.txt) go
the held shapes that were drawn with a non-default rule, whose spacing the session keeps, and with
--clock-rule those of the held clock nets named by --clock-net that were drawn without a rule, listed
under that rule. splice
takes the changed nets' routing from the routed scratch DEF into the patched DEF and checks that
nothing else moved.
"""
import argparse
import fnmatch
import os
import re
import sys
from collections import Counter

TOKEN = re.compile(r'"[^"]*"|[;()]|[^\s;()]+')
ROUTING = ('ROUTED', 'FIXED', 'COVER')


class Unhandled(Exception):
    pass


# LEF: default widths and the routing layers of each via

def lef_tokens(text):
    return [word for word in re.findall(r'"[^"]*"|#[^\n]*|;|[^\s;]+', text) if not word.startswith('#')]


def lef_statements(words):
    statements = [[]]
    for word in words:
        if word == ';':
            statements.append([])
        else:
            statements[-1].append(word)
    return [statement for statement in statements if statement]


def lef_blocks(path, error):
    """LAYER and VIA blocks of a LEF file as (kind, name, statements), each statement a list of words"""
    with open(path) as lef:
        words = lef_tokens(lef.read())
    index = 0
    while index < len(words):
        word = words[index]
        if word in ('LAYER', 'VIA', 'VIARULE', 'MACRO', 'SITE', 'NONDEFAULTRULE'):
            name = words[index + 1]
            end = index + 2
            while end + 1 < len(words) and not (words[end] == 'END' and words[end + 1] == name):
                end += 1
            if end + 1 >= len(words):
                raise error(f'{path}: {word} {name} has no END')
            if word in ('LAYER', 'VIA'):
                body = words[index + 2:end]
                if word == 'VIA' and body and body[0].upper() == 'DEFAULT':
                    body = body[1:]
                yield word, name, lef_statements(body)
            index = end + 2
        elif word in ('UNITS', 'PROPERTYDEFINITIONS', 'SPACING', 'BEGINEXT'):
            closing = 'ENDEXT' if word == 'BEGINEXT' else word
            index += 1
            while index < len(words) and not (words[index] == 'END' and words[index + 1] == closing) \
                    and words[index] != closing:
                index += 1
            if index >= len(words):
                raise error(f'{path}: {word} has no end')
            index += 1 if words[index] == closing else 2
        elif word == 'END' and index + 1 < len(words) and words[index + 1] == 'LIBRARY':
            break
        else:
            while index < len(words) and words[index] != ';':
                index += 1
            index += 1


def read_lef(paths):
    widths = {}
    via_layers = {}
    for path in paths:
        for kind, name, statements in lef_blocks(path, Unhandled):
            if kind == 'LAYER':
                types = [s[1] for s in statements if s[0] == 'TYPE']
                if types and types[0] == 'ROUTING':
                    if any(s[0] == 'WIREEXTENSION' for s in statements):
                        raise Unhandled(f'LEF layer {name} has a WIREEXTENSION')
                    width = [s[1] for s in statements if s[0] == 'WIDTH' and len(s) == 2]
                    if len(width) != 1:
                        raise Unhandled(f'LEF layer {name} has no single default WIDTH')
                    widths[name] = float(width[0])
            else:
                via_layers[name] = [s[1] for s in statements if s[0] == 'LAYER']
                via_layers[name] += [layer for s in statements if s[0] == 'LAYERS' for layer in s[1:]]
    return widths, via_layers


# DEF sections and statements

class Def:
    def __init__(self, path):
        with open(path) as source:
            self.text = source.read()
        units = re.search(r'^UNITS DISTANCE MICRONS (\d+)\s*;', self.text, re.M)
        if not units:
            raise Unhandled(f'{path}: no UNITS DISTANCE MICRONS')
        self.units = int(units.group(1))
        self.path = path

    def section(self, name):
        """Span of the section's body (after its header line, before END), or None"""
        head = re.search(rf'^{name} (\d+) ;[^\n]*\n', self.text, re.M)
        if not head:
            return None
        end = re.compile(rf'^END {name}\b', re.M).search(self.text, head.end())
        if not end:
            raise Unhandled(f'{self.path}: {name} has no END')
        return head, head.end(), end.start()

    def statements(self, name):
        """(name, start, end, words) for each statement of a section, ends after the closing ;"""
        found = self.section(name)
        if not found:
            return []
        head, start, stop = found
        result = []
        position = start
        begin = None
        while position < stop:
            line_end = self.text.find('\n', position, stop)
            line_end = stop if line_end < 0 else line_end + 1
            line = self.text[position:line_end]
            if begin is None:
                if line.strip():
                    if not line.lstrip().startswith('- '):
                        raise Unhandled(f'{self.path}: {name} statement does not start with "-": {line.strip()[:80]}')
                    begin = position
            if begin is not None and line.rstrip().endswith(';'):
                end = position + len(line.rstrip())
                words = TOKEN.findall(self.text[begin:end])
                if words.count(';') != 1 or words[-1] != ';':
                    raise Unhandled(f'{self.path}: {name} statement at {words[1]} has a stray ";"')
                result.append((words[1], begin, end, words))
                begin = None
            position = line_end
        if begin is not None:
            raise Unhandled(f'{self.path}: {name} ends inside a statement')
        if len(result) != int(head.group(1)):
            raise Unhandled(f'{self.path}: {name} says {head.group(1)} and holds {len(result)}')
        return result


def clauses(words):
    """Split a statement's words (without - name and ;) into its connections and + clauses"""
    connections = []
    index = 0
    while index < len(words) and words[index] == '(':
        close = words.index(')', index)
        connections.append(words[index:close + 1])
        index = close + 1
    groups = []
    for word in words[index:]:
        if word == '+':
            groups.append([])
        elif not groups:
            raise Unhandled(f'word {word} outside a + clause')
        else:
            groups[-1].append(word)
    return connections, groups


def def_vias(design, via_layers, routing_layers):
    layers = dict(via_layers)
    for name, start, end, words in design.statements('VIAS'):
        _, groups = clauses(words[2:-1])
        names = []
        for group in groups:
            if group[0] == 'LAYERS':
                names += [group[1], group[3]]
            elif group[0] in ('RECT', 'POLYGON'):
                names.append(group[1])
        layers[name] = [layer for layer in dict.fromkeys(names)]
    return {name: [layer for layer in names if layer in routing_layers] for name, names in layers.items()}


def def_rules(design):
    rules = {}
    spacings = {}
    for name, start, end, words in design.statements('NONDEFAULTRULES'):
        _, groups = clauses(words[2:-1])
        layers = {}
        for group in groups:
            if group[0] != 'LAYER':
                continue
            values = dict(zip(group[2::2], group[3::2]))
            if set(values) - {'WIDTH', 'SPACING', 'WIREEXT'}:
                raise Unhandled(f'non-default rule {name} layer {group[1]}: {" ".join(group)}')
            layers[group[1]] = (int(values['WIDTH']), int(values['WIREEXT']) if 'WIREEXT' in values else None)
            if 'SPACING' in values:
                spacings[name, group[1]] = int(values['SPACING'])
        rules[name] = layers
    return rules, spacings


class Tech:
    def __init__(self, lefs, design):
        widths, via_layers = read_lef(lefs)
        self.widths = {}
        for layer, microns in widths.items():
            dbu = microns * design.units
            if abs(dbu - round(dbu)) > 1e-6:
                raise Unhandled(f'layer {layer} width {microns} is not a whole number of DEF units')
            self.widths[layer] = round(dbu)
        self.vias = def_vias(design, via_layers, self.widths)
        self.rules, self.spacings = def_rules(design)

    def via_other_layer(self, via, layer):
        layers = self.vias.get(via)
        if not layers or len(layers) != 2 or layer not in layers:
            raise Unhandled(f'via {via} does not join {layer} to one other routing layer')
        return layers[1] if layers[0] == layer else layers[0]


# Regular wiring as shapes: ('path', layer, width, x1, y1, x2, y2) with the ends already extended,
# ('rect', layer, x1, y1, x2, y2), and ('via', name, x, y)

def point(words, index, last):
    close = words.index(')', index)
    values = words[index + 1:close]
    if len(values) not in (2, 3):
        raise Unhandled(f'point ( {" ".join(values)} )')
    x = last[0] if values[0] == '*' else int(values[0])
    y = last[1] if values[1] == '*' else int(values[1])
    extension = int(values[2]) if len(values) == 3 else None
    return (x, y, extension), close + 1


def extended_path(layer, width, start, end, default_extension):
    x1, y1, extension1 = start
    x2, y2, extension2 = end
    extension1 = default_extension if extension1 is None else extension1
    extension2 = default_extension if extension2 is None else extension2
    if (x1, y1) == (x2, y2):
        raise Unhandled(f'zero-length {layer} segment at ( {x1} {y1} )')
    if x1 != x2 and y1 != y2:
        raise Unhandled(f'diagonal {layer} segment ( {x1} {y1} ) ( {x2} {y2} )')
    if y1 == y2:
        if x1 > x2:
            x1, x2, extension1, extension2 = x2, x1, extension2, extension1
        return ('path', layer, width, x1 - extension1, y1, x2 + extension2, y2)
    if y1 > y2:
        y1, y2, extension1, extension2 = y2, y1, extension2, extension1
    return ('path', layer, width, x1, y1 - extension1, x2, y2 + extension2)


def regular_shapes(words, tech, rule, rules=None):
    """Shapes of one regular routing clause (the words after ROUTED, FIXED or COVER). Where rules is
    a list, the rule each shape was drawn with (None for the default) is appended to it."""
    shapes = []
    index = 0
    while index < len(words):
        layer = words[index]
        if layer not in tech.widths:
            raise Unhandled(f'routing on unknown layer {layer}')
        index += 1
        taper = None
        if index < len(words) and words[index] == 'TAPER':
            taper = 'TAPER'
            index += 1
        elif index < len(words) and words[index] == 'TAPERRULE':
            taper = words[index + 1]
            index += 2
        last = None
        while index < len(words) and words[index] != 'NEW':
            word = words[index]
            width, wire_extension = tech.widths[layer], None
            named = rule if taper is None else (None if taper == 'TAPER' else taper)
            if named:
                if named not in tech.rules or layer not in tech.rules[named]:
                    raise Unhandled(f'rule {named} has no width for {layer}')
                width, wire_extension = tech.rules[named][layer]
            if width % 2 and wire_extension is None:
                raise Unhandled(f'{layer} width {width} is odd, so half of it is no whole DEF unit')
            count = len(shapes)
            if word == '(':
                here, index = point(words, index, last)
                if last is not None:
                    shapes.append(extended_path(layer, width, last, here,
                                                width // 2 if wire_extension is None else wire_extension))
                last = here
            elif word == 'RECT':
                if last is None or words[index + 1] != '(' or words[index + 6] != ')':
                    raise Unhandled(f'RECT patch on {layer} without its point or four offsets')
                dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
                shapes.append(('rect', layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
                index += 7
            elif word in tech.vias:
                if last is None:
                    raise Unhandled(f'via {word} without a point')
                if index + 1 < len(words) and words[index + 1] not in ('(', 'NEW', 'RECT') and words[index + 1] not in tech.vias:
                    raise Unhandled(f'via {word} with {words[index + 1]} (an orientation or mask)')
                shapes.append(('via', word, last[0], last[1], layer))
                layer = tech.via_other_layer(word, layer)
                last = (last[0], last[1], None)
                index += 1
            else:
                raise Unhandled(f'routing word {word} on {layer}')
            if rules is not None:
                rules += [named] * (len(shapes) - count)
        index += 1
    return shapes


# Special wiring as the same shapes; paths of special wiring have flush ends

def special_shapes(words, tech):
    """Shapes of one special routing clause, the words after ROUTED, FIXED or COVER"""
    shapes = []
    index = 0
    while index < len(words):
        layer = words[index]
        width = int(words[index + 1])
        index += 2
        while index < len(words) and words[index] == '+':
            if words[index + 1] == 'SHAPE':
                index += 3
            else:
                raise Unhandled(f'special routing option + {words[index + 1]}')
        last = None
        while index < len(words) and words[index] != 'NEW':
            word = words[index]
            if word == '(':
                here, index = point(words, index, last)
                if last is not None:
                    shapes.append(extended_path(layer, width, last, here, 0))
                last = here
            elif word in tech.vias:
                if last is None:
                    raise Unhandled(f'via {word} without a point')
                index += 1
                if index < len(words) and words[index] == 'DO':
                    columns, rows = int(words[index + 1]), int(words[index + 3])
                    step_x, step_y = int(words[index + 5]), int(words[index + 6])
                    for column in range(columns):
                        for row in range(rows):
                            shapes.append(('via', word, last[0] + column * step_x, last[1] + row * step_y, layer))
                    index += 7
                else:
                    shapes.append(('via', word, last[0], last[1], layer))
            else:
                raise Unhandled(f'special routing word {word} on {layer}')
        index += 1
    return shapes


def normal(shapes):
    """Shapes as rectangles and via places, for comparison, in half DEF units"""
    result = Counter()
    for shape in shapes:
        if shape[0] == 'path':
            _, layer, width, x1, y1, x2, y2 = shape
            if y1 == y2:
                result[(layer, 2 * x1, 2 * y1 - width, 2 * x2, 2 * y2 + width)] += 1
            else:
                result[(layer, 2 * x1 - width, 2 * y1, 2 * x2 + width, 2 * y2)] += 1
        elif shape[0] == 'rect':
            _, layer, x1, y1, x2, y2 = shape
            result[(layer, 2 * min(x1, x2), 2 * min(y1, y2), 2 * max(x1, x2), 2 * max(y1, y2))] += 1
        else:
            result[shape[:4]] += 1
    return result


def describe(shapes):
    text = []
    for shape in sorted(shapes)[:2]:
        if len(shape) == 5:
            layer, x1, y1, x2, y2 = shape
            text.append(f'{layer} ( {x1 / 2:g} {y1 / 2:g} ) ( {x2 / 2:g} {y2 / 2:g} )')
        else:
            text.append(f'{shape[1]} at ( {shape[2]} {shape[3]} )')
    return ', '.join(text) if text else 'nothing'


class Net:
    """A NETS statement: its connections, the non-routing clauses and the routing clauses"""
    def __init__(self, words):
        self.name = words[1]
        self.connections, groups = clauses(words[2:-1])
        self.options = []
        self.routing = []
        self.rule = None
        for group in groups:
            if group[0] in ROUTING:
                self.routing.append(group)
            elif group[0] == 'NONDEFAULTRULE':
                self.rule = group[1]
            elif group[0] in ('USE', 'SOURCE', 'WEIGHT'):
                self.options.append(group)
            else:
                raise Unhandled(f'net {self.name}: clause + {" ".join(group[:3])}')

    def shapes(self, tech, rules=None):
        shapes = []
        for group in self.routing:
            try:
                shapes += regular_shapes(group[1:], tech, self.rule, rules)
            except (Unhandled, ValueError, IndexError) as problem:
                raise Unhandled(f'net {self.name}: {problem}')
        return shapes


class SpecialNet:
    def __init__(self, words, tech):
        self.name = words[1]
        self.connections, groups = clauses_special(words[2:-1])
        self.shapes = []
        for group in groups:
            try:
                if group[0] in ROUTING:
                    self.shapes += special_shapes(group[1:], tech)
                elif group[0] == 'SHIELD':
                    self.shapes += special_shapes(group[2:], tech)
                elif group[0] == 'RECT':
                    values = [int(word) for word in group[2:] if word not in ('(', ')')]
                    self.shapes.append(('rect', group[1], *values))
                elif group[0] in ('USE', 'SOURCE', 'WEIGHT', 'FIXEDBUMP', 'ORIGINAL', 'PATTERN', 'ESTCAP', 'VOLTAGE'):
                    continue
                else:
                    raise Unhandled(f'clause + {" ".join(group[:3])}')
            except (Unhandled, ValueError, IndexError) as problem:
                raise Unhandled(f'special net {self.name}: {problem}')


def clauses_special(words):
    """As clauses, but + SHAPE, + STYLE and + MASK stay inside their routing clause"""
    connections, groups = clauses(words)
    merged = []
    for group in groups:
        if group and group[0] in ('SHAPE', 'STYLE', 'MASK') and merged and merged[-1][0] in ROUTING + ('SHIELD',):
            merged[-1] += ['+'] + group
        else:
            merged.append(group)
    return connections, merged


def read_names(path):
    with open(path) as listing:
        names = [line.split('#')[0].strip() for line in listing]
    names = [name for name in names if name]
    if not names:
        raise Unhandled(f'{path} names no net')
    return names


# hold

def rule_shape_text(name, rule, shape):
    if shape[0] == 'via':
        return f'via {rule} {name} {shape[1]} {shape[2]} {shape[3]}'
    if shape[0] == 'rect':
        _, layer, x1, y1, x2, y2 = shape
        return f'rect {rule} {name} {layer} {min(x1, x2)} {min(y1, y2)} {max(x1, x2)} {max(y1, y2)}'
    _, layer, width, x1, y1, x2, y2 = shape
    low, high = width // 2, width - width // 2
    if y1 == y2:
        return f'rect {rule} {name} {layer} {x1} {y1 - low} {x2} {y2 + high}'
    return f'rect {rule} {name} {layer} {x1 - low} {y1} {x2 + high} {y2}'


def special_text(net, shapes, style):
    lines = [f'    - {net.name} ' + ' '.join(' '.join(connection) for connection in net.connections)]
    lines[0] = lines[0].rstrip()
    for option in net.options:
        lines[0] += ' + ' + ' '.join(option)
    first = True
    for shape in shapes:
        if shape[0] == 'rect':
            continue
        lead = f'+ {style}' if first else 'NEW'
        first = False
        if shape[0] == 'path':
            _, layer, width, x1, y1, x2, y2 = shape
            lines.append(f'      {lead} {layer} {width} ( {x1} {y1} ) ( {x2} {y2} )')
        else:
            lines.append(f'      {lead} {shape[4]} 0 ( {shape[2]} {shape[3]} ) {shape[1]}')
    for shape in shapes:
        if shape[0] == 'rect':
            _, layer, x1, y1, x2, y2 = shape
            lines.append(f'      + RECT {layer} ( {min(x1, x2)} {min(y1, y2)} ) ( {max(x1, x2)} {max(y1, y2)} )')
    return '\n'.join(lines) + ' ;\n'


def hold(arguments):
    design = Def(arguments.design)
    tech = Tech(arguments.lef, design)
    changed = set(read_names(arguments.nets))
    statements = design.statements('NETS')
    names = {statement[0] for statement in statements}
    missing = sorted(changed - names)
    if missing:
        raise Unhandled('changed nets not in NETS: ' + ' '.join(missing))

    held = []
    kept = []
    spaced = []
    spaced_nets = 0
    unruled_clocks = []
    if bool(arguments.clock_rule) != bool(arguments.clock_net):
        raise Unhandled('--clock-rule and --clock-net go together')
    if arguments.clock_rule and arguments.clock_rule not in tech.rules:
        raise Unhandled(f'clock rule {arguments.clock_rule} is not among the NONDEFAULTRULES')
    for name, start, end, words in statements:
        net = Net(words)
        if name in changed:
            kept.append(net)
            continue
        if len({group[0] for group in net.routing}) > 1:
            raise Unhandled(f'net {name} mixes {" and ".join(group[0] for group in net.routing)} wiring')
        rules = []
        shapes = net.shapes(tech, rules)
        style = net.routing[0][0] if net.routing else 'ROUTED'
        held.append(special_text(net, shapes, style))
        lines = [rule_shape_text(name, rule, shape) for shape, rule in zip(shapes, rules) if rule is not None]
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.clock_net):
            # A clock tree built by hand has no rule; its nets keep the clock rule's spacing all the same
            if ['USE', 'CLOCK'] not in net.options or net.rule is not None:
                raise Unhandled(f'net {name} is named by --clock-net but is no clock net drawn without a rule')
            lines = [rule_shape_text(name, arguments.clock_rule, shape) for shape in shapes]
            unruled_clocks.append(name)
        spaced += lines
        spaced_nets += bool(lines)

    if arguments.clock_rule and not unruled_clocks:
        raise Unhandled(f'no held net matches --clock-net {" ".join(arguments.clock_net)}')

    special = design.section('SPECIALNETS')
    nets_head, nets_start, nets_stop = design.section('NETS')
    out = []
    if special:
        head, start, stop = special
        count = int(head.group(1)) + len(held)
        out.append(design.text[:head.start()])
        out.append(f'SPECIALNETS {count} ;\n')
        out.append(design.text[start:stop])
        out.extend(held)
        out.append(design.text[stop:nets_head.start()])
    else:
        out.append(design.text[:nets_head.start()])
        out.append(f'SPECIALNETS {len(held)} ;\n')
        out.extend(held)
        out.append('END SPECIALNETS\n')
    out.append(f'NETS {len(kept)} ;\n')
    for net in kept:
        text = f'    - {net.name} ' + ' '.join(' '.join(connection) for connection in net.connections)
        text = text.rstrip()
        if net.rule:
            text += f' + NONDEFAULTRULE {net.rule}'
        for option in net.options:
            text += ' + ' + ' '.join(option)
        out.append(text + ' ;\n')
    out.append(design.text[nets_stop:])

    # Held wiring loses its non-default rule, so the scratch session rebuilds the rule's spacing from
    # this list. It is written ahead of the held DEF, which then never stands beside an older list.
    rule_shapes = os.path.splitext(arguments.output)[0] + '_ndr.txt'
    with open(rule_shapes, 'w') as listing:
        listing.write('# held wiring drawn with a non-default rule, in DEF units\n')
        for (rule, layer), spacing in sorted(tech.spacings.items()):
            listing.write(f'spacing {rule} {layer} {spacing}\n')
        listing.writelines(line + '\n' for line in spaced)
    with open(arguments.output, 'w') as result:
        result.write(''.join(out))
    print(f'held {len(held)} nets as special nets, left {len(kept)} to route, in {arguments.output}')
    print(f'{len(spaced)} shapes of {spaced_nets} held nets keep a non-default rule, in {rule_shapes}')
    if arguments.clock_rule:
        print(f'{len(unruled_clocks)} held clock nets without a rule keep the spacing of {arguments.clock_rule}: '
              f'{" ".join(unruled_clocks)}')
    return 0


# splice

def routing_span(text):
    """Start and end offsets of the routing clauses of one NETS statement, or None"""
    spans = []
    for match in re.finditer(r'\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b', text):
        following = re.compile(r'\+\s+[A-Z]|;\s*$').search(text, match.end())
        spans.append((match.start(), following.start()))
    if not spans:
        return None
    return spans[0][0], spans[-1][1]


def compare_text(patched, result, changed):
    """Differences of result from patched outside the changed nets' NETS statements"""
    failures = []
    _, patched_start, patched_stop = patched.section('NETS')
    _, result_start, result_stop = result.section('NETS')
    if result.text[:result_start] != patched.text[:patched_start] or \
            result.text[result_stop:] != patched.text[patched_stop:]:
        failures.append('text outside NETS differs from the patched DEF')
    patched_nets = patched.statements('NETS')
    result_nets = {name: (start, end) for name, start, end, words in result.statements('NETS')}
    if list(result_nets) != [name for name, *_ in patched_nets]:
        failures.append('NETS differ from the patched DEF in names or order')
    for name, start, end, words in patched_nets:
        if name in changed:
            continue
        if name not in result_nets:
            failures.append(f'{name}: missing from NETS')
        elif result.text[slice(*result_nets[name])] != patched.text[start:end]:
            failures.append(f'{name}: routing text differs from the patched DEF')
    return failures


def compare(arguments):
    patched = Def(arguments.patched)
    result = Def(arguments.result)
    changed = set(read_names(arguments.nets))
    failures = compare_text(patched, result, changed)
    for failure in failures:
        print(f'FAIL  {failure}')
    if failures:
        return 1
    print(f'{arguments.result} equals {arguments.patched} but for the routing of {len(changed)} changed nets')
    return 0


def splice(arguments):
    patched = Def(arguments.patched)
    routed = Def(arguments.routed)
    tech = Tech(arguments.lef, patched)
    changed = read_names(arguments.nets)
    changed_set = set(changed)
    failures = []

    patched_nets = patched.statements('NETS')
    patched_by_name = {name: (start, end, words) for name, start, end, words in patched_nets}
    missing = sorted(changed_set - set(patched_by_name))
    if missing:
        raise Unhandled('changed nets not in the patched NETS: ' + ' '.join(missing))
    routed_nets = {name: (start, end, words) for name, start, end, words in routed.statements('NETS')}

    # Changed nets' routing from the scratch DEF into the patched text
    pieces = []
    position = 0
    for name, start, end, words in patched_nets:
        if name not in changed_set:
            continue
        if name not in routed_nets:
            failures.append(f'{name}: not among the routed DEF\'s regular nets')
            continue
        routed_start, routed_end, routed_words = routed_nets[name]
        routed_text = routed.text[routed_start:routed_end]
        span = routing_span(routed_text)
        if span is None:
            failures.append(f'{name}: no routing in the routed DEF')
            continue
        routing = routed_text[span[0]:span[1]].rstrip()
        statement = patched.text[start:end]
        old = routing_span(statement)
        if old is not None:
            print(f'note  {name}: its routing in the patched DEF is replaced')
            statement = statement[:old[0]] + statement[old[1]:]
        statement = statement[:-1].rstrip() + '\n      ' + routing + ' ;'
        pieces.append(patched.text[position:start])
        pieces.append(statement)
        position = end
    pieces.append(patched.text[position:])
    result = ''.join(pieces)

    # Every other byte as in the patched DEF
    out = Def.__new__(Def)
    out.text, out.units, out.path = result, patched.units, arguments.output
    failures += compare_text(patched, out, changed_set)
    other = len(patched_by_name) - len(changed_set)
    out_nets = {name: words for name, start, end, words in out.statements('NETS')}
    routed_changed = 0
    for name in changed:
        if name not in out_nets or not Net(out_nets[name]).routing:
            failures.append(f'{name}: changed net has no routing in the result')
            continue
        try:
            Net(out_nets[name]).shapes(tech)
            routed_changed += 1
        except Unhandled as problem:
            failures.append(f'{name}: routing unreadable with the patched DEF\'s vias and rules ({problem})')

    # The scratch session must have routed against the held nets' own metal
    routed_tech = Tech(arguments.lef, routed)
    routed_special = {name: SpecialNet(words, routed_tech) for name, start, end, words in routed.statements('SPECIALNETS')}
    for name, start, end, words in patched.statements('SPECIALNETS'):
        if name not in routed_special:
            failures.append(f'{name}: special net missing from the routed DEF')
        elif normal(SpecialNet(words, tech).shapes) != normal(routed_special[name].shapes):
            failures.append(f'{name}: special net shapes differ in the routed DEF')
    held = 0
    for name, (start, end, words) in patched_by_name.items():
        if name in changed_set:
            continue
        shapes = normal(Net(words).shapes(tech))
        if name in routed_nets:
            failures.append(f'{name}: held net is a regular net in the routed DEF')
        elif name not in routed_special:
            failures.append(f'{name}: held net missing from the routed DEF')
        elif shapes != normal(routed_special[name].shapes):
            lost = shapes - normal(routed_special[name].shapes)
            gained = normal(routed_special[name].shapes) - shapes
            failures.append(f'{name}: held shapes moved in the routed DEF (lost {describe(lost)}, gained {describe(gained)})')
        else:
            held += 1

    for failure in failures:
        print(f'FAIL  {failure}')
    if failures:
        print(f'splice failed: {len(failures)} problems, {arguments.output} not written')
        return 1
    with open(arguments.output, 'w') as output:
        output.write(result)
    print(f'{routed_changed} changed nets routed, {other} other nets with their patched text, '
          f'{held} held nets with their own shapes in the routed DEF')
    print(f'spliced DEF written to {arguments.output}')
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest='command', required=True)
    hold_parser = commands.add_parser('hold', help='write the scratch DEF with every other net held')
    hold_parser.add_argument('--lef', action='append', required=True, help='technology LEF (repeat for more)')
    hold_parser.add_argument('--nets', required=True, help='changed nets, one a line')
    hold_parser.add_argument('--def', dest='design', required=True, help='patched DEF')
    hold_parser.add_argument('-o', '--output', required=True, help='held DEF; the rule list goes beside it')
    hold_parser.add_argument('--clock-rule', help='non-default rule whose spacing the clock nets of --clock-net keep')
    hold_parser.add_argument('--clock-net', action='append', default=[], metavar='PATTERN',
                             help='held clock nets drawn without a rule that keep the spacing of --clock-rule '
                             '(glob, repeat for more)')
    splice_parser = commands.add_parser('splice', help='take the changed nets\' routes into the patched DEF')
    splice_parser.add_argument('--lef', action='append', required=True, help='technology LEF (repeat for more)')
    splice_parser.add_argument('--nets', required=True, help='changed nets, one a line')
    splice_parser.add_argument('--patched', required=True, help='patched DEF')
    splice_parser.add_argument('--routed', required=True, help='routed scratch DEF')
    splice_parser.add_argument('-o', '--output', required=True)
    compare_parser = commands.add_parser('compare', help='check a DEF against the patched DEF but for the changed nets')
    compare_parser.add_argument('--nets', required=True, help='changed nets, one a line')
    compare_parser.add_argument('--patched', required=True, help='patched DEF')
    compare_parser.add_argument('--result', required=True, help='DEF to check, such as the spliced DEF')
    arguments = parser.parse_args()
    try:
        return {'hold': hold, 'splice': splice, 'compare': compare}[arguments.command](arguments)
    except (Unhandled, OSError) as problem:
        print(f'FAIL  {problem}')
        return 2


if __name__ == '__main__':
    sys.exit(main())
