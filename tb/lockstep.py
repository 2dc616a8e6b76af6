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

PRINT_LOCK = threading.Lock()


def say(text):
    with PRINT_LOCK:
        print('lockstep: ' + text, flush=True)


def give_up(text):
    print('lockstep: ' + text, file=sys.stderr, flush=True)
    sys.exit(2)


def git(*words):
    result = subprocess.run(['git'] + list(words), cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        give_up(f'git {" ".join(words)} failed: {result.stderr.strip()}')
    return result.stdout


def working_tree():
    design = json.load(open(ROOT / 'design.json'))
    names = design['files'] + sorted(str(path.relative_to(ROOT)) for path in (ROOT / 'tb/models').glob('*.sv'))
    return design, {name: (ROOT / name).read_text() for name in names}


def release(commit):
    design = json.loads(git('show', f'{commit}:design.json'))
    models = git('ls-tree', '--name-only', commit, 'tb/models/').split()
    models = sorted(name for name in models if name.endswith('.sv'))
    return design, {name: git('show', f'{commit}:{name}') for name in design['files'] + models}


def renamed(text, names, tag):
    for name in sorted(names, key=len, reverse=True):
        text = re.sub(r'\b%s\b' % name, name + '_' + tag, text)
    return text


def top_header(sources, top):
    text = next(text for text in sources.values() if re.search(r'^module %s\b' % top, text, re.M))
    return text[text.index('module ' + top):text.index(');') + 2]


def gate_fault(spec):
    instance, term = spec.split('=', 1)
    name = 'rtl/lse_color.sv'
    text = (ROOT / name).read_text()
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
    lines = ['', '  // macro pins at every access, closed gates of the second copy']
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
            for tag, copy in (('a', 'u_design'), ('b', 'u_changed')):
                lines.append(f'  always @(posedge {copy}.{path}.{clock}) rises_{tag}_{number}++;')
                joined = ', '.join(f'{copy}.{path}.{pin}' for pin in [enable] + pins)
                sample.append(f'    sampled_{tag}_{number} = {{{joined}}};')

            # compare where either copy accessed, then see the gate open
            read_a = f'u_design.{path}.{read}' if read else "1'b0"
            read_b = f'u_changed.{path}.{read}' if read else "1'b0"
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
                f'    if (sampled_b_{number}[{width - 1}] && rises_b_{number} == 0) begin',
                f'      gate_closed++;',
                f'      if (gate_closed <= 5)',
                f'        $display("LOCKSTEP %0t gate closed at {label} of the {labels[1]} copy with {enable} high",',
                f'                 $time);',
                f'    end',
                f'    rises_a_{number} = 0;',
                f'    rises_b_{number} = 0;',
            ]
            number += 1
    lines += [''] + sample + ['  end', ''] + check + ['  end', '']

    # compare every word at the end
    lines.append('  final begin')
    total = 0
    for path, model in macros:
        total += words[model]
        lines += [
            f'    for (int word = 0; word < {words[model]}; word++) begin',
            f'      if (u_design.{path}.memory[word] !== u_changed.{path}.memory[word]) begin',
            f'        array_differences++;',
            f'        if (array_differences <= 5)',
            f'          $display("LOCKSTEP word %0d of {path}: {labels[0]} %h {labels[1]} %h",',
            f'                   word, u_design.{path}.memory[word], u_changed.{path}.memory[word]);',
            f'      end',
            f"      if (u_design.{path}.memory[word] != 0 || u_changed.{path}.memory[word] != 0) words_used++;",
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


def wrapper(header, top, labels, checks):
    ports = re.findall(r'^\s*(input|output)\s+logic\s*(\[[^\]]*\])?\s*(\w+)', header, re.M)
    parameters = re.findall(r'parameter\s+\w+\s+(\w+)\s*=', header)
    overrides = ', '.join(f'.{name}({name})' for name in parameters)
    overrides = f'#({overrides}) ' if overrides else ''
    lines = [header, '']

    # second copy's outputs
    for direction, width, name in ports:
        if direction == 'output':
            lines.append(f'  logic {width} changed_{name};')
    same = ', '.join(f'.{name}({name})' for _, _, name in ports)
    other = ', '.join(f'.{name}({"changed_" + name if direction == "output" else name})'
                      for direction, _, name in ports)
    lines.append(f'  {top}_a {overrides}u_design ({same});')
    lines.append(f'  {top}_b {overrides}u_changed ({other});')

    # compare every output after every edge of its clock
    lines.append('  int differences = 0;')
    lines.append('  int cycles = 0;')
    outputs = [name for direction, _, name in ports if direction == 'output']
    for clock, group in (('clk', [n for n in outputs if not n.startswith('reg_')]),
                         ('reg_clk', [n for n in outputs if n.startswith('reg_')])):
        lines.append(f'  always @(negedge {clock}) begin')
        if clock == 'clk':
            lines.append('    cycles++;')
        for name in group:
            lines.append(f'    if ({name} !== changed_{name}) begin')
            lines.append('      differences++;')
            lines.append(f'      if (differences <= 5) $display("LOCKSTEP %0t {name} {labels[0]} %h {labels[1]} %h", '
                         f'$time, {name}, changed_{name});')
            lines.append('    end')
        lines.append('  end')
    lines.append('  final $display("LOCKSTEP %0d clk cycles, %0d differences", cycles, differences);')
    lines += checks
    lines.append('endmodule')
    return '\n'.join(lines) + '\n'


def run_entry(entry, binary, out, period, timeout, stop):
    plusargs = [word for word in entry.split() if not word.startswith('+verilator+rand+reset')]
    name = '_'.join(word.strip('+').replace('=', '-') for word in plusargs)
    result = {'plusargs': ' '.join(plusargs), 'skipped': stop.is_set()}
    if result['skipped']:
        return result
    say(f'{result["plusargs"]} started')
    started = time.time()
    try:
        process = subprocess.run([binary] + plusargs + [f'+period_ns={period}'], cwd=ROOT,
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
    summary = re.search(r'LOCKSTEP (\d+) clk cycles, (\d+) differences', output)
    result['cycles'] = int(summary.group(1)) if summary else None
    result['outputs'] = int(summary.group(2)) if summary else None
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
                    '--release the first copy is the RTL of a release commit, the second the working tree, and '
                    'the SRAM macros are compared too.')
    parser.add_argument('--file', help='source file to change in the second copy, relative to the repository')
    parser.add_argument('--old', help='text to replace, found exactly once')
    parser.add_argument('--new', help='replacement text')
    parser.add_argument('--release', metavar='COMMIT',
                        help='compare the working tree with this commit, macros included')
    parser.add_argument('--gate-fault', nargs='?', const='u_tile_map=ren_tm_req', metavar='INSTANCE=TERM',
                        help='with --release, gate the clock of one macro wrapper of lse_color in color 0 '
                             'with this term alone (default u_tile_map=ren_tm_req)')
    parser.add_argument('--first-failure', action='store_true', help='start no further run after a failing one')
    parser.add_argument('--only', action='append', metavar='TEST', help='run only the entries of this +test')
    parser.add_argument('--jobs', type=int, default=4, choices=range(1, 5), help='runs at a time, at most 4')
    parser.add_argument('--timeout', type=int, default=600, help='seconds a run may take')
    parser.add_argument('--out', help='work folder (build/lockstep or build/lockstep/release)')
    args = parser.parse_args()

    # choose the copies and the change
    change = None
    if args.file or args.old or args.new:
        if not (args.file and args.old is not None and args.new is not None):
            parser.error('--file, --old and --new go together')
        change = (str((ROOT / args.file).resolve().relative_to(ROOT)), args.old, args.new)
    if args.gate_fault:
        if not args.release or change:
            parser.error('--gate-fault needs --release and takes the place of --file')
        change = gate_fault(args.gate_fault)
    if not args.release and not change:
        parser.error('give --file, --old and --new, or --release')
    design, current = working_tree()
    if args.release:
        _, first = release(args.release)
        labels = ('release', 'current')
    else:
        first = current
        labels = ('design', 'changed')
    second = dict(current)
    if change:
        name, old, new = change
        if name not in second:
            give_up(f'{name} is not a source of the design')
        if second[name].count(old) != 1:
            give_up(f'the text to replace occurs {second[name].count(old)} times in {name}')
        second[name] = second[name].replace(old, new)

    bench = design['bench']
    top = design['top']
    out = (ROOT / (args.out or ('build/lockstep/release' if args.release else 'build/lockstep'))).resolve()
    if args.release:
        say(f'copy a is {top} of {args.release}, copy b the working tree')
    if change:
        say(f'copy b has one change in {change[0]}')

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

    # The wrapper takes the ports of the second copy, so both tops must agree.
    header = top_header(second, top)
    if ' '.join(top_header(first, top).split()) != ' '.join(header.split()):
        give_up(f'the ports of {top} differ between the copies')
    checks = []
    if args.release:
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
        widths, words = model_widths(second)
        checks = macro_checks(macros, widths, words, labels)
        say(f'comparing {len(macros)} macros at every access and word by word at the end')
    (out / 'lockstep.sv').write_text(wrapper(header, top, labels, checks))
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
    dropped = sum('+verilator+rand+reset' in entry for entry in entries)
    say(f'{len(entries)} runs, {args.jobs} at a time, all from a zero state '
        f'(+verilator+rand+reset dropped from {dropped} of them)')
    say('the bench drives and checks copy a, and copy b must follow it in every cycle')
    if args.first_failure:
        say('no run starts after the first failing one')
    period = design['clocks'][0]['period_ns']
    binary = str(out / 'obj' / ('V' + bench['top']))
    stop = threading.Event()
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_entry, entry, binary, out, period, args.timeout, stop) for entry in entries]
        for future in concurrent.futures.as_completed(futures):
            result = future.result()
            results.append(result)
            if result['skipped']:
                continue
            verdict = 'BENCH PASS' if result['passed'] else ('time-out' if result['timeout'] else 'BENCH FAIL')
            line = (f'{result["plusargs"]:28s} {verdict}, {result["cycles"] if result["cycles"] is not None else "?"} '
                    f'cycles, {result["outputs"] if result["outputs"] is not None else "?"} output differences')
            if args.release:
                line += (f', {result.get("pins", "?")} pin differences ({result.get("values", "?")} at common '
                         f'accesses), {result.get("arrays", "?")} array differences, '
                         f'{result.get("gate_closed", "?")} gate-closed, {result.get("accesses_b", "?")} accesses, '
                         f'{result.get("words_used", "?")} words in use')
            say(line + f', {result["seconds"]:.0f} s')
            counts = [result['outputs']] + ([result.get(key) for key in ('pins', 'arrays', 'gate_closed')]
                                            if args.release else [])
            result['broken'] = not result['passed'] or None in counts
            result['differs'] = any(count for count in counts if count)
            if args.first_failure and (result['broken'] or result['differs']):
                stop.set()

    # summarize
    done = [result for result in results if not result['skipped']]
    skipped = len(results) - len(done)
    if skipped:
        say(f'stopped at the first failing run, {skipped} runs not started')
    totals = {key: sum(result.get(key) or 0 for result in done)
              for key in ('outputs', 'pins', 'arrays', 'gate_closed')}
    broken = sum(result['broken'] for result in done)
    passed = sum(result['passed'] for result in done)
    summary = f'{len(done)} run{"s" * (len(done) != 1)}, {passed} BENCH PASS, {totals["outputs"]} output'
    if args.release:
        summary += f', {totals["pins"]} pin, {totals["arrays"]} array differences, {totals["gate_closed"]} gate-closed'
    else:
        summary += ' differences'
    failed = broken or skipped or any(totals.values())
    say(summary + f' in {time.time() - begun:.0f} s' + (', FAIL' if failed else ', PASS'))
    if broken:
        return 2
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
