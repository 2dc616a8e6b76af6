#!/usr/bin/env python3
# Lockstep check of a changed design

import argparse
import concurrent.futures
import json
import pathlib
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent

# macros of one color slice, by path inside the slice
SLICE_MACROS = [
    ('u_cluster_list.u_ram', 'fakeram_256x128'),
    ('u_tile_map.u_ram', 'fakeram_256x128'),
    ('u_lens_a.u_ram', 'fakeram_256x64'),
    ('u_lens_b.u_ram', 'fakeram_256x64'),
    ('u_render.g_gen[{generator}].u_drive.u_ram', 'fakeram_256x64'),
    ('u_detect.u_row_store.u_ram', 'fakeregfile_128x64'),
]
COLORS = 3

# macro ports as clock, enable, other input pins and read data
MACRO_PORTS = {
    'fakeram_256x128': [('clk', 'ce_in', ['we_in', 'addr_in', 'wd_in'], 'rd_out')],
    'fakeram_256x64': [('clk', 'ce_in', ['we_in', 'addr_in', 'wd_in'], 'rd_out')],
    'fakeregfile_128x64': [('rclk', 'ren_in', ['raddr_in'], 'rdata_out'),
                           ('wclk', 'wen_in', ['waddr_in', 'wdata_in', 'wmask_in'], None)],
}

# CONTROL and STATUS word addresses, the LOST_MASK bits and the CLUSTERS_LOST bit
CONTROL_ADDRESS = 0x001
STATUS_ADDRESS = 0x002
MASK_BITS = 0b1110
LOST_BIT = 2

# Planted differences for the base copy, each a list of file, old text and new text
REGBANK = 'rtl/lse_regbank.sv'
PLANTS = {
    'control-bit1': [(REGBANK, 'REG_CONTROL: read_data[0] = drive_loaded;',
                      "REG_CONTROL: read_data[1:0] = {1'b1, drive_loaded};")],
    'status-bit2': [(REGBANK, 'REG_STATUS: read_data[2:0] = status;',
                     "REG_STATUS: read_data[2:0] = status ^ 3'b100;")],
    'replaced-mask': [(REGBANK, '  logic [2:0]   status;\n', '  logic [2:0]   status;\n  logic [2:0]   leak_mask;\n'),
                      (REGBANK, "      drive_loaded <= 1'b0;\n",
                       "      drive_loaded <= 1'b0;\n      leak_mask <= '0;\n"),
                      (REGBANK, '        drive_loaded <= command_wdata[0];\n',
                       '        drive_loaded <= command_wdata[0];\n        leak_mask <= command_wdata[3:1];\n'),
                      (REGBANK, 'REG_REPLACED: read_data[15:0] = replaced[c];',
                       "REG_REPLACED: read_data[15:0] = leak_mask[c] ? 16'd0 : replaced[c];")],
    'lost-late': [(REGBANK, '  // sticky status, a new event wins over a clear\n',
                   '  logic lost_late;\n\n  always_ff @(posedge clk) begin\n    lost_late <= rst_n & |lost;\n  end\n\n'
                   '  // sticky status, a new event wins over a clear\n'),
                  (REGBANK, '{|lost, discarded, short_frame}', '{lost_late, discarded, short_frame}')],
    'lost-blind': [(REGBANK, '{|lost, discarded, short_frame}', '{|lost[1:0], discarded, short_frame}')],
}

PRINT_LOCK = threading.Lock()


def say(text):
    with PRINT_LOCK:
        print('lockstep: ' + text, flush=True)


def give_up(text):
    print('lockstep: ' + text, file=sys.stderr, flush=True)
    sys.exit(2)


def read_sources(folder, names):
    missing = [name for name in names if not (folder / name).is_file()]
    if missing:
        give_up(f'{folder} has no {", ".join(missing)}')
    return {name: (folder / name).read_text() for name in names}


def model_names(folder):
    models = sorted(str(path.relative_to(folder)) for path in (folder / 'tb/models').glob('*.sv'))
    if not models:
        give_up(f'no SRAM or clock-gate models in {folder / "tb/models"}')
    return models


def working_tree():
    design = json.load(open(ROOT / 'design.json'))
    return design, read_sources(ROOT, design['files'] + model_names(ROOT))


