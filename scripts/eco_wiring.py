#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

WIRING_STATUS = {'ROUTED', 'FIXED', 'COVER', 'NOSHIELD', 'SHIELD'}
SPECIAL_WIRING_OPTIONS = {'SHAPE', 'STYLE', 'MASK'}
ORIENTS = {'N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW'}
NUMBER = re.compile(r'-?\d+$')
NAME = re.compile(r'[^\s()*;+]+$')


class DefError(Exception):
    pass


# sections and statements

class Def:
    def __init__(self, path):
        self.path = path
        with open(path, newline='') as stream:
            self.lines = stream.readlines()
        self.sections = {}
        opened = None
        for index, line in enumerate(self.lines):
            words = line.split()
            if not words:
                continue
            if opened is None and words[0] in ('VIAS', 'NONDEFAULTRULES', 'COMPONENTS', 'PINS',
                                               'BLOCKAGES', 'SPECIALNETS', 'NETS') and len(words) >= 2:
                opened = words[0]
                self.sections[opened] = [index, None]
            elif opened is not None and words[:2] == ['END', opened]:
                self.sections[opened][1] = index
                opened = None
        if opened is not None:
            raise DefError(f'{path}: section {opened} has no END')
        units = [line for line in self.lines[:200] if line.startswith('UNITS DISTANCE MICRONS')]
        self.dbu = int(units[0].split()[3]) if units else None

    def has(self, section):
        return section in self.sections

    def statements(self, section):
        if section not in self.sections:
            raise DefError(f'{self.path}: no {section} section')
        start, end = self.sections[section]
        result = []
        first = None
        for index in range(start + 1, end):
            words = self.lines[index].split()
            if not words:
                continue
            if first is None:
                if words[0] != '-':
                    raise DefError(f'{self.path}:{index + 1}: statement expected in {section}')
                first = index
            if words[-1] == ';' or words[-1].endswith(';'):
                result.append((first, index))
                first = None
        if first is not None:
            raise DefError(f'{self.path}:{first + 1}: statement in {section} has no end')
        return result

    def text(self, first, last):
        return ''.join(self.lines[first:last + 1])


def tokens_of(text):
    return text.replace(';', ' ; ').split()


# net statements

