#!/usr/bin/env python3
# Hand-off views of two releases

import argparse
import collections
import csv
import os
import re
import sys

CORNERS = ['SS', 'TT', 'FF']
TABLES = ['cell_rise', 'cell_fall', 'rise_transition', 'fall_transition', 'rise_constraint', 'fall_constraint']
ARC_KEYS = ['related_pin', 'timing_type', 'timing_sense', 'sdf_cond', 'when']
TIME_VARIABLES = {'input_net_transition', 'related_pin_transition', 'constrained_pin_transition'}
CAPACITANCE_VARIABLES = {'total_output_net_capacitance'}
AXIS_NAMES = {
    'input_net_transition': 'slew',
    'related_pin_transition': 'clock slew',
    'constrained_pin_transition': 'data slew',
    'total_output_net_capacitance': 'load',
}
CAPACITANCE_ATTRIBUTES = {'capacitance', 'rise_capacitance', 'fall_capacitance', 'max_capacitance', 'min_capacitance'}
CAPACITANCE_RANGES = {'rise_capacitance_range', 'fall_capacitance_range'}
TIME_ATTRIBUTES = {'max_transition', 'min_transition'}
TIME_UNITS_PS = {'fs': 0.001, 'ps': 1.0, 'ns': 1000.0, 'us': 1e6}
CAPACITANCE_UNITS_FF = {'ff': 1.0, 'pf': 1000.0, 'nf': 1e6}
SAME = 1e-6

LEF_MACRO_STATEMENTS = {'CLASS', 'FOREIGN', 'ORIGIN', 'SIZE', 'SYMMETRY', 'SITE', 'EEQ', 'SOURCE', 'PROPERTY', 'FIXEDMASK'}
LEF_PIN_STATEMENTS = {'DIRECTION', 'USE', 'SHAPE', 'MUSTJOIN', 'TAPERRULE', 'NETEXPR', 'SUPPLYSENSITIVITY',
                      'GROUNDSENSITIVITY', 'PROPERTY'}
LEF_HEADER_STATEMENTS = {'VERSION', 'BUSBITCHARS', 'DIVIDERCHAR', 'NAMESCASESENSITIVE'}
PIN_ORDER_HEADER = ['name', 'direction', 'edge', 'layer', 'x_um', 'y_um']
COORDINATE_TOLERANCE_UM = 0.0005


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f'{where}: "{text}" is not a number') from None


def plural(count, noun):
    return f'{count} {noun}{"" if count == 1 else "s"}'


def rounded(value):
    return round(value * 10000)


# Liberty syntax

LIBERTY_TOKEN = re.compile(r'''
    (?P<space>[ \t\r\f]+|\\[ \t]*\r?\n)
  | (?P<newline>\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<punctuation>[(){}:;,])
  | (?P<word>[^\s(){}:;,"\\]+)
''', re.S | re.X)


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.simple = []
        self.complex = []
        self.groups = []

    def value(self, name, default=None):
        found = [value for key, value, _ in self.simple if key == name]
        return found[-1] if found else default

    def complex_values(self, name):
        return [arguments for key, arguments, _ in self.complex if key == name]


