#!/usr/bin/env python3
# Sign-off's DRC windows that hold the change's new wires, and the draws that checked them

import argparse
import glob
import math
import os
import re
import statistics
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from metal_layers import net_shapes  # noqa: E402

# Sign-off divides the die into this many columns and rows of windows
COLUMNS = 44
ROWS = 12


def die_size(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', line)
            if match:
                x0, y0, x1, y1 = map(int, match.groups())
                return x1 - x0, y1 - y0
    raise ValueError(f'{path}: no DIEAREA')


def changed_cells(old, new, width, height):
    """Window cells that a new wire or via of the change crosses."""
    pitch_x = width / COLUMNS
    pitch_y = height / ROWS
    cells = {}
    for name in new:
        for layer, (shape, points) in new[name] - old.get(name, set()):
            # Take the route's points, with a '*' from the point before; a
            # RECT patch of four offsets lies at its point and is left out
            resolved = []
            for point in points:
                values = point.split()
                if len(values) not in (2, 3):
                    continue
                if resolved:
                    values = [str(resolved[-1][i]) if value == '*' else value for i, value in enumerate(values[:2])]
                if '*' in values[:2]:
                    raise ValueError(f'{name}: a route starts with a point of "*"')
                resolved.append([int(values[0]), int(values[1])])
            if not resolved:
                continue
            xs = [x for x, y in resolved]
            ys = [y for x, y in resolved]
            for column in range(int(min(xs) // pitch_x), int(max(xs) // pitch_x) + 1):
                for row in range(int(min(ys) // pitch_y), int(max(ys) // pitch_y) + 1):
                    cells.setdefault((column, row), set()).add(name)
    return cells


def checked_cells(folder, width, height, units):
    """Window cells of one DRC run, from the clipped GDS of each window."""
    # Each window's clip keeps whole every shape that crosses its edge, so its
    # layers reach a little beyond it: take the cell whose center most of the
    # layers' extents hold
    script = (
        'import glob, sys\n'
        'import klayout.db as db\n'
        'columns, rows, width, height = map(float, sys.argv[2:6])\n'
        'for path in sorted(glob.glob(sys.argv[1] + "/window*.gds")):\n'
        '    layout = db.Layout(); layout.read(path); top = layout.top_cell()\n'
        '    die = top.dbbox()\n'
        '    votes = {}\n'
        '    for index in layout.layer_indexes():\n'
        '        box = db.Region(top.begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)\n'
        '        if box.empty() or box.width() > die.width() / 4 or box.height() > die.height() / 2:\n'
        '            continue\n'
        '        for column in range(int(columns)):\n'
        '            for row in range(int(rows)):\n'
        '                x = (column + 0.5) * width / columns; y = (row + 0.5) * height / rows\n'
        '                if box.left <= x <= box.right and box.bottom <= y <= box.top:\n'
        '                    votes[(column, row)] = votes.get((column, row), 0) + 1\n'
        '    if not votes:\n'
        '        print(path, "none"); continue\n'
        '    best = max(votes, key=votes.get)\n'
        '    print(path, best[0], best[1])\n'
    )
    python = os.environ.get('PYTHON_EXE', 'python3')
    result = subprocess.run([python, '-c', script, folder, str(COLUMNS), str(ROWS), str(width / units), str(height / units)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise ValueError(f'{folder}: windows unreadable: {result.stderr.strip()[-300:]}')
    cells = set()
    lines = result.stdout.split('\n')
    for line in lines:
        if not line.strip():
            continue
        path, *center = line.split()
        if center == ['none']:
            raise ValueError(f'{path}: no shapes to place the window by')
        cells.add((int(center[0]), int(center[1])))
    count = len([line for line in lines if line.strip()])
    if count == 0:
        raise ValueError(f'{folder}: no windows')
    if len(cells) != count:
        raise ValueError(f'{folder}: {count} windows fall on {len(cells)} cells')
    return cells


def main():
    parser = argparse.ArgumentParser(description='List the DRC windows that hold new wires and the draws that checked each.')
    parser.add_argument('old_def')
    parser.add_argument('new_def')
    parser.add_argument('draws', nargs='+', metavar='SEED=DRC_FOLDER')
    args = parser.parse_args()

    try:
        width, height = die_size(args.new_def)
        units = 1000
        old = net_shapes(args.old_def, 'NETS')
        new = net_shapes(args.new_def, 'NETS')
        cells = changed_cells(old, new, width, height)
        draws = []
        for entry in args.draws:
            seed, separator, folder = entry.partition('=')
            if not separator:
                raise ValueError(f'{entry} is not SEED=FOLDER')
            draws.append((seed, checked_cells(folder, width, height, units)))
    except (OSError, ValueError) as error:
        sys.exit(f'metal windows: {error}')

    print(f'metal windows: {len(cells)} of {COLUMNS * ROWS} windows hold new wires')
    for seed, checked in draws:
        print(f'metal windows: draw {seed} checked {len(checked)} windows, {len(checked & set(cells))} of them with new wires')
    print(f'{"window":8} {"x um":>15} {"y um":>13} {"nets":>5}  checked by')
    unchecked = 0
    for column, row in sorted(cells, key=lambda cell: (cell[1], cell[0])):
        seeds = [seed for seed, checked in draws if (column, row) in checked]
        if not seeds:
            unchecked += 1
        x0 = column * width / COLUMNS / units
        y0 = row * height / ROWS / units
        print(f'{column:3d},{row:<4d} {x0:7.2f}-{x0 + width / COLUMNS / units:6.2f} {y0:6.2f}-{y0 + height / ROWS / units:6.2f}'
              f' {len(cells[(column, row)]):5d}  {", ".join(seeds) if seeds else "open"}')
    print(f'metal windows: {len(cells) - unchecked} windows with new wires checked, {unchecked} open')


if __name__ == '__main__':
    main()