# Sources of the base release, listed by its own design.json where it has one
def base_tree(folder, design):
    files = design['files']
    if (folder / 'design.json').is_file():
        base = json.load(open(folder / 'design.json'))
        if base['top'] != design['top']:
            give_up(f'the base top is {base["top"]}, the design top {design["top"]}')
        files = base['files']
    return read_sources(folder, files + model_names(folder))


def renamed(text, names, tag):
    for name in sorted(names, key=len, reverse=True):
        text = re.sub(r'\b%s\b' % name, name + '_' + tag, text)
    return text


def top_header(sources, top):
    text = next(text for text in sources.values() if re.search(r'^module %s\b' % top, text, re.M))
    return text[text.index('module ' + top):text.index(');') + 2]


def gate_fault(spec, sources):
    instance, term = spec.split('=', 1)
    name = 'rtl/lse_color.sv'
    text = sources.get(name, '')
    found = re.findall(r'lse_ram_\w+\s+%s\s*\(\s*\.clk\(clk\),' % re.escape(instance), text)
    if len(found) != 1:
        give_up(f'no single macro wrapper {instance} on clk in {name}')
    old = found[0]
    clock = f'{instance.removeprefix("u_")}_fault_clk'

    # A second gate in front of the wrapper, open in color 0 only on the
    # chosen term, leaves the macro's ce_in as it was but not its clock.
    new = (f'logic {clock};\n\n'
           f'  lse_clock_gate u_gate_fault (\n'
           f'    .clk(clk),\n'
           f'    .enable(COLOR != 0 || ({term})),\n'
           f'    .rst_n(rst_n),\n'
           f'    .test_enable(scan_en),\n'
           f'    .gclk({clock})\n'
           f'  );\n\n  ' + old.replace('.clk(clk)', f'.clk({clock})'))
    return name, old, new


def model_widths(sources):
    widths = {}
    words = {}
    for model in MACRO_PORTS:
        text = next(text for text in sources.values() if re.search(r'^module %s\b' % model, text, re.M))
        for high, port in re.findall(r'^\s*(?:input|output)\s+logic\s*(?:\[(\d+):0\])?\s*(\w+)', text, re.M):
            widths[model, port] = int(high) + 1 if high else 1
        words[model] = int(re.search(r'\bmemory\s*\[(\d+)\]', text).group(1))
    return widths, words


def macro_list(generators):
    macros = []
    for color in range(COLORS):
        for inside, model in SLICE_MACROS:
            for generator in range(generators) if '{generator}' in inside else [None]:
                macros.append((f'g_color[{color}].u_slice.' + inside.format(generator=generator), model))
    return macros