def liberty_tokens(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise Unreadable(f'{path}:{line}: cannot read "{text[position:position + 20].strip()}"')
        kind = match.lastgroup
        token = match.group()
        if kind == 'string':
            tokens.append(('string', re.sub(r'\\\r?\n', '', token[1:-1]), line))
        elif kind in ('punctuation', 'word', 'newline'):
            tokens.append((kind, token, line))
        line += token.count('\n')
        position = match.end()
    tokens.append(('end', '', line))
    return tokens


class LibertyParser:
    def __init__(self, text, path):
        self.path = path
        self.tokens = liberty_tokens(text, path)
        self.index = 0

    def peek(self, skip_newlines=True):
        while skip_newlines and self.tokens[self.index][0] == 'newline':
            self.index += 1
        return self.tokens[self.index]

    def take(self, skip_newlines=True):
        token = self.peek(skip_newlines)
        self.index += 1
        return token

    def fail(self, token, message):
        raise Unreadable(f'{self.path}:{token[2]}: {message}')

    def statements(self, group):
        while True:
            token = self.take()
            if token[0] == 'end':
                if group.kind != 'file':
                    self.fail(token, f'group {group.kind} is not closed')
                return
            if token[1] == '}':
                if group.kind == 'file':
                    self.fail(token, 'unexpected }')
                return
            if token[1] == ';':
                continue
            if token[0] not in ('word', 'string'):
                self.fail(token, f'unexpected "{token[1]}"')
            self.statement(group, token)

    def statement(self, group, name):
        token = self.take()
        if token[1] == ':':
            words = []
            while True:
                part = self.take(skip_newlines=False)
                if part[1] == ';' or part[0] in ('newline', 'end'):
                    break
                if part[0] not in ('word', 'string'):
                    self.fail(part, f'cannot read the value of {name[1]}')
                words.append(part[1])
            if not words:
                self.fail(name, f'{name[1]} has no value')
            group.simple.append((name[1], ' '.join(words), name[2]))
            return
        if token[1] != '(':
            self.fail(token, f'cannot read the statement {name[1]}')
        arguments = []
        while True:
            part = self.take()
            if part[1] == ')':
                break
            if part[1] == ',':
                continue
            if part[0] not in ('word', 'string'):
                self.fail(part, f'cannot read the arguments of {name[1]}')
            arguments.append(part[1])
        if self.peek()[1] == '{':
            self.index += 1
            child = Group(name[1], arguments, name[2])
            self.statements(child)
            group.groups.append(child)
            return
        after = self.peek(skip_newlines=False)
        if after[1] == ';':
            self.index += 1
        elif after[0] not in ('newline', 'end') and after[1] != '}':
            self.fail(after, f'cannot read what follows {name[1]}')
        group.complex.append((name[1], arguments, name[2]))


# Liberty views

def time_scale(library, path):
    unit = library.value('time_unit')
    match = re.fullmatch(r'\s*([0-9.]+)\s*(fs|ps|ns|us)\s*', unit or '')
    if not match:
        raise Unreadable(f'{path}: time_unit "{unit}" is missing or unknown')
    return float(match.group(1)) * TIME_UNITS_PS[match.group(2)]


def capacitance_scale(library, path):
    found = library.complex_values('capacitive_load_unit')
    if len(found) != 1 or len(found[0]) != 2 or found[0][1].lower() not in CAPACITANCE_UNITS_FF:
        raise Unreadable(f'{path}: capacitive_load_unit {found} is missing or unknown')
    return number(found[0][0], path) * CAPACITANCE_UNITS_FF[found[0][1].lower()]


def index_values(text, where):
    return [number(part, where) for part in text.replace(' ', '').split(',') if part != '']


def read_template(group, path):
    where = f'{path}:{group.line}'
    variables = [group.value(f'variable_{axis}') for axis in (1, 2, 3)]
    variables = [variable for variable in variables if variable]
    indexes = []
    for axis in range(1, len(variables) + 1):
        found = group.complex_values(f'index_{axis}')
        if len(found) != 1 or len(found[0]) != 1:
            raise Unreadable(f'{where}: template {group.arguments} has no single index_{axis}')
        indexes.append(index_values(found[0][0], where))
    for variable in variables:
        if variable not in TIME_VARIABLES | CAPACITANCE_VARIABLES:
            raise Unreadable(f'{where}: table variable {variable} is not compared')
    return {'variables': variables, 'indexes': indexes}


def read_table(group, view):
    where = f'{view["path"]}:{group.line}'
    if len(group.arguments) != 1:
        raise Unreadable(f'{where}: {group.kind} names no single template')
    for key, _, line in group.simple:
        raise Unreadable(f'{view["path"]}:{line}: {key} in {group.kind} is not compared')
    for key, _, line in group.complex:
        if key not in ('values', 'index_1', 'index_2', 'index_3'):
            raise Unreadable(f'{view["path"]}:{line}: {key} in {group.kind} is not compared')
    for child in group.groups:
        raise Unreadable(f'{view["path"]}:{child.line}: group {child.kind} in {group.kind} is not compared')
    name = group.arguments[0]
    if name == 'scalar':
        template = {'variables': [], 'indexes': []}
    elif name in view['templates']:
        template = view['templates'][name]
    else:
        raise Unreadable(f'{where}: template {name} is not defined')
    variables = template['variables']
    indexes = []
    for axis, variable in enumerate(variables, start=1):
        found = group.complex_values(f'index_{axis}')
        if len(found) > 1 or found and len(found[0]) != 1:
            raise Unreadable(f'{where}: {group.kind} has more than one index_{axis}')
        values = index_values(found[0][0], where) if found else template['indexes'][axis - 1]
        scale = view['time_scale'] if variable in TIME_VARIABLES else view['capacitance_scale']
        indexes.append([value * scale for value in values])
    rows = group.complex_values('values')
    if len(rows) != 1:
        raise Unreadable(f'{where}: {group.kind} has {len(rows)} values statements')
    values = [[number(part, where) * view['time_scale'] for part in row.replace(' ', '').split(',')]
              for row in rows[0]]
    if len(variables) == 0:
        expected = [1]
    elif len(variables) == 1:
        expected = [len(indexes[0])]
    else:
        expected = [len(indexes[-1])] * (len(indexes[0]) * (len(indexes[1]) if len(variables) == 3 else 1))
    if [len(row) for row in values] != expected:
        raise Unreadable(f'{where}: {group.kind} values do not fit the index of {name}')
    return {
        'variables': variables,
        'indexes': indexes,
        'values': [value for row in values for value in row],
        'shape': [len(index) for index in indexes],
    }


def read_arc(group, pin_name, view):
    arc = {'pin': pin_name, 'attributes': {}, 'tables': {}, 'line': group.line}
    given_twice(group, view)
    for key, value, _ in group.simple:
        if key in ARC_KEYS:
            arc[key] = value
        else:
            arc['attributes'][key] = value
    for key, arguments, _ in group.complex:
        arc['attributes'][key] = ', '.join(arguments)
    for child in group.groups:
        if child.kind not in TABLES:
            raise Unreadable(f'{view["path"]}:{child.line}: group {child.kind} in a timing arc is not compared')
        if child.kind in arc['tables']:
            raise Unreadable(f'{view["path"]}:{child.line}: a second {child.kind} in one arc')
        arc['tables'][child.kind] = read_table(child, view)
    return arc


def given_twice(group, view):
    names = collections.Counter(key for key, _, _ in group.simple + group.complex)
    for key, _, line in group.simple + group.complex:
        if names[key] > 1:
            raise Unreadable(f'{view["path"]}:{line}: {key} is given twice in one {group.kind}')


def read_pin_attributes(group, view):
    given_twice(group, view)
    attributes = {}
    for key, value, _ in group.simple:
        if key in CAPACITANCE_ATTRIBUTES:
            attributes[key] = ('capacitance', number(value, view['path']) * view['capacitance_scale'])
        elif key in TIME_ATTRIBUTES:
            attributes[key] = ('time', number(value, view['path']) * view['time_scale'])
        else:
            attributes[key] = ('text', value)
    for key, arguments, _ in group.complex:
        if key in CAPACITANCE_RANGES and len(arguments) == 2:
            for end, argument in zip(('low', 'high'), arguments):
                attributes[f'{key} {end}'] = ('capacitance', number(argument, view['path']) * view['capacitance_scale'])
        else:
            attributes[key] = ('text', ', '.join(arguments))
    return attributes


def read_pin(group, view, bus=None):
    for name in group.arguments:
        if name in view['pins']:
            raise Unreadable(f'{view["path"]}:{group.line}: pin {name} is defined twice')
        view['pins'][name] = {'attributes': read_pin_attributes(group, view), 'bus': bus}
        for child in group.groups:
            if child.kind != 'timing':
                raise Unreadable(f'{view["path"]}:{child.line}: group {child.kind} in pin {name} is not compared')
            view['arcs'].append(read_arc(child, name, view))


def read_bus(group, view):
    where = f'{view["path"]}:{group.line}'
    if len(group.arguments) != 1:
        raise Unreadable(f'{where}: bus names {len(group.arguments)} buses')
    name = group.arguments[0]
    bus_type = group.value('bus_type')
    if bus_type not in view['types']:
        raise Unreadable(f'{where}: bus {name} has no known bus_type')
    view['buses'][name] = {'attributes': read_pin_attributes(group, view), 'type': view['types'][bus_type]}
    for child in group.groups:
        if child.kind == 'pin':
            read_pin(child, view, bus=name)
        elif child.kind == 'timing':
            view['arcs'].append(read_arc(child, name, view))
        else:
            raise Unreadable(f'{view["path"]}:{child.line}: group {child.kind} in bus {name} is not compared')


def read_liberty(path, design):
    with open(path) as handle:
        text = handle.read()
    top = Group('file', [], 0)
    LibertyParser(text, path).statements(top)
    libraries = [group for group in top.groups if group.kind == 'library']
    if len(libraries) != 1 or len(top.groups) != 1 or top.simple or top.complex:
        raise Unreadable(f'{path}: the file does not hold exactly one library group')
    library = libraries[0]
    view = {
        'path': path, 'time_scale': time_scale(library, path), 'capacitance_scale': capacitance_scale(library, path),
        'header': {}, 'templates': {}, 'types': {}, 'cell': {}, 'supplies': {}, 'pins': {}, 'buses': {}, 'arcs': [],
    }

    # Read the header, templates and bus types
    view['header']['library'] = ' '.join(library.arguments)
    for key, value, _ in library.simple:
        view['header'][key] = value
    for key, arguments, _ in library.complex:
        label = f'{key} {arguments[0]}' if key == 'voltage_map' and arguments else key
        view['header'][label] = ', '.join(arguments)
    cells = []
    for group in library.groups:
        if group.kind == 'lu_table_template':
            view['templates'][group.arguments[0]] = read_template(group, path)
        elif group.kind == 'type':
            width = number(group.value('bit_width', ''), f'{path}:{group.line}')
            view['types'][group.arguments[0]] = {'width': int(width)}
            view['header'][f'type {group.arguments[0]}'] = ', '.join(f'{key} {value}' for key, value, _ in group.simple)
        elif group.kind == 'cell':
            cells.append(group)
        else:
            raise Unreadable(f'{path}:{group.line}: library group {group.kind} is not compared')
    if [cell.arguments for cell in cells] != [[design]]:
        raise Unreadable(f'{path}: cells {[cell.arguments for cell in cells]}, not the one cell {design}')

    # Read the cell, its supplies, pins and arcs
    cell = cells[0]
    for key, value, _ in cell.simple:
        view['cell'][key] = value
    for key, arguments, _ in cell.complex:
        view['cell'][key] = ', '.join(arguments)
    for group in cell.groups:
        if group.kind == 'pg_pin':
            view['supplies'][group.arguments[0]] = ', '.join(f'{key} {value}' for key, value, _ in group.simple)
        elif group.kind == 'pin':
            read_pin(group, view)
        elif group.kind == 'bus':
            read_bus(group, view)
        else:
            raise Unreadable(f'{path}:{group.line}: cell group {group.kind} is not compared')
    return view


def arc_label(arc):
    parts = [arc.get('timing_type', 'combinational')]
    for key in ('sdf_cond', 'when'):
        if key in arc:
            parts.append(f'{key} {arc[key]}')
    return ', '.join(parts)


def keyed_arcs(view):
    # Arcs that share every key are told apart by their order in the file
    arcs = {}
    for arc in view['arcs']:
        key = (arc['pin'], arc.get('related_pin', 'none'), arc_label(arc), arc.get('timing_sense', 'none'))
        ordinal = 1
        while key + (ordinal,) in arcs:
            ordinal += 1
        arcs[key + (ordinal,)] = arc
    return arcs


def liberty_ports(view):
    ports = {}
    for name, pin in view['pins'].items():
        if pin['bus'] is None:
            ports[name] = (pin['attributes'].get('direction', ('text', '?'))[1], 1)
    for name, bus in view['buses'].items():
        direction = bus['attributes'].get('direction', ('text', '?'))[1]
        members = [pin for pin in view['pins'].values() if pin['bus'] == name]
        if len(members) != bus['type']['width']:
            direction += f' ({len(members)} bits listed)'
        ports[name] = (direction, bus['type']['width'])
    return ports


# LEF abstract

def lef_statements(path):
    with open(path) as handle:
        text = handle.read()
    statements = []
    words = []
    start = None
    for number_of_line, line in enumerate(text.splitlines(), start=1):
        line = line.split('#', 1)[0]
        for token in re.findall(r'"[^"]*"|;|[^\s;]+', line):
            if start is None:
                start = number_of_line
            if token == ';':
                statements.append((words, start))
                words, start = [], None
                continue
            words.append(token)
            if len(words) == 1:
                continue
            if words[0] in ('MACRO', 'PIN') and len(words) == 2 or words[0] == 'END' and len(words) == 2:
                statements.append((words, start))
                words, start = [], None
        if words and words[0] in ('PORT', 'OBS', 'UNITS') and len(words) == 1:
            statements.append((words, start))
            words, start = [], None
        if words == ['END']:
            statements.append((words, start))
            words, start = [], None
    if words:
        raise Unreadable(f'{path}:{start}: statement {" ".join(words)} is not ended')
    return statements


def lef_shape(words, where):
    kind = words[0]
    if kind not in ('RECT', 'POLYGON', 'VIA', 'PATH'):
        raise Unreadable(f'{where}: {kind} in a port or obstruction is not compared')
    rest = words[1:]
    mask = ''
    if rest[:1] == ['MASK']:
        mask = f' MASK {rest[1]}'
        rest = rest[2:]
    if kind == 'VIA':
        points = [rounded(number(value, where)) for value in rest[:2]]
        return (kind + mask, tuple(points), ' '.join(rest[2:]))
    points = [rounded(number(value, where)) for value in rest]
    if kind == 'RECT':
        if len(points) != 4:
            raise Unreadable(f'{where}: RECT with {len(points)} numbers')
        points = [min(points[0], points[2]), min(points[1], points[3]), max(points[0], points[2]),
                  max(points[1], points[3])]
    return (kind + mask, tuple(points), '')


def read_lef(path, design):
    statements = lef_statements(path)
    lef = {'header': {}, 'macro': None}
    position = 0

    def next_statement():
        nonlocal position
        if position >= len(statements):
            raise Unreadable(f'{path}: the file ends inside a section')
        statement = statements[position]
        position += 1
        return statement

    def read_shapes(where, allow_class):
        shapes = []
        layer = None
        width = ''
        properties = []
        while True:
            words, line = next_statement()
            here = f'{path}:{line}'
            if words == ['END']:
                return shapes, properties
            if words[0] == 'LAYER':
                layer = ' '.join(words[1:])
                width = ''
            elif words[0] == 'WIDTH':
                width = f' WIDTH {words[1]}'
            elif words[0] == 'CLASS' and allow_class:
                properties.append(' '.join(words))
            else:
                if layer is None:
                    raise Unreadable(f'{here}: a shape before any LAYER in {where}')
                shapes.append((layer + width,) + lef_shape(words, here))

    while position < len(statements):
        words, line = next_statement()
        here = f'{path}:{line}'
        if words[0] in LEF_HEADER_STATEMENTS:
            lef['header'][words[0]] = ' '.join(words[1:])
        elif words == ['UNITS']:
            while True:
                words, line = next_statement()
                if words == ['END', 'UNITS']:
                    break
                lef['header'][' '.join(words[:-1])] = words[-1]
        elif words[0] == 'MACRO':
            if lef['macro'] is not None or words[1] != design:
                raise Unreadable(f'{here}: MACRO {words[1]} is not the one macro {design}')
            macro = {'statements': {}, 'pins': {}, 'obstructions': collections.Counter()}
            lef['macro'] = macro
            while True:
                words, line = next_statement()
                here = f'{path}:{line}'
                if words == ['END', design]:
                    break
                if words[0] in LEF_MACRO_STATEMENTS:
                    label = words[0] if words[0] != 'PROPERTY' else f'PROPERTY {words[1]}'
                    macro['statements'][label] = ' '.join(words[1:])
                elif words[0] == 'PIN':
                    name = words[1]
                    pin = {'statements': {}, 'shapes': collections.Counter(), 'ports': 0}
                    if name in macro['pins']:
                        raise Unreadable(f'{here}: PIN {name} is defined twice')
                    macro['pins'][name] = pin
                    while True:
                        words, line = next_statement()
                        here = f'{path}:{line}'
                        if words == ['END', name]:
                            break
                        if words == ['PORT']:
                            shapes, properties = read_shapes(f'PIN {name}', True)
                            pin['ports'] += 1
                            pin['shapes'].update(shapes)
                            for item in properties:
                                pin['statements'][f'PORT {item}'] = item
                        elif words[0] in LEF_PIN_STATEMENTS or words[0].startswith('ANTENNA'):
                            label = words[0] if words[0] != 'PROPERTY' else f'PROPERTY {words[1]}'
                            if 'LAYER' in words[1:-1]:
                                label += f' LAYER {words[words.index("LAYER") + 1]}'
                            value = ' '.join(words[1:])
                            if label in pin['statements']:
                                value = f'{pin["statements"][label]}; {value}'
                            pin['statements'][label] = value
                        else:
                            raise Unreadable(f'{here}: {words[0]} in PIN {name} is not compared')
                elif words == ['OBS']:
                    shapes, _ = read_shapes('OBS', False)
                    macro['obstructions'].update(shapes)
                else:
                    raise Unreadable(f'{here}: {words[0]} in MACRO {design} is not compared')
        elif words == ['END', 'LIBRARY']:
            if position != len(statements):
                raise Unreadable(f'{here}: statements after END LIBRARY')
        else:
            raise Unreadable(f'{here}: {" ".join(words[:2])} is not compared')
    if lef['macro'] is None:
        raise Unreadable(f'{path}: no MACRO {design}')
    return lef


def lef_ports(lef, bus_characters):
    opening, closing = bus_characters[0], bus_characters[1]
    pattern = re.compile(rf'(.+){re.escape(opening)}(\d+){re.escape(closing)}')
    bits = collections.defaultdict(set)
    directions = collections.defaultdict(set)
    supplies = {}
    for name, pin in lef['macro']['pins'].items():
        use = pin['statements'].get('USE', 'SIGNAL')
        if use in ('POWER', 'GROUND'):
            supplies[name] = use.lower()
            continue
        match = pattern.fullmatch(name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        bits[base].add(bit)
        directions[base].add(pin['statements'].get('DIRECTION', '?').lower())
    ports = {}
    for base, members in bits.items():
        direction = '/'.join(sorted(directions[base]))
        if None in members and len(members) > 1:
            direction += ' (scalar and bus)'
        ports[base] = (direction, len(members))
    return ports, supplies


def format_shape(shape):
    layer, kind, points, name = shape
    coordinates = ' '.join(f'{point / 10000:g}' for point in points)
    return f'{layer} {kind} {coordinates}{" " + name if name else ""}'


# Pin order

def read_pin_order(path):
    with open(path, newline='') as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != PIN_ORDER_HEADER:
        raise Unreadable(f'{path}: header {rows[0] if rows else "missing"} is not {",".join(PIN_ORDER_HEADER)}')
    pins = []
    for line, row in enumerate(rows[1:], start=2):
        if not row:
            continue
        if len(row) != len(PIN_ORDER_HEADER):
            raise Unreadable(f'{path}:{line}: {len(row)} fields')
        fields = dict(zip(PIN_ORDER_HEADER, row))
        for key in ('x_um', 'y_um'):
            fields[key] = number(fields[key], f'{path}:{line}')
        pins.append(fields)
    return pins


# Comparison

class Report:
    def __init__(self, old_label, new_label):
        self.old = old_label
        self.new = new_label
        self.summary = []
        self.sections = []
        self.liberty = collections.defaultdict(list)
        self.unreadable = []
        self.differences = 0

    def add(self, title, headers, rows):
        if rows:
            self.sections.append((title, headers, rows))
            self.differences += len(rows)


def rst_table(headers, rows):
    rows = [[str(cell) if str(cell) != '' else 'none' for cell in row] for row in rows]
    widths = [max(len(str(row[column])) for row in [headers] + rows) for column in range(len(headers))]
    border = '  '.join('=' * width for width in widths)
    lines = [border, '  '.join(f'{cell:<{width}}' for cell, width in zip(headers, widths)).rstrip(), border]
    for row in rows:
        lines.append('  '.join(f'{cell:<{width}}' for cell, width in zip(row, widths)).rstrip())
    lines.append(border)
    return lines


def compare_ports(source, old_ports, new_ports):
    rows = []
    for name in sorted(set(old_ports) | set(new_ports)):
        old = old_ports.get(name)
        new = new_ports.get(name)
        if old != new:
            rows.append([source, name, describe_port(old), describe_port(new)])
    return rows


def describe_port(port):
    if port is None:
        return 'absent'
    return f'{port[0]}, {plural(port[1], "bit")}'


def compare_values(old, new, tolerance):
    return abs(old - new) > tolerance + SAME


def compare_lef(old, new):
    rows = []
    old_macro, new_macro = old['macro'], new['macro']
    for key in sorted(set(old['header']) | set(new['header'])):
        if old['header'].get(key) != new['header'].get(key):
            rows.append(['header', key, old['header'].get(key, 'absent'), new['header'].get(key, 'absent')])
    for key in sorted(set(old_macro['statements']) | set(new_macro['statements'])):
        old_value = old_macro['statements'].get(key, 'absent')
        new_value = new_macro['statements'].get(key, 'absent')
        if old_value != new_value:
            rows.append(['macro', key, old_value, new_value])
    for name in sorted(set(old_macro['pins']) | set(new_macro['pins'])):
        old_pin = old_macro['pins'].get(name)
        new_pin = new_macro['pins'].get(name)
        if old_pin is None or new_pin is None:
            rows.append([f'PIN {name}', 'pin', 'present' if old_pin else 'absent', 'present' if new_pin else 'absent'])
            continue
        for key in sorted(set(old_pin['statements']) | set(new_pin['statements'])):
            old_value = old_pin['statements'].get(key, 'absent')
            new_value = new_pin['statements'].get(key, 'absent')
            if old_value != new_value:
                rows.append([f'PIN {name}', key, old_value, new_value])
        if old_pin['ports'] != new_pin['ports']:
            rows.append([f'PIN {name}', 'PORT count', old_pin['ports'], new_pin['ports']])
        rows.extend(compare_shapes(f'PIN {name}', old_pin['shapes'], new_pin['shapes']))
    rows.extend(compare_shapes('OBS', old_macro['obstructions'], new_macro['obstructions']))
    return rows


def compare_shapes(item, old_shapes, new_shapes):
    rows = []
    removed = sorted((old_shapes - new_shapes).elements())
    added = sorted((new_shapes - old_shapes).elements())
    for shape in removed:
        match = next((other for other in added if other[:2] == shape[:2]), None)
        if match is not None:
            added.remove(match)
            rows.append([item, f'{shape[0]} {shape[1]} moved', format_shape(shape), format_shape(match)])
        else:
            rows.append([item, 'shape', format_shape(shape), 'absent'])
    for shape in added:
        rows.append([item, 'shape', 'absent', format_shape(shape)])
    return rows


def compare_pin_order(old_pins, new_pins):
    rows = []
    old_by_name = {pin['name']: pin for pin in old_pins}
    new_by_name = {pin['name']: pin for pin in new_pins}
    old_counts = collections.Counter(pin['name'] for pin in old_pins)
    new_counts = collections.Counter(pin['name'] for pin in new_pins)
    for name in sorted(set(old_counts) | set(new_counts)):
        if max(old_counts[name], new_counts[name]) > 1:
            rows.append([name, 'times listed', old_counts[name], new_counts[name]])
    for name in sorted(set(old_by_name) | set(new_by_name)):
        old = old_by_name.get(name)
        new = new_by_name.get(name)
        if old is None or new is None:
            rows.append([name, 'pin', 'present' if old else 'absent', 'present' if new else 'absent'])
            continue
        for key in ('direction', 'edge', 'layer'):
            if old[key] != new[key]:
                rows.append([name, key, old[key], new[key]])
        if abs(old['x_um'] - new['x_um']) > COORDINATE_TOLERANCE_UM or \
                abs(old['y_um'] - new['y_um']) > COORDINATE_TOLERANCE_UM:
            rows.append([name, 'center', f'{old["x_um"]:.4f}, {old["y_um"]:.4f}', f'{new["x_um"]:.4f}, {new["y_um"]:.4f}'])

    # Report every pin whose place among the pins of both releases changed
    old_names = [pin['name'] for pin in old_pins]
    new_names = [pin['name'] for pin in new_pins]
    common = set(old_names) & set(new_names)
    old_lines = {name: line for line, name in enumerate(old_names, start=2)}
    new_lines = {name: line for line, name in enumerate(new_names, start=2)}
    old_ranks = {name: rank for rank, name in enumerate(name for name in old_names if name in common)}
    new_ranks = {name: rank for rank, name in enumerate(name for name in new_names if name in common)}
    for name in sorted(common, key=lambda name: new_lines[name]):
        if old_ranks[name] != new_ranks[name]:
            rows.append([name, 'line', old_lines[name], new_lines[name]])
    return rows


def index_point(table, flat):
    position = []
    for size in reversed(table['shape']):
        position.append(flat % size)
        flat //= size
    position.reverse()
    return position


def describe_point(table, position):
    if not position:
        return 'scalar'
    axes = []
    for variable, index, place in zip(table['variables'], table['indexes'], position):
        unit = 'ps' if variable in TIME_VARIABLES else 'fF'
        axes.append(f'{AXIS_NAMES[variable]} {index[place]:g} {unit}')
    return f'[{",".join(str(place + 1) for place in position)}] ({", ".join(axes)})'


def compare_tables(old, new):
    changes = []
    notes = []
    if old['variables'] != new['variables']:
        notes.append(('axes', '/'.join(old['variables']) or 'scalar', '/'.join(new['variables']) or 'scalar'))
        return changes, notes

    # Pair the index points that both tables share
    pairs = []
    for axis, (old_index, new_index) in enumerate(zip(old['indexes'], new['indexes'])):
        if len(old_index) != len(new_index) or any(abs(a - b) > SAME for a, b in zip(old_index, new_index)):
            notes.append((f'index_{axis + 1}', ','.join(f'{value:g}' for value in old_index),
                          ','.join(f'{value:g}' for value in new_index)))
        pairing = {}
        for old_place, old_value in enumerate(old_index):
            for new_place, new_value in enumerate(new_index):
                if abs(old_value - new_value) <= SAME:
                    pairing[old_place] = new_place
                    break
        pairs.append(pairing)

    # Compare the values at the shared points
    for flat, old_value in enumerate(old['values']):
        position = index_point(old, flat)
        if any(place not in pairing for place, pairing in zip(position, pairs)):
            continue
        new_flat = 0
        for axis, place in enumerate(position):
            new_flat = new_flat * new['shape'][axis] + pairs[axis][place]
        new_value = new['values'][new_flat]
        changes.append((new_value - old_value, position, old_value, new_value))
    return changes, notes


def compare_liberty(report, corner, old, new, time_tolerance, capacitance_tolerance):
    arc_rows, one_side_rows, pin_rows, header_rows = [], [], [], []

    # Compare the header and the cell's own attributes
    for source, old_items, new_items in (('header', old['header'], new['header']), ('cell', old['cell'], new['cell']),
                                         ('supply', old['supplies'], new['supplies'])):
        for key in sorted(set(old_items) | set(new_items)):
            if old_items.get(key) != new_items.get(key):
                header_rows.append([corner, source, key, old_items.get(key, 'absent'), new_items.get(key, 'absent')])

    # Compare every arc's tables
    old_arcs, new_arcs = keyed_arcs(old), keyed_arcs(new)
    index_changes = collections.defaultdict(lambda: [0, set()])
    compared = 0
    moved = 0
    for key in sorted(set(old_arcs) | set(new_arcs)):
        pin, related, label, sense, ordinal = key
        shown_label = label if ordinal == 1 else f'{label}, #{ordinal}'
        if key not in new_arcs or key not in old_arcs:
            one_side_rows.append([corner, pin, related, shown_label, sense,
                                  'present' if key in old_arcs else 'absent', 'present' if key in new_arcs else 'absent'])
            continue
        compared += 1
        old_arc, new_arc = old_arcs[key], new_arcs[key]
        for name in sorted(set(old_arc['attributes']) | set(new_arc['attributes'])):
            if old_arc['attributes'].get(name) != new_arc['attributes'].get(name):
                header_rows.append([corner, f'arc {pin} from {related}', name, old_arc['attributes'].get(name, 'absent'),
                                    new_arc['attributes'].get(name, 'absent')])
        worst = None
        over = 0
        total = 0
        for table in TABLES:
            old_table = old_arc['tables'].get(table)
            new_table = new_arc['tables'].get(table)
            if old_table is None and new_table is None:
                continue
            if old_table is None or new_table is None:
                header_rows.append([corner, f'arc {pin} from {related}, {shown_label}', table,
                                    'present' if old_table else 'absent', 'present' if new_table else 'absent'])
                continue
            changes, notes = compare_tables(old_table, new_table)
            for note in notes:
                index_changes[note][0] += 1
                index_changes[note][1].add(key)
            for change in changes:
                total += 1
                if compare_values(change[2], change[3], time_tolerance):
                    over += 1
                if worst is None or abs(change[0]) > abs(worst[0][0]):
                    worst = (change, table, old_table)
        if over:
            moved += 1
            change, table, old_table = worst
            arc_rows.append([corner, pin, related, shown_label, sense,
                             f'{table} {describe_point(old_table, change[1])}',
                             f'{change[2]:.2f}', f'{change[3]:.2f}', f'{change[0]:+.2f}', f'{over} of {total}'])

    # Gather the index changes, which a new slew or load limit gives many tables at once
    for (field, old_index, new_index), (tables, arcs) in sorted(index_changes.items()):
        header_rows.append([corner, f'index of {plural(tables, "table")} in {plural(len(arcs), "arc")}', field,
                            old_index, new_index])

    # Compare the pins' capacitances, limits and other attributes
    entries = [(name, pin['attributes']) for name, pin in old['pins'].items()] + \
              [(f'bus {name}', bus['attributes']) for name, bus in old['buses'].items()]
    new_entries = dict([(name, pin['attributes']) for name, pin in new['pins'].items()] +
                       [(f'bus {name}', bus['attributes']) for name, bus in new['buses'].items()])
    capacitance_moved = 0
    for name, old_attributes in entries:
        new_attributes = new_entries.get(name)
        if new_attributes is None:
            continue
        for key in sorted(set(old_attributes) | set(new_attributes)):
            old_value = old_attributes.get(key)
            new_value = new_attributes.get(key)
            if old_value is None or new_value is None or old_value[0] == 'text':
                if old_value != new_value:
                    pin_rows.append([corner, name, key, old_value[1] if old_value else 'absent',
                                     new_value[1] if new_value else 'absent', ''])
                continue
            unit, tolerance = ('fF', capacitance_tolerance) if old_value[0] == 'capacitance' else ('ps', time_tolerance)
            if compare_values(old_value[1], new_value[1], tolerance):
                capacitance_moved += old_value[0] == 'capacitance'
                pin_rows.append([corner, name, f'{key} ({unit})', f'{old_value[1]:.4f}', f'{new_value[1]:.4f}',
                                 f'{new_value[1] - old_value[1]:+.4f}'])

    report.liberty['arcs'] += arc_rows
    report.liberty['one_side'] += one_side_rows
    report.liberty['pins'] += pin_rows
    report.liberty['other'] += header_rows
    only_new = sum(1 for row in one_side_rows if row[5] == 'absent')
    counts = [
        (moved, 'arc', f'moved by more than {time_tolerance:g} ps'),
        (len(one_side_rows) - only_new, 'arc', f'only in {report.old}'),
        (only_new, 'arc', f'only in {report.new}'),
        (capacitance_moved, 'pin capacitance value', f'moved by more than {capacitance_tolerance:g} fF'),
        (len(header_rows) + len(pin_rows) - capacitance_moved, 'other difference', ''),
    ]
    result = ', '.join(f'{plural(count, noun)} {text}'.rstrip() for count, noun, text in counts if count) or 'equal'
    return f'{compared} arcs, {len(new["pins"])} pins', result


def main():
    parser = argparse.ArgumentParser(description='Compare the hand-off views of two releases.')
    parser.add_argument('old_views')
    parser.add_argument('new_views')
    parser.add_argument('design')
    parser.add_argument('--old-label', default='old')
    parser.add_argument('--new-label', default='new')
    parser.add_argument('--report', help='also write the tables to this file')
    parser.add_argument('--time-tolerance', type=float, default=1.0, help='ps')
    parser.add_argument('--capacitance-tolerance', type=float, default=0.01, help='fF')
    arguments = parser.parse_args()
    if arguments.old_label == arguments.new_label:
        parser.error('the two releases need different labels')
    design = arguments.design
    report = Report(arguments.old_label, arguments.new_label)
    folders = {'old': arguments.old_views, 'new': arguments.new_views}
    labels = {'old': report.old, 'new': report.new}
    expected = ['LEF abstract', 'Pin order'] + [f'Liberty {corner}' for corner in CORNERS]
    compared = []

    # Read one view of both releases, noting each file that cannot be read
    def read_both(item, file_name, reader):
        views = {}
        for side, folder in folders.items():
            path = os.path.join(folder, file_name)
            print(f'views-compare: reading {labels[side]} {item} {path}', flush=True)
            try:
                if not os.path.isfile(path):
                    raise Unreadable(f'{path} is missing')
                views[side] = reader(path)
            except (Unreadable, OSError, UnicodeDecodeError, csv.Error, ValueError, IndexError) as error:
                print(f'views-compare: cannot read {labels[side]} {item}: {error}', flush=True)
                report.unreadable.append(f'{labels[side]} {item}: {error}')
        if len(views) == 2:
            compared.append(item)
            return views
        report.summary.append([item, '', 'not compared, a file cannot be read'])
        return None

    # Compare the abstracts
    ports = {}
    lef = read_both('LEF abstract', f'{design}.lef', lambda path: read_lef(path, design))
    if lef:
        rows = compare_lef(lef['old'], lef['new'])
        report.add('LEF abstract', ['Item', 'Field', report.old, report.new], rows)
        pins = len(lef['new']['macro']['pins'])
        shapes = sum(lef['new']['macro']['obstructions'].values())
        report.summary.append(['LEF abstract', f'{pins} pins, {shapes} obstruction shapes',
                               plural(len(rows), 'difference') if rows else 'equal'])
        for side in folders:
            bus_characters = lef[side]['header'].get('BUSBITCHARS', '"[]"').strip('"')
            ports[('LEF', side)] = lef_ports(lef[side], bus_characters)
        print(f'views-compare: LEF abstract, {plural(len(rows), "difference")}', flush=True)

    # Compare the pin order
    order = read_both('Pin order', f'{design}_pins.csv', read_pin_order)
    if order:
        rows = compare_pin_order(order['old'], order['new'])
        report.add('Pin order', ['Pin', 'Field', report.old, report.new], rows)
        report.summary.append(['Pin order', f'{len(order["new"])} pins', plural(len(rows), 'difference') if rows else 'equal'])
        print(f'views-compare: pin order, {plural(len(rows), "difference")}', flush=True)

    # Compare the timing views corner by corner
    for corner in CORNERS:
        views = read_both(f'Liberty {corner}', f'{design}_{corner}.lib', lambda path: read_liberty(path, design))
        if not views:
            continue
        scope, result = compare_liberty(report, corner, views['old'], views['new'],
                                        arguments.time_tolerance, arguments.capacitance_tolerance)
        report.summary.append([f'Liberty {corner}', scope, result])
        print(f'views-compare: Liberty {corner}, {scope} compared, {result}', flush=True)
        for side in folders:
            ports[(f'Liberty {corner}', side)] = (liberty_ports(views[side]), views[side]['supplies'])

    # Compare each source's ports between the releases
    port_rows = []
    sources = [source for source in ['LEF'] + [f'Liberty {corner}' for corner in CORNERS] if (source, 'old') in ports]
    for source in sources:
        old_signals, old_supplies = ports[(source, 'old')]
        new_signals, new_supplies = ports[(source, 'new')]
        port_rows.extend(compare_ports(source, old_signals, new_signals))
        for name in sorted(set(old_supplies) | set(new_supplies)):
            if old_supplies.get(name) != new_supplies.get(name):
                port_rows.append([source, f'supply {name}', old_supplies.get(name, 'absent'),
                                  new_supplies.get(name, 'absent')])

    # Compare each Liberty view's ports with the abstract of its own release
    for side in folders:
        for source in sources:
            if source != 'LEF' and ('LEF', side) in ports:
                for row in compare_ports(f'{labels[side]} {source}', ports[('LEF', side)][0], ports[(source, side)][0]):
                    port_rows.append([row[0] + ' against LEF', row[1], f'LEF {row[2]}', f'Liberty {row[3]}'])
    if sources:
        signals = ports[(sources[0], 'new')][0]
        bits = sum(width for _, width in signals.values())
        report.summary.insert(0, ['Ports', f'{len(signals)} ports of {bits} bits in {", ".join(sources)}',
                                  plural(len(port_rows), 'difference') if port_rows else 'equal'])
    else:
        report.summary.insert(0, ['Ports', '', 'not compared, no LEF or Liberty view can be read'])
    report.sections.insert(0, ('Ports', ['Source', 'Port', report.old, report.new], port_rows))
    report.differences += len(port_rows)

    # Gather the Liberty tables
    liberty_sections = [
        (f'Liberty arcs moved by more than {arguments.time_tolerance:g} ps',
         ['Corner', 'Pin', 'Related pin', 'Timing type', 'Sense', 'Largest change at', f'{report.old} ps',
          f'{report.new} ps', 'Change ps', 'Values moved'], 'arcs'),
        ('Liberty arcs in one release only',
         ['Corner', 'Pin', 'Related pin', 'Timing type', 'Sense', report.old, report.new], 'one_side'),
        ('Liberty pin attributes', ['Corner', 'Pin', 'Attribute', report.old, report.new, 'Change'], 'pins'),
        ('Other Liberty differences', ['Corner', 'Item', 'Field', report.old, report.new], 'other'),
    ]
    for title, headers, key in liberty_sections:
        report.add(title, headers, report.liberty[key])

    # Print the tables and write them out
    lines = ['Summary', '-------', ''] + rst_table(['View', 'Compared', f'{report.new} against {report.old}'],
                                                      report.summary)
    for title, headers, rows in report.sections:
        if rows:
            lines += ['', title, '-' * len(title), ''] + rst_table(headers, rows)
    if report.unreadable:
        lines += ['', 'Views that could not be read', '----------------------------', '']
        lines += [f'- {item}' for item in report.unreadable]
    text = '\n'.join(lines) + '\n'
    print()
    print(text)
    if arguments.report:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
        with open(arguments.report, 'w') as handle:
            handle.write(text)
        print(f'views-compare: tables written to {arguments.report}')

    # Fail unless every view of both releases was read and compared
    if report.unreadable or compared != expected:
        missing = [item for item in expected if item not in compared]
        print(f'views-compare: FAIL, not compared: {", ".join(missing)}')
        return 1
    print(f'views-compare: compared every view, {plural(report.differences, "difference")}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