class Net:
    def __init__(self, tokens, special, where):
        self.where = where
        self.special = special
        if len(tokens) < 3 or tokens[0] != '-' or tokens[-1] != ';':
            raise DefError(f'{where}: malformed net statement')
        self.name = tokens[1]
        position = 2
        self.connections = []
        while position < len(tokens) and tokens[position] == '(':
            if position + 3 >= len(tokens) or tokens[position + 3] != ')':
                raise DefError(f'{where}: net {self.name}: malformed connection')
            self.connections.append((tokens[position + 1], tokens[position + 2]))
            position += 4
        self.attributes = []
        self.wiring = []
        while tokens[position] != ';':
            if tokens[position] != '+' or position + 1 >= len(tokens):
                raise DefError(f'{where}: net {self.name}: unexpected {tokens[position]}')
            keyword = tokens[position + 1]
            end = position + 2
            while tokens[end] != ';':
                if tokens[end] == '+' and not (special and tokens[end + 1] in SPECIAL_WIRING_OPTIONS):
                    break
                end += 1
            if keyword in WIRING_STATUS:
                self.wiring.append(tokens[position + 1:end])
            else:
                self.attributes.append(tuple(tokens[position + 1:end]))
            position = end

    def pin_count(self):
        return len(self.connections)

    def use(self):
        for attribute in self.attributes:
            if attribute[0] == 'USE' and len(attribute) == 2:
                return attribute[1]
        return 'SIGNAL'

    def rule(self):
        for attribute in self.attributes:
            if attribute[0] == 'NONDEFAULTRULE' and len(attribute) == 2:
                return attribute[1]
        return None

    def elements(self):
        """wiring as a sorted list of canonical elements, '*' resolved"""
        result = []
        for block in self.wiring:
            status = block[0]
            position = 1
            if status == 'SHIELD':
                position = 2
            body = block[position:]
            element = []
            for token in body + ['NEW']:
                if token == 'NEW':
                    if not element:
                        raise DefError(f'{self.where}: net {self.name}: empty wiring element')
                    result.append((status,) + self.canonical(element))
                    element = []
                else:
                    element.append(token)
        return sorted(result)

    def canonical(self, element):
        where = f'{self.where}: net {self.name}'
        if not NAME.match(element[0]):
            raise DefError(f'{where}: layer expected, found {element[0]}')
        output = [element[0]]
        position = 1
        if self.special:
            if position >= len(element) or not NUMBER.match(element[position]):
                raise DefError(f'{where}: width expected after {element[0]}')
            output.append(element[position])
            position += 1
            while position + 2 <= len(element) and element[position] == '+':
                if element[position + 1] not in SPECIAL_WIRING_OPTIONS or position + 2 >= len(element):
                    raise DefError(f'{where}: unexpected + {element[position + 1]}')
                output += element[position + 1:position + 3]
                position += 3
        else:
            if position < len(element) and element[position] == 'TAPER':
                output.append('TAPER')
                position += 1
            elif position < len(element) and element[position] == 'TAPERRULE':
                output += element[position:position + 2]
                position += 2
            if position < len(element) and element[position] == 'STYLE':
                output += element[position:position + 2]
                position += 2
        last = None
        points = 0
        while position < len(element):
            token = element[position]
            if token == '(':
                close = element.index(')', position) if ')' in element[position:] else -1
                values = element[position + 1:close]
                if close < 0 or len(values) not in (2, 3):
                    raise DefError(f'{where}: malformed point')
                point = []
                for axis, value in enumerate(values):
                    if value == '*' and axis < 2 and last is not None:
                        value = last[axis]
                    elif not NUMBER.match(value):
                        raise DefError(f'{where}: bad coordinate {value}')
                    point.append(value)
                last = point[:2]
                output.append('(' + ' '.join(point) + ')')
                points += 1
                position = close + 1
            elif token in ('RECT', 'VIRTUAL'):
                size = 4 if token == 'RECT' else 2
                values = element[position + 2:position + 2 + size]
                if (element[position + 1:position + 2] != ['('] or len(values) != size
                        or element[position + 2 + size:position + 3 + size] != [')']
                        or not all(NUMBER.match(value) for value in values)):
                    raise DefError(f'{where}: malformed {token}')
                output.append(token + '(' + ' '.join(values) + ')')
                position += 3 + size
            elif token == 'MASK':
                if position + 1 >= len(element) or not NUMBER.match(element[position + 1]):
                    raise DefError(f'{where}: malformed MASK')
                output += element[position:position + 2]
                position += 2
            elif token == 'DO' and self.special:
                values = element[position:position + 8]
                if (len(values) != 8 or values[2] != 'BY' or values[4] != 'STEP'
                        or not all(NUMBER.match(values[index]) for index in (1, 3, 5, 6, 7))):
                    raise DefError(f'{where}: malformed via array')
                output += values
                position += 8
            elif NAME.match(token) and not NUMBER.match(token):
                if points == 0:
                    raise DefError(f'{where}: via {token} before any point')
                output.append('via:' + token)
                position += 1
                if position < len(element) and element[position] in ORIENTS:
                    output.append(element[position])
                    position += 1
                if position < len(element) and element[position] not in ('(', 'MASK', 'DO'):
                    raise DefError(f'{where}: unexpected {element[position]} after via {token}')
            else:
                raise DefError(f'{where}: unexpected {token}')
        if points == 0:
            raise DefError(f'{where}: wiring element without a point')
        return tuple(output)


def read_nets(design, section):
    nets = collections.OrderedDict()
    if not design.has(section):
        raise DefError(f'{design.path}: no {section} section')
    for first, last in design.statements(section):
        net = Net(tokens_of(design.text(first, last)), section == 'SPECIALNETS',
                  f'{design.path}:{first + 1}')
        net.span = (first, last)
        if net.name in nets:
            raise DefError(f'{net.where}: net {net.name} given twice')
        nets[net.name] = net
    return nets