def macro_checks(macros, widths, words, labels):
    lines = ['', '  // macro pins at every access, closed gates of both copies']
    for counter in ('pin_differences', 'value_differences', 'gate_closed', 'array_differences', 'words_used'):
        lines.append(f'  int {counter} = 0;')
    lines += ['  longint accesses_a = 0;', '  longint accesses_b = 0;', '  bit access_a;', '  bit access_b;']
    sample = ['  always @(posedge clk) begin']
    check = ['  always @(negedge clk) begin']
    number = 0
    for path, model in macros:
        for clock, enable, pins, read in MACRO_PORTS[model]:
            width = sum(widths[model, pin] for pin in [enable] + pins)
            lines.append(f'  logic [{width - 1}:0] sampled_a_{number}, sampled_b_{number};')
            lines.append(f'  int rises_a_{number} = 0, rises_b_{number} = 0;')
            for tag, copy in (('a', 'u_design'), ('b', 'u_other')):
                lines.append(f'  always @(posedge {copy}.{path}.{clock}) rises_{tag}_{number}++;')
                joined = ', '.join(f'{copy}.{path}.{pin}' for pin in [enable] + pins)
                sample.append(f'    sampled_{tag}_{number} = {{{joined}}};')

            # compare where either copy accessed
            read_a = f'u_design.{path}.{read}' if read else "1'b0"
            read_b = f'u_other.{path}.{read}' if read else "1'b0"
            label = f'{path}.{clock}'
            shown = (f'"LOCKSTEP %0t pins of {label}: {labels[0]} access %b pins %h read %h, '
                     f'{labels[1]} access %b pins %h read %h", $time, '
                     f'access_a, sampled_a_{number}, {read_a}, access_b, sampled_b_{number}, {read_b}')
            check += [
                f'    access_a = rises_a_{number} != 0 && sampled_a_{number}[{width - 1}];',
                f'    access_b = rises_b_{number} != 0 && sampled_b_{number}[{width - 1}];',
                f'    accesses_a += access_a;',
                f'    accesses_b += access_b;',
                f'    if ((access_a || access_b) && (access_a != access_b',
                f'        || sampled_a_{number} !== sampled_b_{number} || {read_a} !== {read_b})) begin',
                f'      pin_differences++;',
                f'      if (access_a && access_b) value_differences++;',
                f'      if (pin_differences <= 5 || (access_a && access_b && value_differences <= 3))',
                f'        $display({shown});',
                f'    end',
            ]

            # see each gate open while its enable is high
            for tag, name in (('a', labels[0]), ('b', labels[1])):
                check += [
                    f'    if (sampled_{tag}_{number}[{width - 1}] && rises_{tag}_{number} == 0) begin',
                    f'      gate_closed++;',
                    f'      if (gate_closed <= 5)',
                    f'        $display("LOCKSTEP %0t gate closed at {label} of the {name} copy with {enable} high",',
                    f'                 $time);',
                    f'    end',
                ]
            check += [f'    rises_a_{number} = 0;', f'    rises_b_{number} = 0;']
            number += 1
    lines += [''] + sample + ['  end', ''] + check + ['  end', '']

    # compare every word at the end
    lines.append('  final begin')
    total = 0
    for path, model in macros:
        total += words[model]
        lines += [
            f'    for (int word = 0; word < {words[model]}; word++) begin',
            f'      if (u_design.{path}.memory[word] !== u_other.{path}.memory[word]) begin',
            f'        array_differences++;',
            f'        if (array_differences <= 5)',
            f'          $display("LOCKSTEP word %0d of {path}: {labels[0]} %h {labels[1]} %h",',
            f'                   word, u_design.{path}.memory[word], u_other.{path}.memory[word]);',
            f'      end',
            f"      if (u_design.{path}.memory[word] != 0 || u_other.{path}.memory[word] != 0) words_used++;",
            f'    end',
        ]
    lines.append(f'    $display("LOCKSTEP macros: %0d pin differences, %0d at common accesses, %0d array differences, '
                 f'%0d gate-closed, %0d and %0d accesses, %0d of {total} words in use", pin_differences, '
                 f'value_differences, array_differences, gate_closed, accesses_a, accesses_b, words_used);')
    lines.append('  end')
    return lines


# Build the bench around the sources in Verilator, False if it fails
def build_bench(out, bench, files):
    if not shutil.which('verilator'):
        return False
    build = ['verilator', '--binary', '--timing', '--timescale', bench.get('timescale', '1ns/1ps'),
             '-Wno-fatal', '-Wno-lint', '-Wno-style', '-j', '4', '--Mdir', str(out / 'obj'),
             '--top-module', bench['top']] + files + [str(ROOT / name) for name in bench['files']]
    with open(out / 'build.log', 'w') as log:
        return subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode == 0


