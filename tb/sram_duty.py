#!/usr/bin/env python3
# SRAM clock duty and clock power

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time

# keep tb/ free of a bytecode cache of lockstep
sys.dont_write_bytecode = True
from lockstep import MACRO_PORTS, ROOT, build_bench, macro_list, renamed, top_header, working_tree

COLOR_NAMES = ('red', 'green', 'blue')
FRAME_PIXELS = 512 * 256

# macro kinds in print order, by wrapper and clock pin
KINDS = [
    ('row store read', 'u_row_store', 'rclk', 'detector'),
    ('row store write', 'u_row_store', 'wclk', 'detector'),
    ('cluster list', 'u_cluster_list', 'clk', 'detector'),
    ('tile map', 'u_tile_map', 'clk', 'render'),
    ('lens A', 'u_lens_a', 'clk', 'render'),
    ('lens B', 'u_lens_b', 'clk', 'render'),
    ('drive tables', 'u_drive', 'clk', 'render'),
]


def say(text):
    print('sram_duty: ' + text, flush=True)


def give_up(text):
    print('sram_duty: ' + text, file=sys.stderr, flush=True)
    sys.exit(2)


def block_after(text, start):
    depth = 0
    for position in range(text.index('{', start), len(text)):
        if text[position] == '{':
            depth += 1
        elif text[position] == '}':
            depth -= 1
            if depth == 0:
                return text[start:position + 1]
    raise ValueError('unbalanced braces')


def numbers(text, name):
    found = re.search(r'\b%s\s*\(\s*"([^"]*)"' % name, text)
    if not found:
        raise ValueError(f'no {name}')
    return [float(value) for value in found.group(1).replace('\\', ' ').split(',')]


def interpolate(index, values, point):
    if len(index) != len(values) or not index:
        raise ValueError('index and values differ in length')
    if len(index) == 1 or point <= index[0]:
        return values[0]
    for low in range(len(index) - 1):
        if point <= index[low + 1]:
            share = (point - index[low]) / (index[low + 1] - index[low])
            return values[low] + share * (values[low + 1] - values[low])
    return values[-1]


# energy in pJ of one rise and one fall at a clock pin
def clock_energy(path, cell, pin, slew):
    text = path.read_text()

    # Liberty gives internal energy in voltage unit times capacitance unit.
    volts = re.search(r'voltage_unit\s*:\s*"1(m?)V"', text)
    farads = re.search(r'capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(ff|pf)\s*\)', text, re.I)
    if not volts or not farads:
        raise ValueError('no voltage_unit or capacitive_load_unit')
    scale = float(farads.group(1)) * (1.0 if farads.group(2).lower() == 'pf' else 1e-3)
    scale *= 1e-3 if volts.group(1) else 1.0

    start = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)' % cell, text)
    if not start:
        raise ValueError(f'no cell {cell}')
    body = block_after(text, start.start())
    start = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)' % pin, body)
    if not start:
        raise ValueError(f'no pin {pin} in {cell}')
    body = block_after(body, start.start())
    start = re.search(r'\binternal_power\s*\(\s*\)', body)
    if not start:
        raise ValueError(f'no internal_power on {cell}/{pin}')
    body = block_after(body, start.start())
    energy = 0.0
    for edge in ('rise_power', 'fall_power'):
        start = re.search(r'\b%s\s*\(' % edge, body)
        if not start:
            raise ValueError(f'no {edge} on {cell}/{pin}')
        table = block_after(body, start.start())
        energy += interpolate(numbers(table, 'index_1'), numbers(table, 'values'), slew)
    return energy * scale