def read_components(design):
    cells = {}
    for first, last in design.statements('COMPONENTS'):
        tokens = tokens_of(design.text(first, last))
        where = f'{design.path}:{first + 1}'
        if len(tokens) < 4 or tokens[-1] != ';':
            raise DefError(f'{where}: malformed component')
        place = None
        for index, token in enumerate(tokens):
            if token == '+' and tokens[index + 1] in ('PLACED', 'FIXED', 'COVER'):
                values = tokens[index + 1:index + 7]
                if (len(values) != 6 or values[1] != '(' or values[4] != ')'
                        or not NUMBER.match(values[2]) or not NUMBER.match(values[3])):
                    raise DefError(f'{where}: malformed placement of {tokens[1]}')
                place = (values[0], values[2], values[3], values[5])
            elif token == '+' and tokens[index + 1] == 'UNPLACED':
                place = ('UNPLACED',)
        if place is None:
            raise DefError(f'{where}: component {tokens[1]} has no placement')
        if tokens[1] in cells:
            raise DefError(f'{where}: component {tokens[1]} given twice')
        cells[tokens[1]] = (tokens[2],) + place
    return cells


def read_changed(path):
    names = []
    with open(path) as stream:
        for line in stream:
            line = line.split('#', 1)[0].strip()
            if line:
                names.append(line)
    if not names:
        raise DefError(f'{path}: no net listed')
    return names


# wiring text of a regular net, cut out of its statement

def split_wiring(text):
    """statement text without its wiring, and the wiring text"""
    spans = []
    matches = list(re.finditer(r'\S+', text))
    index = 0
    while index < len(matches):
        if (matches[index].group() == '+' and index + 1 < len(matches)
                and matches[index + 1].group() in WIRING_STATUS):
            end = index + 2
            while end < len(matches) and matches[end].group() not in ('+', ';'):
                end += 1
            spans.append((matches[index].start(), matches[end].start()))
            index = end
        else:
            index += 1
    kept = text
    wiring = []
    for start, end in reversed(spans):
        wiring.insert(0, text[start:end].rstrip())
        kept = kept[:start].rstrip() + ' ' + kept[end:].lstrip()
    return kept, wiring


def routing_layer_widths(lef_path, dbu):
    widths = {}
    routing = set()
    layer = None
    with open(lef_path) as stream:
        for line in stream:
            words = line.split('#', 1)[0].split()
            if words[:1] == ['LAYER'] and len(words) == 2 and layer is None:
                layer = words[1]
            elif layer is not None and words[:2] == ['END', layer]:
                layer = None
            elif layer is not None and words[:2] == ['TYPE', 'ROUTING']:
                routing.add(layer)
            elif layer is not None and len(words) == 3 and words[0] == 'WIDTH' and words[2] == ';':
                widths.setdefault(layer, round(float(words[1]) * dbu))
    return {name: width for name, width in widths.items() if name in routing}


def rule_widths(design):
    rules = {}
    if not design.has('NONDEFAULTRULES'):
        return rules
    for first, last in design.statements('NONDEFAULTRULES'):
        tokens = tokens_of(design.text(first, last))
        layers = {}
        for index, token in enumerate(tokens):
            if token == 'LAYER' and tokens[index + 2] == 'WIDTH':
                spacing = None
                if tokens[index + 4] == 'SPACING':
                    spacing = int(tokens[index + 5])
                layers[tokens[index + 1]] = (int(tokens[index + 3]), spacing)
        rules[tokens[1]] = layers
    return rules


# held net as special wiring