def register_windows(width):
    declarations = [
        '',
        '  // CONTROL and STATUS read windows on the register port',
        "  bit access_write = 1'b0;",
        "  logic [9:0] access_address = '0;",
        "  logic [31:0] access_data = '0;",
        "  bit ack_before = 1'b0;",
        "  bit mask_set = 1'b0;",
        "  bit status_open = 1'b0;",
        "  bit control_read = 1'b0;",
        "  bit status_read = 1'b0;",
        f'  logic [{width - 1}:0] rdata_mask;',
        '  longint control_masked = 0;',
        '  longint control_differing = 0;',
        '  longint status_masked = 0;',
        '  longint status_differing = 0;',
    ]
    control = f"10'h{CONTROL_ADDRESS:03x}"
    status = f"10'h{STATUS_ADDRESS:03x}"
    steps = [
        '    // A window opens at the acknowledge of a read and ends at the next',
        '    // acknowledge, because reg_rdata holds the read word until then.',
        "    if (reg_ack === 1'b1 && !ack_before) begin",
        f'      control_read = !access_write && access_address == {control} && mask_set;',
        f'      status_read = !access_write && access_address == {status} && status_open;',
        f'      if (access_write && access_address == {control} && (access_data & {MASK_BITS}) == 0)',
        "        mask_set = 1'b0;",
        f'      if (access_write && access_address == {status} && access_data[{LOST_BIT}] && !mask_set)',
        "        status_open = 1'b0;",
        '    end',
        "    ack_before = reg_ack === 1'b1;",
        '',
        '    // The access is taken while the request waits, since the master may',
        '    // change it once it sees the acknowledge. A mask write counts from its',
        '    // request, because a register-port reset can leave it performed but',
        '    // not acknowledged.',
        "    if (reg_req === 1'b1 && reg_ack !== 1'b1) begin",
        '      access_write = reg_write;',
        '      access_address = reg_addr;',
        '      access_data = reg_wdata;',
        f'      if (reg_write && reg_addr == {control} && (reg_wdata & {MASK_BITS}) != 0) begin',
        "        mask_set = 1'b1;",
        "        status_open = 1'b1;",
        '      end',
        '    end',
        f"    rdata_mask = ~(control_read ? {width}'({MASK_BITS}) : {width}'(0)) "
        f"& ~(status_read ? {width}'(1) << {LOST_BIT} : {width}'(0));",
        '    if (control_read) begin',
        '      control_masked++;',
        '      if (reg_rdata[3:1] !== other_reg_rdata[3:1]) begin',
        '        control_differing++;',
        '        if (control_differing <= 3)',
        '          $display("LOCKSTEP %0t reg_rdata[3:1] masked after a CONTROL read: %b and %b", '
        '$time, reg_rdata[3:1], other_reg_rdata[3:1]);',
        '      end',
        '    end',
        '    if (status_read) begin',
        '      status_masked++;',
        f'      if (reg_rdata[{LOST_BIT}] !== other_reg_rdata[{LOST_BIT}]) begin',
        '        status_differing++;',
        '        if (status_differing <= 3)',
        f'          $display("LOCKSTEP %0t reg_rdata[{LOST_BIT}] masked after a STATUS read: %b and %b", '
        f'$time, reg_rdata[{LOST_BIT}], other_reg_rdata[{LOST_BIT}]);',
        '      end',
        '    end',
        '',
    ]
    return declarations, steps


def wrapper(header, top, labels, checks, windows=False):
    ports = re.findall(r'^\s*(input|output)\s+logic\s*(\[[^\]]*\])?\s*(\w+)', header, re.M)
    parameters = re.findall(r'parameter\s+\w+\s+(\w+)\s*=', header)
    overrides = ', '.join(f'.{name}({name})' for name in parameters)
    overrides = f'#({overrides}) ' if overrides else ''
    lines = [header, '']

    # second copy's outputs
    for direction, width, name in ports:
        if direction == 'output':
            lines.append(f'  logic {width} other_{name};')
    same = ', '.join(f'.{name}({name})' for _, _, name in ports)
    other = ', '.join(f'.{name}({"other_" + name if direction == "output" else name})'
                      for direction, _, name in ports)
    lines.append(f'  {top}_a {overrides}u_design ({same});')
    lines.append(f'  {top}_b {overrides}u_other ({other});')

    # track the CONTROL and STATUS read windows
    window = []
    if windows:
        rdata = next((width for _, width, name in ports if name == 'reg_rdata'), None)
        rdata_width = int(re.match(r'\[(\d+):0\]', rdata).group(1)) + 1 if rdata else 0
        if rdata_width < MASK_BITS.bit_length():
            give_up(f'{top} has no reg_rdata wide enough to mask bits 3 to 1')
        declarations, window = register_windows(rdata_width)
        lines += declarations

    # compare every output after every edge of its clock
    lines.append('')
    lines.append('  int differences = 0;')
    lines.append('  int cycles = 0;')
    lines.append('  longint samples = 0;')
    outputs = [name for direction, _, name in ports if direction == 'output']
    for clock, group in (('clk', [n for n in outputs if not n.startswith('reg_')]),
                         ('reg_clk', [n for n in outputs if n.startswith('reg_')])):
        lines.append(f'  always @(negedge {clock}) begin')
        if clock == 'clk':
            lines.append('    cycles++;')
        else:
            lines += window
        lines.append(f'    samples += {len(group)};')
        for name in group:
            ours, theirs = name, f'other_{name}'
            if windows and name == 'reg_rdata':
                ours, theirs = f'({name} & rdata_mask)', f'(other_{name} & rdata_mask)'
            lines.append(f'    if ({ours} !== {theirs}) begin')
            lines.append('      differences++;')
            lines.append(f'      if (differences <= 5) $display("LOCKSTEP %0t {name} {labels[0]} %h {labels[1]} %h", '
                         f'$time, {name}, other_{name});')
            lines.append('    end')
        lines.append('  end')
    counts = ('control_masked', 'control_differing', 'status_masked', 'status_differing') if windows else ('0',) * 4
    lines.append(f'  final $display("LOCKSTEP %0d clk cycles, %0d output samples, %0d differences, CONTROL window '
                 f'%0d masked %0d differing, STATUS window %0d masked %0d differing", cycles, samples, differences, '
                 f'{", ".join(counts)});')
    lines += checks
    lines.append('endmodule')
    return '\n'.join(lines) + '\n'