def counters(pins):
    lines = ['', '  // open edges at every macro clock pin', '  longint cycles = 0;']
    for number, (path, clock) in enumerate(pins):
        lines.append(f'  longint rises_{number} = 0, before_{number} = 0;')
        lines.append(f'  always @(posedge u_design.{path}.{clock}) rises_{number}++;')
    rises = ', '.join(f'rises_{number}' for number in range(len(pins)))
    before = ', '.join(f'before_{number}' for number in range(len(pins)))
    fields = ' %0d' * len(pins)

    # Runs of cycles with a phase transfer are printed with the counts at
    # their ends, so that any window of whole runs can be summed afterwards.
    lines += [
        '  logic [2:0] moved;',
        '  logic taken, starts, lum_ready_seen;',
        '  bit streaming = 0, frame_open = 0;',
        '  int words_0, words_1, words_2, frame_pixels;',
        '  int allocation = 0;',
        '',
        '  always @(posedge clk) begin',
        '    moved = {phase_b_valid & phase_b_ready, phase_g_valid & phase_g_ready, phase_r_valid & phase_r_ready};',
        '    taken = lum_valid & lum_ready;',
        '    starts = taken & lum_sof;',
        '    lum_ready_seen = lum_ready;',
        '  end',
        '',
        '  always @(negedge clk) begin',
        '    cycles++;',
        '    if (moved != 0) begin',
        '      if (!streaming) begin',
        f'        $display("DUTY START %0d{fields}", cycles, {before});',
        '        words_0 = 0;',
        '        words_1 = 0;',
        '        words_2 = 0;',
        '      end',
        '      streaming = 1;',
        '      words_0 += moved[0];',
        '      words_1 += moved[1];',
        '      words_2 += moved[2];',
        '    end else if (streaming) begin',
        f'      $display("DUTY STOP %0d %0d %0d %0d{fields}", cycles - 1, words_0, words_1, words_2, {before});',
        '      streaming = 0;',
        '    end',
        '',
        '    // frame from its lum_sof until lum_ready rises after its last pixel',
        '    if (allocation == 2 && lum_ready_seen) begin',
        f'      $display("DUTY ALLOCATED %0d{fields}", cycles - 1, {before});',
        '      allocation = 0;',
        '    end',
        '    if (allocation == 1 && !lum_ready_seen) allocation = 2;',
        '    if (starts) begin',
        f'      $display("DUTY SOF %0d{fields}", cycles, {before});',
        '      frame_open = 1;',
        '      frame_pixels = 0;',
        '    end',
        '    if (taken && frame_open) begin',
        '      frame_pixels++;',
        '      if (frame_pixels == %d) begin' % FRAME_PIXELS,
        '        $display("DUTY FRAME %0d", cycles);',
        '        frame_open = 0;',
        '        allocation = 1;',
        '      end',
        '    end',
    ]
    lines += [f'    before_{number} = rises_{number};' for number in range(len(pins))]
    lines += [
        '  end',
        '',
        '  final begin',
        '    if (streaming)',
        f'      $display("DUTY STOP %0d %0d %0d %0d{fields}", cycles, words_0, words_1, words_2, {rises});',
        f'    $display("DUTY END %0d{fields}", cycles, {rises});',
        '  end',
    ]
    return lines


def wrapper(header, top, pins):
    ports = re.findall(r'^\s*(input|output)\s+logic\s*(\[[^\]]*\])?\s*(\w+)', header, re.M)
    parameters = re.findall(r'parameter\s+\w+\s+(\w+)\s*=', header)
    overrides = ', '.join(f'.{name}({name})' for name in parameters)
    overrides = f'#({overrides}) ' if overrides else ''
    same = ', '.join(f'.{name}({name})' for _, _, name in ports)
    lines = [header, '', f'  {top}_measured {overrides}u_design ({same});']
    return '\n'.join(lines + counters(pins) + ['endmodule']) + '\n'


def parse_counts(line, words, pins):
    fields = line.split()
    if len(fields) != 3 + words + pins or not all(field.isdigit() for field in fields[2:]):
        give_up(f'cannot parse: {line}')
    values = [int(field) for field in fields[2:]]
    return values[0], values[1:1 + words], values[1 + words:]


def fraction(edges, cycles):
    return edges / cycles if cycles else 0.0