def special_wiring(net, widths, rules):
    """special wiring of a net, and the keep-outs that its rule asks of other wires"""
    where = f'{net.where}: net {net.name}'
    rule = rules.get(net.rule(), {}) if net.rule() else {}
    if net.rule() and net.rule() not in rules:
        raise DefError(f'{where}: unknown rule {net.rule()}')
    elements = []
    keepouts = []
    for block in net.wiring:
        if block[0] != 'ROUTED' and block[0] != 'FIXED' and block[0] != 'COVER':
            raise DefError(f'{where}: {block[0]} wiring is not held')
        body = block[1:]
        element = []
        for token in body + ['NEW']:
            if token != 'NEW':
                element.append(token)
                continue
            layer = element[0]
            if layer not in widths:
                raise DefError(f'{where}: {layer} is not a routing layer')
            width, spacing = rule.get(layer, (widths[layer], None))
            items = element[1:]
            if items[:1] == ['TAPER']:
                width, spacing = widths[layer], None
                items = items[1:]
            elif items[:1] == ['TAPERRULE']:
                width, spacing = rules.get(items[1], {}).get(layer, (None, None))
                if width is None:
                    raise DefError(f'{where}: no width for {layer} in {items[1]}')
                items = items[2:]
            shapes = special_elements(where, layer, width, items)
            elements += shapes
            if spacing:
                keepouts += [(layer, spacing, path_rectangle(shape)) for shape in shapes
                             if ' 0 ( ' not in shape]
            element = []
    return elements, keepouts


def path_rectangle(element):
    words = element.split()
    half = int(words[1]) // 2
    x1, y1, x2, y2 = int(words[3]), int(words[4]), int(words[7]), int(words[8])
    if x1 == x2:
        return x1 - half, min(y1, y2), x1 + half, max(y1, y2)
    return min(x1, x2), y1 - half, max(x1, x2), y1 + half


def special_elements(where, layer, width, items):
    """each segment, rectangle and via of a regular element as special elements"""
    result = []
    points = []
    position = 0
    while position < len(items):
        token = items[position]
        if token == '(':
            close = items.index(')', position)
            values = items[position + 1:close]
            if len(values) not in (2, 3):
                raise DefError(f'{where}: malformed point')
            x, y = values[0], values[1]
            if x == '*':
                x = points[-1][0]
            if y == '*':
                y = points[-1][1]
            extension = int(values[2]) if len(values) == 3 else width // 2
            points.append((int(x), int(y), extension))
            position = close + 1
        elif token == 'RECT':
            if not points or items[position + 1] != '(' or items[position + 6] != ')':
                raise DefError(f'{where}: malformed RECT')
            x, y = points[-1][:2]
            left, bottom, right, top = (int(value) for value in items[position + 2:position + 6])
            result += rectangle_elements(where, layer, x + left, y + bottom, x + right, y + top)
            points = points[:-1]
            position += 7
        elif token in ('MASK', 'VIRTUAL', 'STYLE'):
            raise DefError(f'{where}: {token} in held wiring is not handled')
        else:
            if not points:
                raise DefError(f'{where}: via {token} before any point')
            orient = ''
            if position + 1 < len(items) and items[position + 1] in ORIENTS:
                orient = ' ' + items[position + 1]
                position += 1
            x, y = points[-1][:2]
            result.append(f'{layer} 0 ( {x} {y} ) {token}{orient}')
            if position + 1 < len(items):
                raise DefError(f'{where}: wiring goes on after via {token}')
            position += 1
    for start, end in zip(points, points[1:]):
        (x1, y1, ext1), (x2, y2, ext2) = start, end
        if x1 == x2:
            low, high = (start, end) if y1 <= y2 else (end, start)
            result.append(f'{layer} {width} ( {x1} {low[1] - low[2]} ) ( {x1} {high[1] + high[2]} )')
        elif y1 == y2:
            low, high = (start, end) if x1 <= x2 else (end, start)
            result.append(f'{layer} {width} ( {low[0] - low[2]} {y1} ) ( {high[0] + high[2]} {y1} )')
        else:
            raise DefError(f'{where}: diagonal segment')
    if len(points) == 1 and not result:
        raise DefError(f'{where}: lone point')
    return result


