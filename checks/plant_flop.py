#!/usr/bin/env python3
# Scan flop planted in a layout or netlist

import argparse
import re
import sys

FLOP_CELL = 'SDFHx1_ASAP7_75t_R'
TIE_CELL = 'TIELOx1_ASAP7_75t_L'


def def_name(name):
    return name.replace('[', '\\[').replace(']', '\\]')


def count_up(line, keyword, added):
    match = re.match(rf'^{keyword} (\d+) ;$', line.strip())
    return f'{keyword} {int(match.group(1)) + added} ;\n'


def plant_def(lines, args):
    flop = f'{args.name}_sdfh'
    tie = f'{args.name}_tielo'
    beside = def_name(args.beside)
    clock_pin = f'( {beside} CLK )'
    data_pin = f'( {beside} D )'
    place = None
    joined = 0
    moved = 0
    section = ''
    result = []
    for line in lines:
        words = line.split()
        if words[:1] in (['COMPONENTS'], ['NETS']):
            section = words[0]
            line = count_up(line, section, 2 if section == 'COMPONENTS' else 1 + args.used)

        # Take the place of the neighbour for the new cells
        elif section == 'COMPONENTS' and words[:2] == ['-', beside]:
            match = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', line)
            if match:
                place = match.groups()
        elif words == ['END', 'COMPONENTS']:
            if place is None:
                sys.exit(f'plant: {args.beside} is not placed in {args.input}')
            x, y, orient = place
            for cell, master in ((flop, FLOP_CELL), (tie, TIE_CELL)):
                result.append(f'    - {cell} {master} + PLACED ( {x} {y} ) {orient} ;\n')

        # Hang the flop on the neighbour's clock net, or tie its clock low
        elif section == 'NETS' and args.clocked and clock_pin in line:
            line = line.replace(clock_pin, f'{clock_pin} ( {flop} CLK )')
            joined += 1

        # Move the neighbour's data pin onto the flop's output
        elif section == 'NETS' and args.used and data_pin in line:
            line = line.replace(data_pin, '')
            moved += 1
        elif words == ['END', 'NETS']:
            pins = ['D', 'SE', 'SI'] + ([] if args.clocked else ['CLK'])
            loads = ' '.join(f'( {flop} {pin} )' for pin in pins)
            result.append(f'    - {args.name}_low ( {tie} L ) {loads} + USE SIGNAL ;\n')
            if args.used:
                result.append(f'    - {args.name}_q ( {flop} QN ) {data_pin} + USE SIGNAL ;\n')
        result.append(line)
    if args.clocked and joined != 1:
        sys.exit(f'plant: the clock pin of {args.beside} is on {joined} nets of {args.input}')
    if args.used and moved != 1:
        sys.exit(f'plant: the data pin of {args.beside} is on {moved} nets of {args.input}')
    return result


def plant_verilog(text, args):
    flop = f'{args.name}_sdfh'
    low = f'{args.name}_low'
    output = f'{args.name}_q' if args.used else ''
    clock = low
    escaped = re.escape('\\' + args.beside) + r'\s'
    plain = r'(?<![\w\\])' + re.escape(args.beside) + r'\s'
    match = re.search(rf'(?:{escaped}|{plain})\s*\(([^;]*);', text)
    if match is None:
        sys.exit(f'plant: no cell {args.beside} in {args.input}')
    if args.clocked:
        pin = re.search(r'\.CLK\(\s*(\\\S+ |[^\s)]+)\s*\)', match.group(1))
        if pin is None:
            sys.exit(f'plant: no clock pin of {args.beside} in {args.input}')
        clock = pin.group(1)

    # Move the neighbour's data pin onto the flop's output
    if args.used:
        body, moved = re.subn(r'\.D\(\s*(\\\S+ |[^\s)]+)\s*\)', f'.D({output})', match.group(1))
        if moved != 1:
            sys.exit(f'plant: {args.beside} has {moved} data pins in {args.input}')
        text = text[:match.start(1)] + body + text[match.end(1):]

    # Declare the new nets ahead of every cell, since the neighbour may now use one
    wires = re.search(r'^ wire ', text, re.M)
    end = text.rfind('endmodule')
    if wires is None or end < 0:
        sys.exit(f'plant: no wire declaration or no endmodule in {args.input}')
    nets = f' wire {low};\n' + (f' wire {output};\n' if args.used else '')
    cells = (f' {TIE_CELL} {args.name}_tielo (.L({low}));\n'
             f' {FLOP_CELL} {flop} (.CLK({clock}),\n'
             f'    .D({low}),\n'
             f'    .SE({low}),\n'
             f'    .SI({low}),\n'
             f'    .QN({output}));\n')
    return text[:wires.start()] + nets + text[wires.start():end] + cells + text[end:]


def main():
    parser = argparse.ArgumentParser(description='Add a scan flop on no chain, with its inputs tied low, '
                                                 'to a copy of a DEF or Verilog netlist.')
    parser.add_argument('--name', required=True, help='name of the flop and its tie cell, before _sdfh and _tielo')
    parser.add_argument('--beside', required=True, help='flop whose place, and clock with --clocked, the new flop takes')
    parser.add_argument('--clocked', action='store_true', help='clock the flop instead of tying its clock low')
    parser.add_argument('--used', action='store_true',
                        help='move the data pin of the neighbour onto the output of the flop, as a metal change would')
    parser.add_argument('input')
    parser.add_argument('output')
    args = parser.parse_args()

    print(f'plant: {args.name}_sdfh {"clocked" if args.clocked else "unclocked"}, '
          f'{"driving the data pin of" if args.used else "beside"} {args.beside}, in a copy of {args.input}', flush=True)
    try:
        with open(args.input) as handle:
            if args.input.endswith('.def'):
                planted = ''.join(plant_def(handle, args))
            else:
                planted = plant_verilog(handle.read(), args)
    except OSError as error:
        sys.exit(f'plant: {error}')
    with open(args.output, 'w') as handle:
        handle.write(planted)
    print(f'plant: wrote {args.output}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