def run_entry(entry, binary, place, out, period, timeout, stop):
    plusargs = [word for word in entry.split() if not word.startswith('+verilator+rand+reset')]
    name = '_'.join(word.strip('+').replace('=', '-') for word in plusargs)
    result = {'plusargs': ' '.join(plusargs), 'skipped': stop.is_set()}
    if result['skipped']:
        return result
    say(f'{result["plusargs"]} started')
    started = time.time()
    try:
        process = subprocess.run([binary] + plusargs + [f'+period_ns={period}'], cwd=place,
                                 capture_output=True, text=True, timeout=timeout)
        output = process.stdout + process.stderr
        returncode = process.returncode
    except subprocess.TimeoutExpired as error:
        output = ''.join(part.decode() if isinstance(part, bytes) else part
                         for part in (error.stdout, error.stderr) if part)
        output += f'\nlockstep: stopped after {timeout} s\n'
        returncode = None
    (out / f'{name}.log').write_text(output)
    result['seconds'] = time.time() - started
    result['timeout'] = returncode is None
    result['passed'] = returncode == 0 and 'BENCH PASS' in output and 'BENCH FAIL' not in output
    summary = re.search(r'LOCKSTEP (\d+) clk cycles, (\d+) output samples, (\d+) differences, CONTROL window '
                        r'(\d+) masked (\d+) differing, STATUS window (\d+) masked (\d+) differing', output)
    keys = ('cycles', 'samples', 'outputs', 'control_masked', 'control_differing', 'status_masked', 'status_differing')
    result.update(zip(keys, map(int, summary.groups()) if summary else [None] * len(keys)))
    macros = re.search(r'LOCKSTEP macros: (\d+) pin differences, (\d+) at common accesses, (\d+) array differences, '
                       r'(\d+) gate-closed, (\d+) and (\d+) accesses, (\d+) of (\d+) words in use', output)
    if macros:
        keys = ('pins', 'values', 'arrays', 'gate_closed', 'accesses_a', 'accesses_b', 'words_used', 'words')
        result.update(zip(keys, map(int, macros.groups())))
    return result