def rectangle_elements(where, layer, left, bottom, right, top):
    """a rectangle as paths with flush ends, two overlapping ones where both sides are odd"""
    width, height = right - left, top - bottom
    if width <= 1 or height <= 1:
        raise DefError(f'{where}: degenerate rectangle')
    across_x = height % 2 == 0 and (width % 2 or width >= height)
    if width % 2 and height % 2:
        across_x = width >= height
        if across_x:
            return [f'{layer} {height - 1} ( {left} {bottom + height // 2} ) ( {right} {bottom + height // 2} )',
                    f'{layer} {height - 1} ( {left} {bottom + height // 2 + 1} ) ( {right} {bottom + height // 2 + 1} )']
        return [f'{layer} {width - 1} ( {left + width // 2} {bottom} ) ( {left + width // 2} {top} )',
                f'{layer} {width - 1} ( {left + width // 2 + 1} {bottom} ) ( {left + width // 2 + 1} {top} )']
    if across_x:
        middle = bottom + height // 2
        return [f'{layer} {height} ( {left} {middle} ) ( {right} {middle} )']
    middle = left + width // 2
    return [f'{layer} {width} ( {middle} {bottom} ) ( {middle} {top} )']


def connections_text(net):
    return ' '.join(f'( {component} {pin} )' for component, pin in net.connections)


def hold(arguments):
    design = Def(arguments.def_path)
    changed = set(read_changed(arguments.changed))
    lef = arguments.lef or os.path.join(os.environ.get('PLATFORM_DIR', ''),
                                        'lef/asap7_tech_1x_201209.lef')
    widths = routing_layer_widths(lef, design.dbu)
    if not widths:
        raise DefError(f'{lef}: no routing layer widths')
    rules = rule_widths(design)
    nets = read_nets(design, 'NETS')
    specials = read_nets(design, 'SPECIALNETS')
    missing = sorted(changed - set(nets))
    if missing:
        raise DefError(f'listed nets not among the nets of {design.path}: {" ".join(missing[:5])}')

    # held nets as special nets
    held = []
    keepouts = []
    for net in nets.values():
        if net.name in changed:
            continue
        kept = [attribute for attribute in net.attributes if attribute[0] in ('USE', 'SOURCE', 'WEIGHT')]
        dropped = [attribute[0] for attribute in net.attributes
                   if attribute[0] not in ('USE', 'SOURCE', 'WEIGHT', 'NONDEFAULTRULE')]
        if dropped:
            raise DefError(f'{net.where}: net {net.name}: attribute {dropped[0]} not handled')
        text = f'    - {net.name} {connections_text(net)}'
        for attribute in kept:
            text += ' + ' + ' '.join(attribute)
        elements, net_keepouts = special_wiring(net, widths, rules)
        keepouts += net_keepouts
        if elements:
            text += '\n      + ROUTED ' + '\n      NEW '.join(elements)
        held.append(text + ' ;\n')

    # changed nets without wiring
    routed = []
    for name in nets:
        if name in changed:
            first, last = nets[name].span
            kept, _ = split_wiring(design.text(first, last))
            routed.append(kept if kept.endswith('\n') else kept + '\n')

    output = []
    special_start, special_end = design.sections['SPECIALNETS']
    nets_start, nets_end = design.sections['NETS']
    if not special_end < nets_start:
        raise DefError(f'{design.path}: SPECIALNETS must come before NETS')

    # The rule spacing of held nets is lost with their rule, so their wires come in
    # once more as blockages that keep the rule spacing.
    blockages = [f'    - LAYER {layer} + SPACING {spacing} RECT ( {left} {bottom} ) ( {right} {top} ) ;\n'
                 for layer, spacing, (left, bottom, right, top) in keepouts]
    if design.has('BLOCKAGES'):
        blockage_start, blockage_end = design.sections['BLOCKAGES']
        if blockage_end > special_start:
            raise DefError(f'{design.path}: BLOCKAGES must come before SPECIALNETS')
        count = int(design.lines[blockage_start].split()[1])
        output += design.lines[:blockage_start]
        output.append(f'BLOCKAGES {count + len(blockages)} ;\n')
        output += design.lines[blockage_start + 1:blockage_end] + blockages
        output += design.lines[blockage_end:special_start]
    else:
        output += design.lines[:special_start]
        if blockages:
            output += [f'BLOCKAGES {len(blockages)} ;\n'] + blockages + ['END BLOCKAGES\n']
    output.append(f'SPECIALNETS {len(specials) + len(held)} ;\n')
    output += design.lines[special_start + 1:special_end]
    output += held
    output.append('END SPECIALNETS\n')
    output += design.lines[special_end + 1:nets_start]
    output.append(f'NETS {len(routed)} ;\n')
    output += routed
    output += design.lines[nets_end:]
    with open(arguments.out, 'w', newline='') as stream:
        stream.writelines(output)
    print(f'hold: {len(held)} nets held as special wiring, {len(routed)} nets left to route, '
          f'{len(specials)} special nets kept, {len(blockages)} rule keep-outs')


