#!/usr/bin/env python3
# Workload power by unit

import argparse
import csv
import re
import sys

HEADER = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
UNITS = ['row stores', 'cluster lists', 'tile maps', 'lens tables', 'drive tables', 'logic', 'clock tree']
SPARE_UNIT = 'spare cells'
MACRO_UNITS = [
    (r'\.u_row_store\.u_ram$', 'row stores'),
    (r'\.u_cluster_list\.u_ram$', 'cluster lists'),
    (r'\.u_tile_map\.u_ram$', 'tile maps'),
    (r'\.u_lens_[ab]\.u_ram$', 'lens tables'),
    (r'\.u_drive\.u_ram$', 'drive tables'),
]


def unit_of(name, cell):
    if cell.startswith('fake'):
        for pattern, unit in MACRO_UNITS:
            if re.search(pattern, name):
                return unit
        raise ValueError(f'macro {name} ({cell}) belongs to no known memory')
    if name.startswith('spare_'):
        return SPARE_UNIT
    if cell.startswith('ICG') or name.startswith('clk'):
        return 'clock tree'
    return 'logic'


def read_split(path):
    split = dict.fromkeys(UNITS + [SPARE_UNIT], 0.0)
    macros = 0
    sram_gates = 0.0
    spare = {'leakage': 0.0, 'switching': 0.0}
    with open(path, newline='') as handle:
        reader = csv.reader(handle, delimiter='\t')
        header = next(reader, None)
        if header != HEADER:
            raise ValueError(f'{path}: header {header} is not {HEADER}')
        for number, row in enumerate(reader, start=2):
            if len(row) != len(HEADER):
                raise ValueError(f'{path}:{number}: {len(row)} fields')
            name = row[0].replace('\\', '')
            total = float(row[5])
            unit = unit_of(name, row[1])
            split[unit] += total
            if unit == SPARE_UNIT:
                spare['leakage'] += float(row[4])
                spare['switching'] += float(row[3])
            if row[1].startswith('fake'):
                macros += 1
            if row[1].startswith('ICG') and re.search(r'\.(u_gate|u_gate_read|u_gate_write)\.u_icg$', name) \
                    and re.search(r'\.(u_row_store|u_cluster_list|u_tile_map|u_lens_[ab]|u_drive)\.', name):
                sram_gates += total
    if macros == 0:
        raise ValueError(f'{path}: no SRAM macros')
    return split, macros, sram_gates, spare


def main():
    parser = argparse.ArgumentParser(description='Split sign-off\'s workload power by unit, from its per-instance table.')
    parser.add_argument('tables', nargs='+', metavar='LABEL=INSTANCES_TSV')
    parser.add_argument('--fixed-mw', type=float, required=True,
                        help='power that sign-off adds to each SRAM at any activity, in mW')
    args = parser.parse_args()

    columns = []
    for entry in args.tables:
        label, separator, path = entry.partition('=')
        if not separator:
            sys.exit(f'power split: {entry} is not LABEL=PATH')
        print(f'power split: reading {path}', flush=True)
        try:
            columns.append((label, *read_split(path)))
        except (OSError, ValueError) as error:
            sys.exit(f'power split: {error}')

    width = max(max(len(label) for label, *_ in columns) + 2, 10)

    def line(label, values, decimals=2):
        print(f'{label:<28}' + ''.join(f'{value:>{width}.{decimals}f}' for value in values))

    print(f'{"unit, mW at TT":<28}' + ''.join(f'{label:>{width}}' for label, *_ in columns))
    for unit in UNITS:
        line(unit, [split[unit] * 1e3 for _, split, *_ in columns])
    line('  of it SRAM clock gates', [gates * 1e3 for _, _, _, gates, _ in columns])

    # Print the spare cells to the nanowatt, since they only leak
    line(SPARE_UNIT, [split[SPARE_UNIT] * 1e3 for _, split, *_ in columns], 6)
    line('  of it leakage', [spare['leakage'] * 1e3 for *_, spare in columns], 6)
    line('  of it switching', [spare['switching'] * 1e3 for *_, spare in columns], 6)

    line('design share', [sum(split.values()) * 1e3 for _, split, *_ in columns])
    line('fixed SRAM power', [macros * args.fixed_mw for _, _, macros, *_ in columns])
    line('total', [sum(split.values()) * 1e3 + macros * args.fixed_mw for _, split, macros, *_ in columns])
    return 0


if __name__ == '__main__':
    sys.exit(main())
