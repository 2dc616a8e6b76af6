#!/usr/bin/env python3
# Bench runs on a planted copy of the design

import argparse
import json
import pathlib
import re
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from lockstep import PLANTS, ROOT, build_bench, model_names, read_sources, run_plusargs  # noqa: E402

VERDICT = re.compile(r'^BENCH (PASS|FAIL)\b.*$', re.M)
ERROR = re.compile(r'^ERROR\b.*$', re.M)


def say(text):
    print('plant-bench: ' + text, flush=True)


def give_up(text):
    print('plant-bench: ' + text, file=sys.stderr, flush=True)
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(
        description='Build the bench around a copy of the design with one planted difference (or none) and run '
                    'some of its entries. Exit 0 when every run gives the expected verdict, 1 when one does not, '
                    '2 when a run gives no verdict.')
    parser.add_argument('--plant', choices=sorted(PLANTS), help='difference to put into the copy (default none)')
    parser.add_argument('--only', action='append', required=True, metavar='TEST',
                        help='run the entries of this +test')
    parser.add_argument('--expect', choices=('pass', 'fail'), required=True, help='verdict that every run must give')
    parser.add_argument('--timeout', type=int, default=600, help='seconds a run may take')
    parser.add_argument('--out', required=True, help='work folder')
    args = parser.parse_args()

    design = json.load(open(ROOT / 'design.json'))
    bench = design['bench']
    period = design['clocks'][0]['period_ns']
    sources = read_sources(ROOT, design['files'] + model_names(ROOT))

    # Put the plant into the copy
    changes = PLANTS[args.plant] if args.plant else []
    for name, old, new in changes:
        if sources[name].count(old) != 1:
            give_up(f'the text to replace occurs {sources[name].count(old)} times in {name}')
        sources[name] = sources[name].replace(old, new)
    out = pathlib.Path(args.out).resolve()
    files = []
    for name, text in sources.items():
        target = out / 'src' / name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(text)
        files.append(str(target))
    label = f'plant {args.plant}' if args.plant else 'no plant'
    say(f'copy with {label}, {len(changes)} change{"s" * (len(changes) != 1)}, in {out}')

    # Build the bench around the copy
    begun = time.time()
    if not build_bench(out, bench, files):
        give_up(f'build failed, see {out / "build.log"}')
    say(f'built in {time.time() - begun:.0f} s')

    # Run the chosen entries from a zero state, as the lockstep does
    entries = [entry for entry in bench['plusargs'] if any(f'+test={test}' in entry.split() for test in args.only)]
    missing = [test for test in args.only if not any(f'+test={test}' in entry.split() for entry in entries)]
    if missing:
        give_up(f'no bench entry of +test={", ".join(missing)}')
    binary = str(out / 'obj' / ('V' + bench['top']))
    wrong = 0
    for entry in entries:
        plusargs = run_plusargs(entry, period)
        shown = ' '.join(word for word in plusargs if not word.startswith('+period_ns='))
        log = out / (re.sub(r'[^\w.-]+', '_', shown.strip('+')) + '.log')
        try:
            run = subprocess.run([binary] + plusargs, cwd=ROOT, capture_output=True, text=True, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            give_up(f'{shown} took over {args.timeout} s')
        log.write_text(run.stdout + run.stderr)
        verdicts = VERDICT.findall(run.stdout)
        if len(verdicts) != 1:
            give_up(f'{shown} gave {len(verdicts)} verdicts, see {log}')
        verdict = verdicts[0].lower()
        errors = ERROR.findall(run.stdout)
        say(f'{shown}: BENCH {verdict.upper()} with {len(errors)} errors, {label}')
        for line in errors[:4]:
            say('  ' + line)
        if verdict != args.expect:
            wrong += 1
            say(f'{shown} should give BENCH {args.expect.upper()}')
    say(f'{len(entries)} run{"s" * (len(entries) != 1)}, {wrong} not as expected, '
        + ('FAIL' if wrong else 'PASS'))
    return 1 if wrong else 0


if __name__ == '__main__':
    sys.exit(main())