# routed wiring into the patched layout

def splice(arguments):
    design = Def(arguments.def_path)
    routed_design = Def(arguments.routed)
    changed = read_changed(arguments.changed)
    nets = read_nets(design, 'NETS')
    routed_nets = read_nets(routed_design, 'NETS')
    missing = [name for name in changed if name not in nets]
    if missing:
        raise DefError(f'listed nets not among the nets of {design.path}: {" ".join(missing[:5])}')

    replaced = {}
    wired = 0
    used_vias = set()
    for name in changed:
        net = nets[name]
        first, last = net.span
        kept, _ = split_wiring(design.text(first, last))
        wiring = []
        if name in routed_nets:
            source = routed_nets[name]
            if sorted(source.connections) != sorted(net.connections):
                raise DefError(f'net {name} connects other pins in {routed_design.path}')
            _, wiring = split_wiring(routed_design.text(*source.span))
            for block in source.wiring:
                used_vias.update(token for token in block if token.startswith(('via', 'VIA')))
        if wiring:
            wired += 1
            body = kept.rstrip()
            if not body.endswith(';'):
                raise DefError(f'{net.where}: net {name} does not end in ;')
            body = body[:-1].rstrip() + '\n      ' + '\n      '.join(wiring) + ' ;\n'
            replaced[first] = (last, body)
        else:
            replaced[first] = (last, kept if kept.endswith('\n') else kept + '\n')

    # vias that the router made and the layout lacks
    known = via_definitions(design)
    made = via_definitions(routed_design)
    added = []
    for via in sorted(used_vias):
        if via in made and via not in known:
            added.append(made[via])
        elif via in made and known[via].split() != made[via].split():
            raise DefError(f'via {via} differs between {design.path} and {routed_design.path}')

    output = []
    index = 0
    lines = design.lines
    while index < len(lines):
        if index in replaced:
            last, body = replaced[index]
            output.append(body)
            index = last + 1
            continue
        if added and design.has('VIAS') and index == design.sections['VIAS'][0]:
            count = int(lines[index].split()[1])
            output.append(f'VIAS {count + len(added)} ;\n')
        elif added and design.has('VIAS') and index == design.sections['VIAS'][1]:
            output += added
            output.append(lines[index])
        else:
            output.append(lines[index])
        index += 1
    if added and not design.has('VIAS'):
        raise DefError(f'{design.path} has no VIAS section for {len(added)} new vias')
    with open(arguments.out, 'w', newline='') as stream:
        stream.writelines(output)
    print(f'splice: {wired} of {len(changed)} changed nets wired from {routed_design.path}, '
          f'{len(added)} vias added')


def via_definitions(design):
    vias = {}
    if design.has('VIAS'):
        for first, last in design.statements('VIAS'):
            text = design.text(first, last)
            vias[text.split()[1]] = text
    return vias


# the wiring and cells of the base, unchanged

