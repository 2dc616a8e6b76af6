#!/usr/bin/env python3
# Workload power by unit

import argparse
import csv
import os
import re
import sys

HEADER = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
UNITS = ['row stores', 'cluster lists', 'tile maps', 'lens tables', 'drive tables', 'logic', 'clock tree']
SPARE_UNIT = 'unused spare cells'
PHYSICAL_CELLS = ('FILLER', 'DECAP', 'TAPCELL')
CLOCK_PINS = ('CLK', 'clk')
MACRO_UNITS = [
    (r'\.u_row_store\.u_ram$', 'row stores'),
    (r'\.u_cluster_list\.u_ram$', 'cluster lists'),
    (r'\.u_tile_map\.u_ram$', 'tile maps'),
    (r'\.u_lens_[ab]\.u_ram$', 'lens tables'),
    (r'\.u_drive\.u_ram$', 'drive tables'),
]


def read_directions(paths):
    directions = {}
    cell = pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ['MACRO']:
                    cell, pin = words[1], None
                elif words[:1] == ['PIN'] and cell:
                    pin = words[1]
                elif words[:1] == ['DIRECTION'] and pin:
                    directions.setdefault(cell, {})[pin] = words[1]
                elif words[:2] in (['USE', 'POWER'], ['USE', 'GROUND']) and pin:
                    directions[cell].pop(pin, None)
    return directions


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    ports = set(re.findall(r'^\s*(?:input|output|inout)\s+(?:\[[^\]]*\]\s*)?([^\s;]+)\s*;', text, re.M))
    cells = {}
    pins = {}
    net_pins = {}
    for left, right in re.findall(r'^\s*assign\s+(\S+)\s*=\s*([^;]+?)\s*;', text, re.M):
        for net in (left, right):
            net_pins.setdefault(net.lstrip('\\'), []).append(('assign', ''))
    for cell, name, body in re.findall(r'^\s*([A-Za-z]\w*)\s+(\\\S+|[^\s(]+)\s*\(([^;]*)\)\s*;', text, re.M):
        if cell == 'module':
            continue
        name = name.lstrip('\\')
        cells[name] = cell
        pins[name] = {}
        for pin, nets in re.findall(r'\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^\s()]*)\s*\)', body):
            for net in nets.strip('{}').split(','):
                net = net.strip().lstrip('\\')
                if net:
                    pins[name][pin] = net
                    net_pins.setdefault(net, []).append((name, pin))
    return ports, cells, pins, net_pins


def sort_spares(netlist, directions):
    ports, cells, pins, net_pins = netlist

    def is_port(net):
        return re.sub(r'\[\d+\]$', '', net) in ports

    # A spare cell is unused while it stays as it was sown: no output drives a
    # pin and every input is on a spare tie cell. A tie cell is unused while it
    # ties nothing but unused spares.
    spares = {}
    for name, cell in cells.items():
        if not name.startswith('spare_'):
            continue
        if cell not in directions:
            raise ValueError(f'no LEF view of {cell}, the cell of {name}')
        inputs = [pins[name].get(pin) for pin, way in directions[cell].items() if way != 'OUTPUT']
        outputs = [pins[name].get(pin) for pin, way in directions[cell].items() if way == 'OUTPUT']
        spares[name] = (inputs, outputs)
    tie_nets = {net for inputs, outputs in spares.values() if not inputs for net in outputs if net}
    unused = set()
    for name, (inputs, outputs) in spares.items():
        if inputs and not any(net and (len(net_pins[net]) > 1 or is_port(net)) for net in outputs) \
                and all(net in tie_nets for net in inputs):
            unused.add(name)
    for name, (inputs, outputs) in spares.items():
        if not inputs and not any(net and (is_port(net) or any(load != name and load not in unused
                                                               for load, _ in net_pins[net]))
                                  for net in outputs):
            unused.add(name)

    # A used spare joins the clock tree when it drives a clock pin or a clock cell.
    # A tie cell stays in the logic, even where it ties the clock of an unclocked flop.
    clock = set()
    for name in {name for name, (inputs, _) in spares.items() if inputs} - unused:
        for net in spares[name][1]:
            for load, pin in net_pins.get(net, []):
                if load != name and (pin in CLOCK_PINS or load.startswith('clk') or cells.get(load, '').startswith('ICG')):
                    clock.add(name)
    return set(spares), unused, clock


def unit_of(name, cell, spares):
    if cell.startswith('fake'):
        for pattern, unit in MACRO_UNITS:
            if re.search(pattern, name):
                return unit
        raise ValueError(f'macro {name} ({cell}) belongs to no known memory')
    all_spares, unused, clock = spares
    if name in unused:
        return SPARE_UNIT
    if name in clock:
        return 'clock tree'
    if name in all_spares:
        return 'logic'
    if cell.startswith('ICG') or name.startswith('clk'):
        return 'clock tree'
    return 'logic'


