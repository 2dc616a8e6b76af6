#!/usr/bin/env python3
# Workload power by unit

import argparse
import csv
import re
import sys

HEADER = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
UNITS = ['row stores', 'cluster lists', 'tile maps', 'lens tables', 'drive tables', 'logic', 'clock tree']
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
    if cell.startswith('ICG') or name.startswith('clk'):
        return 'clock tree'
    return 'logic'


def read_split(path):
    split = dict.fromkeys(UNITS, 0.0)
    macros = 0
    sram_gates = 0.0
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
            if row[1].startswith('fake'):
                macros += 1
            if row[1].startswith('ICG') and re.search(r'\.(u_gate|u_gate_read|u_gate_write)\.u_icg$', name) \
                    and re.search(r'\.(u_row_store|u_cluster_list|u_tile_map|u_lens_[ab]|u_drive)\.', name):
                sram_gates += total
    if macros == 0:
        raise ValueError(f'{path}: no SRAM macros')
    return split, macros, sram_gates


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

    width = max(len(label) for label, *_ in columns) + 2
    print(f'{"unit, mW at TT":<28}' + ''.join(f'{label:>{max(width, 10)}}' for label, *_ in columns))
    for unit in UNITS:
        print(f'{unit:<28}' + ''.join(f'{split[unit] * 1e3:>{max(width, 10)}.2f}' for _, split, _, _ in columns))
    print(f'{"  of it SRAM clock gates":<28}' + ''.join(f'{gates * 1e3:>{max(width, 10)}.2f}' for *_, gates in columns))
    print(f'{"design share":<28}' + ''.join(f'{sum(split.values()) * 1e3:>{max(width, 10)}.2f}'
                                            for _, split, _, _ in columns))
    print(f'{"fixed SRAM power":<28}' + ''.join(f'{macros * args.fixed_mw:>{max(width, 10)}.2f}'
                                                for _, _, macros, _ in columns))
    print(f'{"total":<28}' + ''.join(f'{sum(split.values()) * 1e3 + macros * args.fixed_mw:>{max(width, 10)}.2f}'
                                     for _, split, macros, _ in columns))
    return 0


if __name__ == '__main__':
    sys.exit(main())