def check(arguments):
    base = Def(arguments.base)
    design = Def(arguments.def_path)
    changed = set(read_changed(arguments.changed))
    problems = []
    held = 0
    for section in ('SPECIALNETS', 'NETS'):
        base_nets = read_nets(base, section)
        nets = read_nets(design, section)
        for name in sorted(set(base_nets) | set(nets)):
            if name in changed:
                continue
            held += 1
            if name not in nets:
                problems.append(f'{name}: missing from {design.path}')
            elif name not in base_nets:
                problems.append(f'{name}: not in {base.path}')
            else:
                reason = compare_nets(base_nets[name], nets[name])
                if reason:
                    problems.append(f'{name}: {reason}')

    # changed nets must be wired
    nets = read_nets(design, 'NETS')
    specials = read_nets(design, 'SPECIALNETS')
    unrouted = 0
    for name in sorted(changed):
        net = nets.get(name) or specials.get(name)
        if net is None:
            problems.append(f'{name}: changed net missing from {design.path}')
            continue
        net.elements()
        if not net.wiring and net.pin_count() >= 2:
            unrouted += 1
            problems.append(f'{name}: changed net of {net.pin_count()} pins has no wiring')

    # vias that the held wiring names keep their definitions
    base_vias = via_definitions(base)
    vias = via_definitions(design)
    for name, text in base_vias.items():
        if name not in vias or vias[name].split() != text.split():
            problems.append(f'via {name}: definition differs')

    base_cells = read_components(base)
    cells = read_components(design)
    moved = 0
    for name in sorted(set(base_cells) | set(cells)):
        if base_cells.get(name) != cells.get(name):
            moved += 1
            problems.append(f'cell {name}: {" ".join(base_cells.get(name, ("absent",)))} -> '
                            f'{" ".join(cells.get(name, ("absent",)))}')

    differ = len(problems) - unrouted - moved
    print(f'wiring: {held} nets held, {len(changed)} changed nets, {differ} differ, '
          f'{unrouted} unrouted, {len(cells)} cells, {moved} differ')
    for problem in problems[:arguments.show]:
        print(f'differ: {problem}')
    if len(problems) > arguments.show:
        print(f'differ: {len(problems) - arguments.show} more')
    return 1 if problems else 0


def compare_nets(base, net):
    if sorted(base.connections) != sorted(net.connections):
        return 'connections differ'
    if sorted(base.attributes) != sorted(net.attributes):
        return 'attributes differ'
    base_elements = base.elements()
    elements = net.elements()
    if base_elements == elements:
        return None
    lost = collections.Counter(base_elements) - collections.Counter(elements)
    gained = collections.Counter(elements) - collections.Counter(base_elements)
    sample = next(iter(lost or gained))
    return (f'{sum(lost.values())} wiring elements lost, {sum(gained.values())} gained '
            f'(first: {" ".join(sample)})')


def main():
    parser = argparse.ArgumentParser(prog='eco_wiring.py')
    commands = parser.add_subparsers(dest='command', required=True)
    command = commands.add_parser('hold')
    command.add_argument('--def', dest='def_path', required=True)
    command.add_argument('--changed', required=True)
    command.add_argument('--out', required=True)
    command.add_argument('--lef', help='technology LEF, by default the one under $PLATFORM_DIR')
    command = commands.add_parser('splice')
    command.add_argument('--def', dest='def_path', required=True)
    command.add_argument('--routed', required=True)
    command.add_argument('--changed', required=True)
    command.add_argument('--out', required=True)
    command = commands.add_parser('check')
    command.add_argument('--base', required=True)
    command.add_argument('--def', dest='def_path', required=True)
    command.add_argument('--changed', required=True)
    command.add_argument('--show', type=int, default=10)
    arguments = parser.parse_args()
    try:
        if arguments.command == 'hold':
            hold(arguments)
        elif arguments.command == 'splice':
            splice(arguments)
        else:
            return check(arguments)
    except (DefError, OSError, ValueError, IndexError) as error:
        print(f'{arguments.command}: error: {error}', file=sys.stderr)
        if arguments.command == 'check':
            print(f'wiring: check could not run: {error}')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