def main():
    parser = argparse.ArgumentParser(
        description='Build the working-tree RTL with the bench, run one bench entry from a zero start, and count '
                    'the rising edges at every SRAM clock pin over the run and over the back-to-back render '
                    'burst. Then estimate the SRAM clock power from the Liberty views.')
    parser.add_argument('--plusargs', default='+test=workload', help='bench entry (default +test=workload)')
    parser.add_argument('--out', default='build/sram_duty', help='work folder (default build/sram_duty)')
    parser.add_argument('--gap', type=int, default=1,
                        help='largest step in cycles between phase transfers inside the burst (default 1, '
                             'a transfer in every cycle)')
    parser.add_argument('--lib-dir', default='/opt/orfs/flow/platforms/asap7/lib/NLDM',
                        help='folder of the macro Liberty views, one MACRO.lib each')
    parser.add_argument('--clock-slew', type=float, default=0.05,
                        help='transition at the macro clock pins in ns, where the power tables are read')
    parser.add_argument('--target-gpix', type=float, default=3.0, help='pixel rate of the second estimate')
    parser.add_argument('--frame-hz', type=float, default=120.0, help='luminance frames a second')
    parser.add_argument('--logic-mw', type=float, default=0.0, help='logic and clock power to add, in mW')
    parser.add_argument('--fixed-mw', type=float, default=0.0, help='fixed SRAM power to add, in mW')
    parser.add_argument('--timeout', type=int, default=600, help='seconds the run may take')
    args = parser.parse_args()

    design, sources = working_tree()
    top = design['top']
    clock = next(entry for entry in design['clocks'] if entry['port'] == 'clk')
    frequency_ghz = 1.0 / clock['period_ns']
    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)

    # read the clock energy of every macro pin
    energies = {}
    for model, ports in MACRO_PORTS.items():
        path = pathlib.Path(args.lib_dir) / f'{model}.lib'
        for pin, _, _, _ in ports:
            try:
                energies[model, pin] = clock_energy(path, model, pin, args.clock_slew)
            except (OSError, ValueError) as error:
                give_up(f'no clock energy for {model}/{pin} in {path}: {error}')
            say(f'{model}/{pin}: {energies[model, pin]:.3f} pJ a cycle (rise and fall at {args.clock_slew} ns)')
    reference = 2.86 / frequency_ghz
    for model in ('fakeram_256x128', 'fakeram_256x64'):
        say(f'{model}: {energies[model, "clk"]:.3f} pJ against {reference:.3f} pJ from the release 1.0 sign-off '
            f'(2.86 mW at {frequency_ghz} GHz), {100 * (energies[model, "clk"] / reference - 1):+.1f}%')

    # list the macro clock pins
    generators = re.search(r'parameter\s+int\s+GENERATORS\s*=\s*(\d+)', top_header(sources, top))
    if not generators:
        give_up(f'no GENERATORS parameter on {top}')
    pins = []
    for path, model in macro_list(int(generators.group(1))):
        color = int(re.match(r'g_color\[(\d+)\]', path).group(1))
        for pin, _, _, _ in MACRO_PORTS[model]:
            kind = next(kind for kind in KINDS if f'.{kind[1]}.' in path and kind[2] == pin)
            generator = re.search(r'g_gen\[(\d+)\]', path)
            pins.append({'path': path, 'pin': pin, 'model': model, 'kind': kind[0], 'side': kind[3],
                         'color': COLOR_NAMES[color], 'generator': int(generator.group(1)) if generator else None,
                         'energy_pj': energies[model, pin]})
    say(f'{len(pins)} clock pins on {len(macro_list(int(generators.group(1))))} macros')

    # wrap the design in a counter of the same name
    files = []
    for name, text in sources.items():
        target = out / 'rtl' / name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(renamed(text, {top}, 'measured') if name in design['files'] else text)
        files.append(str(target))
    (out / 'sram_duty.sv').write_text(wrapper(top_header(sources, top), top,
                                              [(pin['path'], pin['pin']) for pin in pins]))
    files.append(str(out / 'sram_duty.sv'))

    # build the bench
    bench = design['bench']
    if not shutil.which('verilator'):
        give_up('no verilator on PATH')
    say(f'building in {out} with 4 threads')
    begun = time.time()
    if not build_bench(out, bench, files):
        give_up(f'build failed, see {out / "build.log"}')
    say(f'built in {time.time() - begun:.0f} s')

    # Run from a zero start, as lockstep does, so that every run counts the same edges.
    plusargs = [word for word in args.plusargs.split() if not word.startswith('+verilator+rand+reset')]
    say(f'running {" ".join(plusargs)}')
    begun = time.time()
    try:
        process = subprocess.run([str(out / 'obj' / ('V' + bench['top']))] + plusargs
                                 + [f'+period_ns={clock["period_ns"]}'],
                                 cwd=ROOT, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        give_up(f'the run took more than {args.timeout} s')
    output = process.stdout + process.stderr
    (out / 'run.log').write_text(output)
    if process.returncode != 0 or 'BENCH PASS' not in output or 'BENCH FAIL' in output:
        give_up(f'the run did not pass, see {out / "run.log"}')
    say(f'BENCH PASS in {time.time() - begun:.0f} s')

    # parse the counts
    count = len(pins)
    runs = []
    starts = {}
    frames = []
    sof = None
    finished = 0
    total = None
    for line in output.splitlines():
        if not line.startswith('DUTY '):
            continue
        word = line.split()[1]
        if word == 'START':
            cycle, _, counts = parse_counts(line, 0, count)
            starts = {'first': cycle, 'before': counts}
        elif word == 'STOP':
            cycle, words, counts = parse_counts(line, 3, count)
            if not starts:
                give_up(f'a stop without a start: {line}')
            runs.append(dict(starts, last=cycle, words=words, after=counts))
            starts = {}
        elif word == 'SOF':
            sof = parse_counts(line, 0, count)
        elif word == 'FRAME':
            parse_counts(line, 0, 0)
            finished += 1
        elif word == 'ALLOCATED':
            cycle, _, counts = parse_counts(line, 0, count)
            if sof is None:
                give_up(f'an allocation without a frame: {line}')
            frames.append({'first': sof[0], 'last': cycle, 'before': sof[2], 'after': counts})
        elif word == 'END':
            total = parse_counts(line, 0, count)
        else:
            give_up(f'cannot parse: {line}')
    if total is None:
        give_up('no DUTY END line in the run')
    cycles, _, edges = total
    if not any(edges):
        give_up('no macro clock pin rose in the whole run')
    say(f'{cycles} clk cycles, {sum(edges)} open edges, {len(runs)} stretches with a phase transfer in every cycle, '
        f'{finished} complete frames, {len(frames)} allocated')

    # Join the stretches that are at most --gap cycles apart and take the longest.
    if not runs:
        give_up('no phase word transferred in the run')
    stretches = [dict(runs[0])]
    for run in runs[1:]:
        if run['first'] - stretches[-1]['last'] <= args.gap:
            stretches[-1].update(last=run['last'], after=run['after'],
                                 words=[a + b for a, b in zip(stretches[-1]['words'], run['words'])])
        else:
            stretches.append(dict(run))
    window = max(stretches, key=lambda stretch: stretch['last'] - stretch['first'])
    window_cycles = window['last'] - window['first'] + 1
    window_edges = [after - before for after, before in zip(window['after'], window['before'])]
    words = sum(window['words'])
    pixels = 2 * words
    rate = pixels / window_cycles * frequency_ghz
    figure = re.search(r'^FIGURE pixel_rate_gpix ([\d.]+)$', output, re.M)
    say(f'render window: cycles {window["first"]} to {window["last"]} ({window_cycles} cycles), words '
        f'{"/".join(map(str, window["words"]))} (red/green/blue), {pixels} pixels, '
        f'{pixels / window_cycles:.4f} pixels a cycle, {rate:.3f} Gpix/s at {frequency_ghz} GHz')
    if figure:
        say(f'the bench prints FIGURE pixel_rate_gpix {figure.group(1)} (it divides by {clock["period_ns"]} ns '
            f'and takes each color over its own first and last word)')

        # A window that is not the bench's burst gives another rate.
        if abs(float(figure.group(1)) / rate - 1) > 0.01:
            give_up(f'the window gives {rate:.3f} Gpix/s, more than 1% away from the bench')
    else:
        say('the bench printed no FIGURE pixel_rate_gpix in this run')

    # detector edges of a frame, from its lum_sof to the end of its allocation
    detector = [0] * count
    for frame in frames:
        detector = [edges_so_far + after - before
                    for edges_so_far, after, before in zip(detector, frame['after'], frame['before'])]
    for frame in frames:
        say(f'frame: cycles {frame["first"]} to {frame["last"]} ({frame["last"] - frame["first"] + 1} cycles)')

    # fractions and power
    scale = args.target_gpix / rate
    for number, pin in enumerate(pins):
        pin['run_edges'] = edges[number]
        pin['run_fraction'] = fraction(edges[number], cycles)
        pin['window_edges'] = window_edges[number]
        pin['window_fraction'] = fraction(window_edges[number], window_cycles)
        if pin['side'] == 'render':
            pin['target_fraction'] = min(1.0, pin['window_fraction'] * scale)
        elif frames:
            pin['frame_edges'] = detector[number] / len(frames)
            pin['target_fraction'] = pin['frame_edges'] * args.frame_hz / (frequency_ghz * 1e9)
        else:
            pin['target_fraction'] = None
        pin['window_mw'] = pin['window_fraction'] * pin['energy_pj'] * frequency_ghz
        pin['target_mw'] = (pin['target_fraction'] * pin['energy_pj'] * frequency_ghz
                            if pin['target_fraction'] is not None else None)

    # print the counts by kind and color
    print()
    print(f'{"Kind":16s} {"Color":6s} {"Gen":>3s} {"Run edges":>10s} {"Run frac":>8s} '
          f'{"Window edges":>12s} {"Win frac":>8s} {"Frame edges":>11s}')
    for kind, *_ in KINDS:
        for pin in (pin for pin in pins if pin['kind'] == kind):
            generator = '' if pin['generator'] is None else str(pin['generator'])
            frame_edges = f'{pin["frame_edges"]:11.0f}' if 'frame_edges' in pin else f'{"":11s}'
            print(f'{kind:16s} {pin["color"]:6s} {generator:>3s} {pin["run_edges"]:10d} {pin["run_fraction"]:8.4f} '
                  f'{pin["window_edges"]:12d} {pin["window_fraction"]:8.4f} {frame_edges}')
    print(f'Whole run {cycles} cycles, render window {window_cycles} cycles, {len(frames)} frame(s) allocated')
    print()

    # print the power by kind
    print(f'{"Kind":16s} {"Pins":>4s} {"pJ/cycle":>8s} {"Win frac":>8s} {"Full mW":>8s} '
          f'{"Frac at " + format(args.target_gpix, ".1f"):>11s} {"mW at " + format(args.target_gpix, ".1f"):>9s}')
    kinds = {}
    for kind, *_ in KINDS:
        group = [pin for pin in pins if pin['kind'] == kind]
        known = all(pin['target_fraction'] is not None for pin in group)
        kinds[kind] = {
            'pins': len(group),
            'energy_pj': group[0]['energy_pj'],
            'window_fraction': sum(pin['window_fraction'] for pin in group) / len(group),
            'window_mw': sum(pin['window_mw'] for pin in group),
            'target_fraction': sum(pin['target_fraction'] for pin in group) / len(group) if known else None,
            'target_mw': sum(pin['target_mw'] for pin in group) if known else None,
        }
        entry = kinds[kind]
        target = (f'{entry["target_fraction"]:11.4f} {entry["target_mw"]:9.3f}' if known
                  else f'{"?":>11s} {"?":>9s}')
        print(f'{kind:16s} {entry["pins"]:4d} {entry["energy_pj"]:8.3f} {entry["window_fraction"]:8.4f} '
              f'{entry["window_mw"]:8.3f} {target}')
    window_mw = sum(entry['window_mw'] for entry in kinds.values())
    known = all(entry['target_mw'] is not None for entry in kinds.values())
    target_mw = sum(entry['target_mw'] for entry in kinds.values()) if known else None
    extra = args.logic_mw + args.fixed_mw
    for label, added in (('SRAM clocks', 0.0), ('Block total', extra)):
        target = f'{target_mw + added:9.3f}' if known else f'{"?":>9s}'
        print(f'{label:16s} {"":4s} {"":8s} {"":8s} {window_mw + added:8.3f} {"":11s} {target}')
    print(f'The block total adds {args.logic_mw:g} mW of logic and clock power and {args.fixed_mw:g} mW of fixed '
          f'SRAM power.')
    print()

    # state the assumptions
    assumptions = [
        f'Each open edge costs the rise_power plus fall_power of the clock pin, read at {args.clock_slew} ns.',
        f'Power is open fraction x energy x {frequency_ghz} GHz, summed over the {count} clock pins.',
        f'The render window is the longest stretch of phase transfers no more than {args.gap} cycle(s) apart, '
        f'from its first transfer to its last.',
        f'A phase word is two modulator pixels, and the pixel rate sums the three colors.',
        f'At {args.target_gpix} Gpix/s the tile maps, lens banks and drive tables open {scale:.4f} times as '
        f'often as in the window.',
        f'The row store and cluster list open as often as in the run\'s frames, from lum_sof to the rise of '
        f'lum_ready after the allocation, at {args.frame_hz:g} frames a second.',
        'The fixed SRAM power and the logic and clock power are added only as given.',
    ]
    for text in assumptions:
        print('assumed: ' + text)

    results = {
        'plusargs': ' '.join(plusargs),
        'frequency_ghz': frequency_ghz,
        'cycles': cycles,
        'window': {'first': window['first'], 'last': window['last'], 'cycles': window_cycles,
                   'words': window['words'], 'pixels': pixels, 'pixels_per_cycle': pixels / window_cycles,
                   'gpix': rate, 'bench_gpix': float(figure.group(1)) if figure else None, 'gap': args.gap},
        'frames': [{'first': frame['first'], 'last': frame['last']} for frame in frames],
        'complete_frames': finished,
        'energies_pj': {f'{model}/{pin}': energy for (model, pin), energy in energies.items()},
        'target_gpix': args.target_gpix,
        'frame_hz': args.frame_hz,
        'pins': pins,
        'kinds': kinds,
        'power_mw': {'window': window_mw, 'target': target_mw, 'logic': args.logic_mw, 'fixed': args.fixed_mw,
                     'window_total': window_mw + extra, 'target_total': target_mw + extra if known else None},
        'assumptions': assumptions,
    }
    name = '_'.join(word.strip('+').replace('=', '-') for word in plusargs)
    (out / f'{name}.json').write_text(json.dumps(results, indent=1) + '\n')
    say(f'results in {out / (name + ".json")}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
