#!/usr/bin/env python3
# Lockstep check of a changed design

import argparse
import json
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent


def renamed(text, names, tag):
    for name in sorted(names, key=len, reverse=True):
        text = re.sub(r'\b%s\b' % name, name + '_' + tag, text)
    return text


def wrapper(top_text, top):
    header = top_text[top_text.index('module ' + top):top_text.index(');') + 2]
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
            lines.append(f'      if (differences <= 5) $display("LOCKSTEP %0t {name} design %h changed %h", $time, {name}, changed_{name});')
            lines.append('    end')
        lines.append('  end')
    lines.append('  final $display("LOCKSTEP %0d clk cycles, %0d differences", cycles, differences);')
    lines.append('endmodule')
    return '\n'.join(lines) + '\n'


def main():
    parser = argparse.ArgumentParser(
        description='Run every bench entry on the design and on a copy with one text change, '
                    'side by side, and compare every output in every cycle.')
    parser.add_argument('--file', required=True, help='source file to change, relative to the repository')
    parser.add_argument('--old', required=True, help='text to replace, found exactly once')
    parser.add_argument('--new', required=True, help='replacement text')
    parser.add_argument('--out', default='build/lockstep', help='work folder')
    args = parser.parse_args()

    design = json.load(open(ROOT / 'design.json'))
    bench = design['bench']
    top = design['top']
    out = (ROOT / args.out).resolve()
    sources = [ROOT / name for name in design['files']] + sorted((ROOT / 'tb/models').glob('*.sv'))

    # rename every module and package in each copy
    names = set()
    for path in sources:
        names |= set(re.findall(r'^\s*(?:module|package)\s+(\w+)', path.read_text(), re.M))
    changed_path = (ROOT / args.file).resolve()
    files = []
    for tag in ('a', 'b'):
        for path in sources:
            text = path.read_text()
            if tag == 'b' and path.resolve() == changed_path:
                if text.count(args.old) != 1:
                    sys.exit(f'lockstep: the text to replace occurs {text.count(args.old)} times in {args.file}')
                text = text.replace(args.old, args.new)
            target = out / tag / path.relative_to(ROOT)
            target.parent.mkdir(parents=True, exist_ok=True)
            target.write_text(renamed(text, names, tag))
            files.append(str(target))
    top_text = next(text for text in (path.read_text() for path in sources) if re.search(r'^module %s\b' % top, text, re.M))
    (out / 'lockstep.sv').write_text(wrapper(top_text, top))
    files.append(str(out / 'lockstep.sv'))

    # build the bench around the pair
    print(f'lockstep: building in {out}', flush=True)
    build = ['verilator', '--binary', '--timing', '--timescale', bench.get('timescale', '1ns/1ps'),
             '-Wno-fatal', '-Wno-lint', '-Wno-style', '-j', '4', '--Mdir', str(out / 'obj'),
             '--top-module', bench['top']] + files + [str(ROOT / name) for name in bench['files']]
    with open(out / 'build.log', 'w') as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f'lockstep: build failed, see {out / "build.log"}')

    # Run every entry from a zero start, because a random start would give
    # the two copies different register and memory contents.
    period = design['clocks'][0]['period_ns']
    total = 0
    for entry in bench['plusargs']:
        plusargs = [word for word in entry.split() if not word.startswith('+verilator+rand+reset')]
        name = '_'.join(word.strip('+').replace('=', '-') for word in plusargs)
        started = time.time()
        result = subprocess.run([str(out / 'obj' / ('V' + bench['top']))] + plusargs + [f'+period_ns={period}'],
                                cwd=ROOT, capture_output=True, text=True)
        (out / f'{name}.log').write_text(result.stdout + result.stderr)
        passed = result.returncode == 0 and 'BENCH PASS' in result.stdout and 'BENCH FAIL' not in result.stdout
        verdict = 'BENCH PASS' if passed else 'BENCH FAIL'
        summary = re.search(r'LOCKSTEP (\d+) clk cycles, (\d+) differences', result.stdout)
        differences = int(summary.group(2)) if summary else -1
        total += differences if differences > 0 else 0
        print(f'lockstep: {" ".join(plusargs):40s} {verdict}, {summary.group(1) if summary else "?"} cycles, '
              f'{differences} differences, {time.time() - started:.1f} s', flush=True)
        if differences < 0:
            total += 1

    print('lockstep: outputs differ' if total else 'lockstep: no output differs in any cycle')
    return 1 if total else 0


if __name__ == '__main__':
    sys.exit(main())