def read_split(path, netlist_path, directions):
    print(f'power split: reading {netlist_path}', flush=True)
    netlist = read_netlist(netlist_path)
    spares = sort_spares(netlist, directions)
    cells = netlist[1]
    split = dict.fromkeys(UNITS + [SPARE_UNIT], 0.0)
    used_power = dict.fromkeys(UNITS, 0.0)
    macros = 0
    sram_gates = 0.0
    spare = {'leakage': 0.0, 'switching': 0.0}
    seen = set()
    print(f'power split: reading {path}', flush=True)
    with open(path, newline='') as handle:
        reader = csv.reader(handle, delimiter='\t')
        header = next(reader, None)
        if header != HEADER:
            raise ValueError(f'{path}: header {header} is not {HEADER}')
        for number, row in enumerate(reader, start=2):
            if len(row) != len(HEADER):
                raise ValueError(f'{path}:{number}: {len(row)} fields')
            name = row[0].replace('\\', '')
            if not row[1].startswith(PHYSICAL_CELLS):
                if cells.get(name) != row[1]:
                    raise ValueError(f'{netlist_path} does not match {path}: {name} ({row[1]}) is '
                                     + (f'a {cells[name]} there' if name in cells else 'not there'))
            seen.add(name)
            total = float(row[5])
            unit = unit_of(name, row[1], spares)
            split[unit] += total
            if unit == SPARE_UNIT:
                spare['leakage'] += float(row[4])
                spare['switching'] += float(row[3])
            elif name in spares[0]:
                used_power[unit] += total
            if row[1].startswith('fake'):
                macros += 1
            if row[1].startswith('ICG') and re.search(r'\.(u_gate|u_gate_read|u_gate_write)\.u_icg$', name) \
                    and re.search(r'\.(u_row_store|u_cluster_list|u_tile_map|u_lens_[ab]|u_drive)\.', name):
                sram_gates += total
    if macros == 0:
        raise ValueError(f'{path}: no SRAM macros')
    missing = sorted(set(cells) - seen)
    if missing:
        raise ValueError(f'{netlist_path} does not match {path}: {len(missing)} cells are not in the table, '
                         f'such as {", ".join(missing[:3])}')
    all_spares, unused, _ = spares
    counts = {'used': len(all_spares - unused), 'unused': len(unused)}
    print(f'power split: spare cells {counts["used"]} used, {counts["unused"]} unused in {netlist_path}')
    return split, macros, sram_gates, spare, used_power, counts


def main():
    parser = argparse.ArgumentParser(description='Split sign-off\'s workload power by unit, from its per-instance table '
                                                 'and the netlist of the same layout.')
    parser.add_argument('tables', nargs='+', metavar='LABEL=INSTANCES_TSV[,NETLIST]')
    parser.add_argument('--fixed-mw', type=float, required=True,
                        help='power that sign-off adds to each SRAM at any activity, in mW')
    parser.add_argument('--lef', action='append', required=True, help='cell LEF, for the direction of the spare cells\' pins')
    args = parser.parse_args()

    columns = []
    try:
        directions = read_directions(args.lef)
        for entry in args.tables:
            label, separator, paths = entry.partition('=')
            path, comma, netlist = paths.partition(',')
            if not separator or not path:
                sys.exit(f'power split: {entry} is not LABEL=INSTANCES_TSV[,NETLIST]')
            # Without a netlist, take the one that the same sign-off run wrote
            # beside its power table
            if not comma:
                netlist = os.path.join(os.path.dirname(os.path.dirname(path)), 'layout', 'final.v')
            columns.append((label, *read_split(path, netlist, directions)))
    except (OSError, ValueError) as error:
        sys.exit(f'power split: {error}')

    width = max(max(len(label) for label, *_ in columns) + 2, 10)

    def line(label, values, decimals=2):
        print(f'{label:<28}' + ''.join(f'{value:>{width}.{decimals}f}' for value in values))

    print(f'{"unit, mW at TT":<28}' + ''.join(f'{label:>{width}}' for label, *_ in columns))
    for unit in UNITS:
        line(unit, [split[unit] * 1e3 for _, split, *_ in columns])
        if unit in ('logic', 'clock tree'):
            line('  of it used spare cells', [used[unit] * 1e3 for *_, used, _ in columns], 6)
    line('  of it SRAM clock gates', [gates * 1e3 for _, _, _, gates, *_ in columns])

    # Print the unused spare cells to the nanowatt, since they only leak
    line(SPARE_UNIT, [split[SPARE_UNIT] * 1e3 for _, split, *_ in columns], 6)
    line('  of it leakage', [spare['leakage'] * 1e3 for *_, spare, _, _ in columns], 6)
    line('  of it switching', [spare['switching'] * 1e3 for *_, spare, _, _ in columns], 6)
    line('spare cells used', [counts['used'] for *_, counts in columns], 0)
    line('spare cells unused', [counts['unused'] for *_, counts in columns], 0)

    line('design share', [sum(split.values()) * 1e3 for _, split, *_ in columns])
    line('fixed SRAM power', [macros * args.fixed_mw for _, _, macros, *_ in columns])
    line('total', [sum(split.values()) * 1e3 + macros * args.fixed_mw for _, split, macros, *_ in columns])
    return 0


if __name__ == '__main__':
    sys.exit(main())
