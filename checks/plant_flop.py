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
    place = None
    joined = 0
    section = ''
    result = []
    for line in lines:
        words = line.split()
        if words[:1] in (['COMPONENTS'], ['NETS']):
            section = words[0]
            line = count_up(line, section, 2 if section == 'COMPONENTS' else 1)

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
        elif words == ['END', 'NETS']:
            pins = ['D', 'SE', 'SI'] + ([] if args.clocked else ['CLK'])
            loads = ' '.join(f'( {flop} {pin} )' for pin in pins)
            result.append(f'    - {args.name}_low ( {tie} L ) {loads} + USE SIGNAL ;\n')
        result.append(line)
    if args.clocked and joined != 1:
        sys.exit(f'plant: the clock pin of {args.beside} is on {joined} nets of {args.input}')
    return result


def plant_verilog(text, args):
    flop = f'{args.name}_sdfh'
    low = f'{args.name}_low'
    clock = low
    if args.clocked:
        escaped = re.escape('\\' + args.beside) + r'\s'
        plain = r'(?<![\w\\])' + re.escape(args.beside) + r'\s'
        match = re.search(rf'(?:{escaped}|{plain})\s*\(([^;]*);', text)
        pin = re.search(r'\.CLK\(\s*(\\\S+ |[^\s)]+)\s*\)', match.group(1)) if match else None
        if pin is None:
            sys.exit(f'plant: no clock pin of {args.beside} in {args.input}')
        clock = pin.group(1)
    end = text.rfind('endmodule')
    if end < 0:
        sys.exit(f'plant: no endmodule in {args.input}')
    cells = (f' wire {low};\n'
             f' {TIE_CELL} {args.name}_tielo (.L({low}));\n'
             f' {FLOP_CELL} {flop} (.CLK({clock}),\n'
             f'    .D({low}),\n'
             f'    .SE({low}),\n'
             f'    .SI({low}),\n'
             f'    .QN());\n')
    return text[:end] + cells + text[end:]


def main():
    parser = argparse.ArgumentParser(description='Add a scan flop on no chain, with its inputs tied low, '
                                                 'to a copy of a DEF or Verilog netlist.')
    parser.add_argument('--name', required=True, help='name of the flop and its tie cell, before _sdfh and _tielo')
    parser.add_argument('--beside', required=True, help='flop whose place, and clock with --clocked, the new flop takes')
    parser.add_argument('--clocked', action='store_true', help='clock the flop instead of tying its clock low')
    parser.add_argument('input')
    parser.add_argument('output')
    args = parser.parse_args()

    print(f'plant: {args.name}_sdfh {"clocked" if args.clocked else "unclocked"}, beside {args.beside}, '
          f'in a copy of {args.input}', flush=True)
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