def main():
    parser = argparse.ArgumentParser(
        description='Run every bench entry on two copies of the design side by side and compare every output '
                    'in every cycle. By default the second copy is the design with one text change. With '
                    '--base the second copy is release 1.2 in that folder, the SRAM macros are compared too, and '
                    'reg_rdata is masked in the LOST_MASK bits of CONTROL reads and the CLUSTERS_LOST bit of STATUS '
                    'reads while a mask can make them differ.')
    parser.add_argument('--file', help='source file to change in the second copy, relative to its top folder')
    parser.add_argument('--old', help='text to replace, found exactly once')
    parser.add_argument('--new', help='replacement text')
    parser.add_argument('--base', metavar='DIR',
                        help='compare with release 1.2 in DIR (rtl/, tb/models/), macros included')
    parser.add_argument('--plant', choices=sorted(PLANTS),
                        help='with --base, put this difference into the base copy')
    parser.add_argument('--gate-fault', nargs='?', const='u_tile_map=ren_tm_req', metavar='INSTANCE=TERM',
                        help='with --base, gate the clock of one macro wrapper of lse_color in color 0 of the '
                             'base copy with this term alone (default u_tile_map=ren_tm_req)')
    parser.add_argument('--first-failure', action='store_true', help='start no further run after a failing one')
    parser.add_argument('--only', action='append', metavar='TEST', help='run only the entries of this +test')
    parser.add_argument('--jobs', type=int, default=4, choices=range(1, 5), help='runs at a time, at most 4')
    parser.add_argument('--timeout', type=int, default=600, help='seconds a run may take')
    parser.add_argument('--out', help='work folder (build/lockstep or build/lockstep/base)')
    args = parser.parse_args()

    # check the options
    text_change = args.file or args.old or args.new
    if text_change and not (args.file and args.old is not None and args.new is not None):
        parser.error('--file, --old and --new go together')
    if sum(map(bool, (text_change, args.plant, args.gate_fault))) > 1:
        parser.error('give one of --file, --plant and --gate-fault')
    if (args.plant or args.gate_fault) and not args.base:
        parser.error('--plant and --gate-fault need --base')
    if not args.base and not text_change:
        parser.error('give --file, --old and --new, or --base')

    design, current = working_tree()
    bench = design['bench']
    top = design['top']

    # The bench reads its cases relative to the folder it runs in. Those of the
    # copy that holds the bench come first, because its runs may add cases.
    data = bench.get('data', [])
    place = next((folder for folder in (ROOT, pathlib.Path.cwd()) if all((folder / name).is_dir() for name in data)),
                 None)
    if not place:
        give_up(f'no {" or ".join(data)} in {ROOT} or {pathlib.Path.cwd()}, run from the top of the repository')

    # choose the copies
    first = current
    if args.base:
        base = pathlib.Path(args.base).resolve()
        if not base.is_dir():
            give_up(f'no folder {base}')
        second = base_tree(base, design)
        labels = ('patched', 'base')
        say(f'copy a is {top} of {ROOT}, copy b release 1.2 in {base}')
    else:
        second = dict(current)
        labels = ('design', 'changed')

    # put the change into the second copy
    changes = []
    if text_change:
        folder = pathlib.Path(args.base).resolve() if args.base else ROOT
        changes = [(str((folder / args.file).resolve().relative_to(folder)), args.old, args.new)]
    elif args.plant:
        changes = PLANTS[args.plant]
    elif args.gate_fault:
        changes = [gate_fault(args.gate_fault, second)]
    for name, old, new in changes:
        if name not in second:
            give_up(f'{name} is not a source of the {labels[1]} copy')
        if second[name].count(old) != 1:
            give_up(f'the text to replace occurs {second[name].count(old)} times in {name}')
        second[name] = second[name].replace(old, new)
    if changes:
        edited = sorted({name for name, _, _ in changes})
        say(f'copy b has {len(changes)} change{"s" * (len(changes) != 1)} in {", ".join(edited)}'
            + (f' (plant {args.plant})' if args.plant else ''))

    out = pathlib.Path(args.out or ('build/lockstep/base' if args.base else 'build/lockstep')).resolve()

    # rename every module and package in each copy
    names = set()
    for sources in (first, second):
        for text in sources.values():
            names |= set(re.findall(r'^\s*(?:module|package)\s+(\w+)', text, re.M))
    files = []
    for tag, sources in (('a', first), ('b', second)):
        for name, text in sources.items():
            target = out / tag / name
            target.parent.mkdir(parents=True, exist_ok=True)
            target.write_text(renamed(text, names, tag))
            files.append(str(target))

    # The wrapper takes the ports of the first copy, so both tops must agree.
    header = top_header(first, top)
    if ' '.join(top_header(second, top).split()) != ' '.join(header.split()):
        give_up(f'the ports of {top} differ between the copies')
    checks = []
    if args.base:
        generators = re.search(r'parameter\s+int\s+GENERATORS\s*=\s*(\d+)', header)
        if not generators:
            give_up(f'no GENERATORS parameter on {top}')
        macros = macro_list(int(generators.group(1)))

        # see every macro wrapper listed
        for tag, sources in (('a', first), ('b', second)):
            wrappers = set()
            for text in sources.values():
                wrappers |= set(re.findall(r'^\s*lse_ram_\w+\s+(\w+)\s*\(', text, re.M))
            listed = {inside.split('.')[-2] for inside, _ in SLICE_MACROS}
            if wrappers != listed:
                give_up(f'copy {tag} has the macro wrappers {sorted(wrappers)}, '
                        f'the check knows {sorted(listed)}')
        widths, words = model_widths(first)
        checks = macro_checks(macros, widths, words, labels)
        say(f'comparing {len(macros)} macros at every access and word by word at the end')
        say('reg_rdata[3:1] is masked after a CONTROL read while a LOST_MASK write may have left the mask set')
        say('reg_rdata[2] is masked after a STATUS read from a LOST_MASK write to the first clear of bit 2 '
            'with the mask back at 0')
    (out / 'lockstep.sv').write_text(wrapper(header, top, labels, checks, windows=bool(args.base)))
    files.append(str(out / 'lockstep.sv'))

    # build the bench around the pair
    if not shutil.which('verilator'):
        give_up('no verilator on PATH')
    say(f'building in {out} with 4 threads')
    begun = time.time()
    if not build_bench(out, bench, files):
        say(f'build failed, see {out / "build.log"}')
        return 2
    say(f'built in {time.time() - begun:.0f} s')

    # Run every entry from a zero start, because a random start would give
    # the two copies different register and memory contents.
    entries = [entry for entry in bench['plusargs']
               if not args.only or any(f'+test={test}' in entry.split() for test in args.only)]
    if not entries:
        give_up('no bench entry to run')
    dropped = sum('+verilator+rand+reset' in entry for entry in entries)
    say(f'{len(entries)} runs, {args.jobs} at a time, all from a zero state '
        f'(+verilator+rand+reset dropped from {dropped} of them)')
    say(f'the bench drives and checks the {labels[0]} copy, and the {labels[1]} copy must follow it in every cycle')
    say(f'the bench reads {" and ".join(data)} in {place}')
    if args.first_failure:
        say('no run starts after the first failing one')
    period = design['clocks'][0]['period_ns']
    binary = str(out / 'obj' / ('V' + bench['top']))
    stop = threading.Event()
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_entry, entry, binary, place, out, period, args.timeout, stop) for entry in entries]
        for future in concurrent.futures.as_completed(futures):
            result = future.result()
            results.append(result)
            if result['skipped']:
                continue
            verdict = 'BENCH PASS' if result['passed'] else ('time-out' if result['timeout'] else 'BENCH FAIL')
            shown = {key: '?' if value is None else value for key, value in result.items()}
            line = (f'{result["plusargs"]:28s} {verdict}, {shown["cycles"]} cycles, {shown["samples"]} output '
                    f'samples, {shown["outputs"]} output differences')
            if args.base:
                line += (f', CONTROL window {shown["control_masked"]} masked ({shown["control_differing"]} differing), '
                         f'STATUS window {shown["status_masked"]} masked ({shown["status_differing"]} differing), '
                         f'{result.get("pins", "?")} pin differences ({result.get("values", "?")} at common '
                         f'accesses), {result.get("arrays", "?")} array differences, '
                         f'{result.get("gate_closed", "?")} gate-closed, {result.get("accesses_a", "?")} accesses, '
                         f'{result.get("words_used", "?")} words in use')
            say(line + f', {result["seconds"]:.0f} s')
            counts = [result['outputs']] + ([result.get(key) for key in ('pins', 'arrays', 'gate_closed')]
                                            if args.base else [])
            result['broken'] = not result['passed'] or None in counts or result['samples'] is None
            result['differs'] = any(count for count in counts if count)
            if args.first_failure and (result['broken'] or result['differs']):
                stop.set()

    # summarize
    done = [result for result in results if not result['skipped']]
    skipped = len(results) - len(done)
    if skipped:
        say(f'stopped at the first failing run, {skipped} runs not started')
    totals = {key: sum(result.get(key) or 0 for result in done)
              for key in ('samples', 'outputs', 'control_masked', 'control_differing', 'status_masked',
                          'status_differing', 'pins', 'arrays', 'gate_closed')}
    broken = sum(result['broken'] for result in done)
    passed = sum(result['passed'] for result in done)
    summary = (f'{len(done)} run{"s" * (len(done) != 1)}, {passed} BENCH PASS, {totals["samples"]} output samples, '
               f'{totals["outputs"]} output')
    if args.base:
        summary += (f', {totals["pins"]} pin, {totals["arrays"]} array differences, {totals["gate_closed"]} '
                    f'gate-closed, CONTROL window {totals["control_masked"]} masked ({totals["control_differing"]} '
                    f'differing), STATUS window {totals["status_masked"]} masked ({totals["status_differing"]} '
                    f'differing)')
    else:
        summary += ' differences'
    failed = broken or skipped or any(totals[key] for key in ('outputs', 'pins', 'arrays', 'gate_closed'))
    say(summary + f' in {time.time() - begun:.0f} s' + (', FAIL' if failed else ', PASS'))
    if broken:
        return 2
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
