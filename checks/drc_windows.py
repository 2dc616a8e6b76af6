#!/usr/bin/env python3
# DRC windows judged by sign-off draws

import argparse
import bisect
import hashlib
import json
import os
import re
import sys
import time

import klayout.db as db

# The deck keeps every shape within this distance of its window whole
CLIP_MARGIN_UM = 0.6
BOUNDARY_LAYER = (235, 0)
# A tap cell's rails reach 0.022 um beyond its row
TAP_TOLERANCE_UM = 0.05
SRAM_SHARE = 0.5
WINDOW_NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
ORIENTATIONS = {'N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW'}
NET_ATTRIBUTES = {'USE', 'SOURCE', 'NONDEFAULTRULE', 'WEIGHT', 'PATTERN', 'ESTCAP', 'XTALK', 'ORIGINAL', 'FREQUENCY'}
COMPONENT_ATTRIBUTES = {'SOURCE': 1, 'WEIGHT': 1, 'REGION': 1, 'EEQMASTER': 1, 'MASKSHIFT': 1}
DEF_STATEMENTS = {'VERSION', 'DIVIDERCHAR', 'BUSBITCHARS', 'DESIGN', 'TECHNOLOGY', 'ROW', 'TRACKS', 'GCELLGRID',
                  'HISTORY', 'COMPONENTMASKSHIFT'}
DEF_SKIPPED_SECTIONS = {'PROPERTYDEFINITIONS', 'NONDEFAULTRULES', 'REGIONS', 'PINS', 'PINPROPERTIES', 'BLOCKAGES',
                        'SLOTS', 'FILLS', 'SPECIALNETS', 'SCANCHAINS', 'GROUPS', 'STYLES'}


class Failure(Exception):
    pass


def plural(count, noun):
    return f'{count} {noun}{"" if count == 1 else "s"}'


def say(text):
    print(f'drc-windows: {text}', flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


# LEF sizes, classes and vias

def read_lefs(paths):
    macros, vias = {}, set()
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f'LEF {path} is missing')
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO' and len(words) > 1:
                    name = words[1]
                    macros[name] = {'class': None, 'size': None}
                elif words[0] == 'VIA' and len(words) > 1:
                    vias.add(words[1])
                elif name and words[0] == 'CLASS' and macros[name]['class'] is None:
                    macros[name]['class'] = ' '.join(word for word in words[1:] if word != ';')
                elif name and words[0] == 'SIZE' and len(words) >= 4:
                    macros[name]['size'] = (float(words[1]), float(words[3]))
                elif name and words[0] == 'END' and words[1:2] == [name]:
                    name = None
    return macros, vias


# Final DEF

class Design:
    def __init__(self, columns, rows):
        self.columns, self.rows = columns, rows
        self.units = None
        self.die = None
        self.vias = set()
        self.components = []
        self.wires = None
        self.segments = 0
        self.extensions = 0
        self.nets = 0

    def start_grid(self):
        width, height = self.die[2] - self.die[0], self.die[3] - self.die[1]
        if self.die[:2] != (0, 0):
            raise Failure(f'the die starts at {self.die[:2]}, not at the origin')
        self.width, self.height = width, height
        self.xs = [width * column / self.columns for column in range(self.columns + 1)]
        self.ys = [height * row / self.rows for row in range(self.rows + 1)]
        self.wires = [[0.0] * self.rows for _ in range(self.columns)]

    def column(self, x):
        return min(x * self.columns // self.width, self.columns - 1)

    def row(self, y):
        return min(y * self.rows // self.height, self.rows - 1)

    # Add one wire segment, split over the windows that it crosses
    def add(self, start, end, where):
        (x1, y1), (x2, y2) = start, end
        if x1 != x2 and y1 != y2:
            raise Failure(f'{where}: the wire from {start} to {end} is not orthogonal')
        if min(x1, x2) < 0 or max(x1, x2) > self.width or min(y1, y2) < 0 or max(y1, y2) > self.height:
            raise Failure(f'{where}: the wire from {start} to {end} leaves the die')
        self.segments += 1
        if y1 == y2:
            low, high = sorted((x1, x2))
            row = self.row(y1)
            for column in range(self.column(low), self.column(high) + 1):
                self.wires[column][row] += min(high, self.xs[column + 1]) - max(low, self.xs[column])
        else:
            low, high = sorted((y1, y2))
            column = self.column(x1)
            for row in range(self.row(low), self.row(high) + 1):
                self.wires[column][row] += min(high, self.ys[row + 1]) - max(low, self.ys[row])


def def_statements(handle):
    # Yield each statement's words up to its semicolon, with its first line number
    words, start = [], None
    number = 0
    for line in handle:
        number += 1
        for word in line.split():
            if start is None:
                start = number
            if word == ';':
                yield words, start
                words, start = [], None
            else:
                words.append(word)
        if words and words[0] == 'END':
            yield words, start
            words, start = [], None


def read_point(words, at, last, where):
    # Read ( x y [extension] ) where * repeats the previous coordinate
    if words[at] != '(':
        raise Failure(f'{where}: expected "(" and found "{words[at]}"')
    close = words.index(')', at)
    values = words[at + 1:close]
    if len(values) not in (2, 3):
        raise Failure(f'{where}: a point of {len(values)} numbers')
    try:
        x = last[0] if values[0] == '*' else int(values[0])
        y = last[1] if values[1] == '*' else int(values[1])
    except (ValueError, TypeError):
        raise Failure(f'{where}: cannot read the point {" ".join(values)}') from None
    return (x, y), len(values) == 3, close + 1


def read_wiring(design, words, at, where):
    # Read regular wiring from the layer after ROUTED, FIXED or COVER to the next "+"
    at += 1
    last = None
    while at < len(words):
        word = words[at]
        if word == '+':
            return at
        if word == 'NEW':
            at, last = at + 2, None
        elif word == 'TAPER':
            at += 1
        elif word in ('TAPERRULE', 'STYLE', 'MASK'):
            at += 2
        elif word == '(':
            point, extended, at = read_point(words, at, last, where)
            design.extensions += extended
            if last is not None:
                design.add(last, point, where)
            last = point
        elif word == 'RECT':
            if words[at + 1] != '(' or words[at + 6] != ')':
                raise Failure(f'{where}: cannot read RECT {" ".join(words[at + 1:at + 7])}')
            at += 7
        elif word == 'VIRTUAL':
            last, _, at = read_point(words, at + 1, last, where)
        elif word in design.vias:
            at += 1
            if at < len(words) and words[at] in ORIENTATIONS:
                at += 1
        else:
            raise Failure(f'{where}: "{word}" in the wiring is not read')
    return at


def read_net(design, words, where):
    at = 2
    while at < len(words):
        word = words[at]
        if word == '(':
            close = words.index(')', at)
            if close - at not in (3, 5):
                raise Failure(f'{where}: cannot read the connection {" ".join(words[at:close + 1])}')
            at = close + 1
        elif word == 'MUSTJOIN':
            at += 5
        elif word == '+' and at + 1 < len(words):
            key = words[at + 1]
            if key in ('ROUTED', 'FIXED', 'COVER'):
                at = read_wiring(design, words, at + 2, where)
            elif key in NET_ATTRIBUTES:
                at += 3
            elif key == 'FIXEDBUMP':
                at += 2
            else:
                raise Failure(f'{where}: the net attribute + {key} is not read')
        else:
            raise Failure(f'{where}: "{word}" in a net is not read')


def read_component(words, where):
    name, master = words[1], words[2]
    place = None
    at = 3
    while at < len(words):
        if words[at] != '+' or at + 1 >= len(words):
            raise Failure(f'{where}: "{words[at]}" in a component is not read')
        key = words[at + 1]
        if key in ('PLACED', 'FIXED', 'COVER'):
            if words[at + 2] != '(' or words[at + 5] != ')' or words[at + 6] not in ORIENTATIONS:
                raise Failure(f'{where}: cannot read the placement of {name}')
            place = (int(words[at + 3]), int(words[at + 4]), words[at + 6])
            at += 7
        elif key == 'UNPLACED':
            at += 2
        elif key == 'HALO':
            at += 7 if words[at + 2] == 'SOFT' else 6
        elif key == 'ROUTEHALO':
            at += 5
        elif key in COMPONENT_ATTRIBUTES:
            at += 2 + COMPONENT_ATTRIBUTES[key]
        else:
            raise Failure(f'{where}: the component attribute + {key} is not read')
    return name, master, place


def read_def(path, design):
    if not os.path.isfile(path):
        raise Failure(f'the final DEF {path} is missing')
    with open(path) as handle:
        statements = def_statements(handle)
        section = None
        for words, line in statements:
            where = f'{path}:{line}'
            try:
                section = read_statement(design, section, words, where)
            except (IndexError, ValueError):
                raise Failure(f'{where}: cannot read "{" ".join(words[:6])}"') from None
            if section == 'END DESIGN':
                break
        else:
            raise Failure(f'{path}: no END DESIGN')
    if design.units is None or design.die is None:
        raise Failure(f'{path}: no UNITS or DIEAREA')
    if not design.nets:
        raise Failure(f'{path}: no routed nets')


# Read one statement and give the section that follows it
def read_statement(design, section, words, where):
    if section:
        if words[0] == 'END':
            if words[1:] != [section]:
                raise Failure(f'{where}: {" ".join(words)} inside {section}')
            if section == 'COMPONENTS':
                say(f'final DEF: {plural(len(design.components), "component")}')
            elif section == 'NETS':
                say(f'final DEF: {plural(design.nets, "net")}, {plural(design.segments, "wire segment")}')
            return None
        if section in DEF_SKIPPED_SECTIONS:
            return section
        if words[0] != '-' or len(words) < 2:
            raise Failure(f'{where}: "{" ".join(words[:4])}" in {section} is not read')
        if section == 'VIAS':
            design.vias.add(words[1])
        elif section == 'COMPONENTS':
            design.components.append(read_component(words, where))
        elif section == 'NETS':
            read_net(design, words, f'{where}: net {words[1]}')
            design.nets += 1
        return section

    keyword = words[0]
    if keyword in DEF_SKIPPED_SECTIONS or keyword in ('VIAS', 'COMPONENTS', 'NETS'):
        if keyword == 'NETS' and design.wires is None:
            raise Failure(f'{where}: NETS comes before DIEAREA')
        return keyword
    if keyword == 'UNITS':
        if words[1:3] != ['DISTANCE', 'MICRONS']:
            raise Failure(f'{where}: cannot read {" ".join(words)}')
        design.units = int(words[3])
    elif keyword == 'DIEAREA':
        numbers = [int(word) for word in words[1:] if word not in ('(', ')')]
        if len(numbers) != 4:
            raise Failure(f'{where}: the die is not a rectangle')
        design.die = tuple(numbers)
        design.start_grid()
    elif keyword == 'END' and words[1:] == ['DESIGN']:
        return 'END DESIGN'
    elif keyword not in DEF_STATEMENTS:
        raise Failure(f'{where}: the statement {keyword} is not read')
    return None


# Draws

def read_draw(argument, release_sha, def_sha):
    label, _, folder = argument.rpartition('=')
    label = label or os.path.basename(os.path.normpath(folder))
    if not os.path.isdir(folder):
        raise Failure(f'draw {label}: the folder {folder} is missing')
    report_path = os.path.join(folder, 'report.json')
    if not os.path.isfile(report_path):
        raise Failure(f'draw {label}: no report.json in {folder}')
    with open(report_path) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise Failure(f'draw {label}: cannot read {report_path}: {error}') from None
    check = report.get('checks', {}).get('drc')
    if not check:
        raise Failure(f'draw {label}: {report_path} has no drc check')
    figures = {}
    for name in ('drc_violations', 'drc_stock_markers'):
        value = check.get('figures', {}).get(name, {}).get('value')
        if not isinstance(value, (int, float)):
            raise Failure(f'draw {label}: the drc check has no figure {name}')
        figures[name] = value
    if check.get('status') != 'pass':
        raise Failure(f'draw {label}: the drc check is {check.get("status")}, not pass')
    if figures['drc_violations'] > 0:
        raise Failure(f'draw {label}: drc_violations is {figures["drc_violations"]}')

    # Hold the draw to the release GDS. A draw run on the DRC check alone
    # records no GDS, so its copy of the final DEF is held to the release's,
    # and its clips are compared with earlier draws' on the same windows.
    gds_keys = [key for key in report.get('inputs', {}) if key.endswith('final.gds')]
    if len(gds_keys) > 1:
        raise Failure(f'draw {label}: {len(gds_keys)} inputs end in final.gds')
    gds_sha = report['inputs'][gds_keys[0]] if gds_keys else None
    if gds_sha is not None and gds_sha != release_sha:
        raise Failure(f'draw {label} was drawn on another GDS: sha256 {gds_sha}, the release GDS has {release_sha}')

    # Such a draw holds its GDS to its own copy of the final DEF, which must be the release's
    if gds_sha is None:
        copy = os.path.join(folder, 'layout', 'final.def')
        if not os.path.isfile(copy):
            raise Failure(f'draw {label}: records no GDS and has no copy of the final DEF ({copy})')
        copy_sha = sha256(copy)
        if copy_sha != def_sha:
            raise Failure(f'draw {label} was drawn on another layout: its final DEF has sha256 {copy_sha}, '
                          f'the release DEF {def_sha}')
        items = {item.get('name'): item.get('status') for item in check.get('items', [])}
        for name in ('gds/wires', 'gds/cells'):
            if items.get(name) != 'pass':
                raise Failure(f'draw {label}: the drc item {name} is {items.get(name)}, not pass')

    # Take the window count from the check's note
    notes = [WINDOW_NOTE.search(note) for note in check.get('notes', [])]
    found = [match for match in notes if match]
    if len(found) != 1:
        raise Failure(f'draw {label}: the drc check has no note of the windows that the deck ran on')
    judged, total = int(found[0].group(1)), int(found[0].group(2))

    # Check that every window's clip and finished log are there
    drc = os.path.join(folder, 'drc')
    clips = []
    for index in range(judged):
        clip, log = (os.path.join(drc, f'window{index}.{suffix}') for suffix in ('gds', 'log'))
        for path in (clip, log):
            if not os.path.isfile(path):
                raise Failure(f'draw {label}: {path} is missing')
        with open(log, errors='replace') as handle:
            lines = [line.strip() for line in handle if line.strip()]
        if not lines or lines[-1] != 'DECK FINISHED':
            raise Failure(f'draw {label}: {log} does not end with DECK FINISHED')
        clips.append(clip)
    if os.path.exists(os.path.join(drc, f'window{judged}.gds')):
        raise Failure(f'draw {label}: {drc} holds more clips than the {judged} windows of the note')
    return {'label': label, 'folder': folder, 'sha': gds_sha, 'judged': judged, 'total': total,
            'figures': figures, 'clips': clips}


# Tap cells, which the deck adds to a clip even when they lie outside it

class Taps:
    def __init__(self, design, macros):
        tolerance = TAP_TOLERANCE_UM * design.units
        self.rows = {}
        for _, master, place in design.components:
            if macros[master]['class'] != 'CORE WELLTAP' or place is None:
                continue
            width, height = (size * design.units for size in macros[master]['size'])
            if place[2] in ('E', 'W', 'FE', 'FW'):
                width, height = height, width
            box = (place[0] - tolerance, place[1] - tolerance, place[0] + width + tolerance, place[1] + height + tolerance)
            self.rows.setdefault(box[1], []).append(box)
        self.bottoms = sorted(self.rows)
        for boxes in self.rows.values():
            boxes.sort()
        self.lefts = {bottom: [box[0] for box in boxes] for bottom, boxes in self.rows.items()}
        self.count = sum(len(boxes) for boxes in self.rows.values())

    # Give the tap footprint that holds a box, or None. Footprints of
    # neighbouring rows overlap by the tolerance, so two rows are tried.
    def holding(self, left, bottom, right, top):
        at = bisect.bisect_right(self.bottoms, bottom) - 1
        for bottom_edge in self.bottoms[max(at - 1, 0):at + 1]:
            index = bisect.bisect_right(self.lefts[bottom_edge], left) - 1
            if index >= 0:
                box = self.rows[bottom_edge][index]
                if right <= box[2] and top <= box[3]:
                    return box
        return None


def place_clip(path, design, taps):
    clip = db.Layout()
    clip.read(path)
    tops = list(clip.each_top_cell())
    if len(tops) != 1:
        raise Failure(f'{path} has {len(tops)} top cells')
    top = clip.cell(tops[0])
    to_def = design.units * clip.dbu

    # Read each shape's box in DEF units, setting apart the boundary and the tap cells
    boundary, near, tapped = [], [], []
    for index in clip.layer_indexes():
        info = clip.get_info(index)
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            edges = (box.left * to_def, box.bottom * to_def, box.right * to_def, box.top * to_def)
            if (info.layer, info.datatype) == BOUNDARY_LAYER:
                boundary.append(edges)
            elif taps.holding(*edges):
                tapped.append(edges)
            else:
                near.append(edges)
            shapes.next()
    die = (0, 0, design.width, design.height)
    if len(boundary) != 1 or any(abs(edge - die_edge) > to_def for edge, die_edge in zip(boundary[0], die)):
        raise Failure(f'{path}: the shapes on layer {BOUNDARY_LAYER[0]}/{BOUNDARY_LAYER[1]} are not the die')
    if not near:
        raise Failure(f'{path} holds no shapes')

    # Find the windows that every shape touches within the margin, tap cells
    # aside. The deck rounded each margin to the clip's database unit.
    margin = CLIP_MARGIN_UM * design.units
    tolerance = to_def
    left = max(edges[0] for edges in near)
    bottom = max(edges[1] for edges in near)
    right = min(edges[2] for edges in near)
    top_edge = min(edges[3] for edges in near)
    columns = [column for column in range(design.columns)
               if design.xs[column] - margin <= right + tolerance and design.xs[column + 1] + margin >= left - tolerance]
    rows = [row for row in range(design.rows)
            if design.ys[row] - margin <= top_edge + tolerance and design.ys[row + 1] + margin >= bottom - tolerance]
    if len(columns) != 1 or len(rows) != 1:
        raise Failure(f'{path} fits {len(columns) * len(rows)} windows of the {design.columns} x {design.rows} grid, not one')
    column, row = columns[0], rows[0]

    # Allow the shapes of one tap cell outside the margin
    zone = (design.xs[column] - margin - tolerance, design.ys[row] - margin - tolerance,
            design.xs[column + 1] + margin + tolerance, design.ys[row + 1] + margin + tolerance)
    outside = [edges for edges in tapped
               if edges[2] < zone[0] or edges[0] > zone[2] or edges[3] < zone[1] or edges[1] > zone[3]]
    if outside:
        extent = (min(edges[0] for edges in outside), min(edges[1] for edges in outside),
                  max(edges[2] for edges in outside), max(edges[3] for edges in outside))
        if not taps.holding(*extent):
            raise Failure(f'{path}: shapes of more than one tap cell lie outside window ({column}, {row})')
    reach = max(design.xs[column] - right, left - design.xs[column + 1],
                design.ys[row] - top_edge, bottom - design.ys[row + 1], 0) / design.units
    return (column, row), reach, bool(outside)


def same_clip(path, other):
    layouts = []
    for name in (path, other):
        layout = db.Layout()
        layout.read(name)
        layouts.append(layout)
    return db.LayoutDiff().compare(layouts[0], layouts[1], db.LayoutDiff.Silent)


# Window kinds

def macro_cover(design, column, row):
    left, right = design.xs[column], design.xs[column + 1]
    bottom, top = design.ys[row], design.ys[row + 1]
    covered = 0.0
    for box in design.macro_boxes:
        width = min(right, box[2]) - max(left, box[0])
        height = min(top, box[3]) - max(bottom, box[1])
        if width > 0 and height > 0:
            covered += width * height
    return covered / ((right - left) * (top - bottom))


def macro_boxes(design, macros):
    boxes = []
    for name, master, place in design.components:
        if macros[master]['class'] != 'BLOCK':
            continue
        if place is None:
            raise Failure(f'the macro {name} is not placed')
        width, height = (size * design.units for size in macros[master]['size'])
        if place[2] in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        boxes.append((place[0], place[1], place[0] + width, place[1] + height))
    return boxes


def main():
    parser = argparse.ArgumentParser(description='List the DRC windows that sign-off draws judged')
    parser.add_argument('--def', dest='def_file', required=True, help='final DEF of the release')
    parser.add_argument('--gds', required=True, help='release GDS')
    parser.add_argument('--lef', action='append', default=[], help='LEF with the cells and macros of the DEF')
    parser.add_argument('--grid', default='44x12', help='window columns x rows')
    parser.add_argument('--out', required=True, help='folder for the table')
    parser.add_argument('draws', nargs='+', help='draw folders, [LABEL=]FOLDER, first draw first')
    arguments = parser.parse_args()
    started = time.time()
    grid = re.fullmatch(r'(\d+)x(\d+)', arguments.grid)
    if not grid:
        parser.error(f'--grid {arguments.grid} is not COLUMNSxROWS')
    columns, rows = int(grid.group(1)), int(grid.group(2))

    try:
        # Check every draw against the release GDS
        if not os.path.isfile(arguments.gds):
            raise Failure(f'the release GDS {arguments.gds} is missing')
        release_sha = sha256(arguments.gds)
        say(f'release GDS {arguments.gds}, sha256 {release_sha}')
        if not os.path.isfile(arguments.def_file):
            raise Failure(f'the release DEF {arguments.def_file} is missing')
        def_sha = sha256(arguments.def_file)
        say(f'release DEF {arguments.def_file}, sha256 {def_sha}')
        draws = []
        for argument in arguments.draws:
            draw = read_draw(argument, release_sha, def_sha)
            if any(draw['label'] == earlier['label'] for earlier in draws):
                raise Failure(f'two draws are labelled {draw["label"]}')
            if draw['sha'] is None and not any(earlier['sha'] for earlier in draws):
                raise Failure(f'draw {draw["label"]} records no final.gds input, and no earlier draw does')
            if draw['total'] != columns * rows:
                raise Failure(f'draw {draw["label"]}: the die has {draw["total"]} windows, not the {columns} x {rows} grid')
            recorded = 'the release GDS' if draw['sha'] else 'no GDS'
            say(f'draw {draw["label"]}: {draw["folder"]}, drc passed, the report names {recorded}, '
                f'{draw["judged"]} of {draw["total"]} windows, every log finished')
            draws.append(draw)

        # Count the routed wire length of each window
        macros, vias = read_lefs(arguments.lef)
        design = Design(columns, rows)
        design.vias = vias
        say(f'reading {arguments.def_file}')
        read_def(arguments.def_file, design)
        unknown = sorted({master for _, master, _ in design.components if master not in macros})
        if unknown:
            raise Failure(f'no LEF names the masters {", ".join(unknown[:5])}')
        design.macro_boxes = macro_boxes(design, macros)
        taps = Taps(design, macros)
        wires = [[length / design.units for length in lengths] for lengths in design.wires]
        total_wire = sum(map(sum, wires))
        say(f'final DEF: die {design.width / design.units:g} x {design.height / design.units:g} um, '
            f'{total_wire:.0f} um of signal wire, {len(design.macro_boxes)} macros, {taps.count} tap cells, '
            f'read in {time.time() - started:.0f} s')
        if design.extensions:
            say(f'{plural(design.extensions, "wire point")} with an extension, which is not counted')
        say(f'window grid {columns} x {rows}, {design.width / design.units / columns:.4f} x '
            f'{design.height / design.units / rows:.4f} um')

        # Place every clip of every draw on the grid
        first, judged_by, verified = {}, {}, {}
        for number, draw in enumerate(draws, 1):
            cells, reach, outside_taps, matched = {}, 0.0, 0, []
            for index, clip in enumerate(draw['clips']):
                cell, clip_reach, outside = place_clip(clip, design, taps)
                if cell in cells:
                    raise Failure(f'draw {draw["label"]}: window{index}.gds and window{cells[cell]}.gds '
                                  f'both lie on window {cell}')
                cells[cell] = index
                reach = max(reach, clip_reach)
                outside_taps += outside
                if draw['sha'] is None and cell in verified:
                    if not same_clip(clip, verified[cell][1]):
                        raise Failure(f'draw {draw["label"]} records no final.gds input, and its {os.path.basename(clip)} '
                                      f'differs from draw {verified[cell][0]}\'s {os.path.basename(verified[cell][1])} '
                                      f'on window {cell}')
                    matched.append(verified[cell][0])
                if (index + 1) % 25 == 0:
                    say(f'draw {draw["label"]}: placed {index + 1} of {len(draw["clips"])} clips')
            if draw['sha'] is None and not matched:
                raise Failure(f'draw {draw["label"]} records no final.gds input and shares no window with a draw that does')
            new = [cell for cell in cells if cell not in first]
            for cell, index in cells.items():
                first.setdefault(cell, draw['label'])
                judged_by[cell] = judged_by.get(cell, 0) + 1
                if draw['sha']:
                    verified.setdefault(cell, (draw['label'], draw['clips'][index]))
            share = sum(wires[column][row] for column, row in first) / total_wire
            say(f'draw {draw["label"]}: each clip lies on one window, its shapes up to {reach:.3f} um outside it, '
                f'and {plural(outside_taps, "clip")} with a tap cell from further out')
            if draw['sha']:
                source = f'GDS sha256 {draw["sha"]}'
            else:
                source = (f'no GDS recorded, its final DEF the release\'s, {len(matched)} clips equal to those of draw '
                          f'{", ".join(sorted(set(matched)))} on the same windows')
            say(f'draw {number} {draw["label"]}: {source}, {len(cells)} windows judged, {len(new)} new, '
                f'drc_violations {draw["figures"]["drc_violations"]:g}, '
                f'drc_stock_markers {draw["figures"]["drc_stock_markers"]:g}, '
                f'{100 * share:.1f}% of the wire length judged so far')

        # Sort the windows into kinds
        table = []
        for column in range(columns):
            for row in range(rows):
                cover = macro_cover(design, column, row)
                if cover > SRAM_SHARE:
                    kind = 'SRAM'
                elif column in (0, columns - 1) or row in (0, rows - 1):
                    kind = 'edge'
                else:
                    kind = 'channel'
                table.append({'column': column, 'row': row, 'wire': wires[column][row], 'kind': kind, 'cover': cover,
                              'box': [value / design.units for value in (design.xs[column], design.ys[row],
                                                                         design.xs[column + 1], design.ys[row + 1])],
                              'first': first.get((column, row), 'never'), 'draws': judged_by.get((column, row), 0)})

        # Write the table
        os.makedirs(arguments.out, exist_ok=True)
        report = os.path.join(arguments.out, 'windows.rpt')
        header = [
            f'DRC windows of {arguments.gds} (sha256 {release_sha})',
            'Draws in order: ' + ', '.join(f'{draw["label"]} ({draw["folder"]})' for draw in draws),
            f'The die is cut into {columns} x {rows} equal windows, column 0 at the west and row 0 at the south.',
            f'A clip lies on the one window that each of its shapes touches within {CLIP_MARGIN_UM:g} um, the shapes of',
            'one tap cell aside.',
            'Wire length is that of the routed segments in the NETS section of the final DEF (clock nets included,',
            'SPECIALNETS left out), clipped to each window. A segment counts from point to point along its centre',
            'line, and an extension value on a point is not added. Vias and RECT patches add no length. A wire',
            'along a window edge counts in the window to its north or east.',
            f'Kind: SRAM when more than {100 * SRAM_SHARE:g}% of the window lies over a macro instance, else edge when',
            "the window is on the die's outer ring of windows, else channel.",
            'First draw: the first draw in order whose deck ran on the window, or never. Draws: how many did.',
        ]
        with open(report, 'w') as handle:
            handle.write(''.join(f'# {line}\n' for line in header))
            handle.write(f'{"column":>6} {"row":>3} {"x0_um":>9} {"y0_um":>8} {"x1_um":>9} {"y1_um":>8} {"wire_um":>9} '
                         f'{"kind":<7} {"macro_pct":>9} {"first_draw":<12} {"draws":>5}\n')
            for entry in table:
                box = entry['box']
                handle.write(f'{entry["column"]:>6} {entry["row"]:>3} {box[0]:>9.3f} {box[1]:>8.3f} {box[2]:>9.3f} '
                             f'{box[3]:>8.3f} {entry["wire"]:>9.1f} {entry["kind"]:<7} {100 * entry["cover"]:>9.1f} '
                             f'{entry["first"]:<12} {entry["draws"]:>5}\n')

        # Print the share judged and every window never judged
        judged_wire = sum(entry['wire'] for entry in table if entry['draws'])
        never = sorted((entry for entry in table if not entry['draws']), key=lambda entry: -entry['wire'])
        never_wire = sum(entry['wire'] for entry in never)
        kinds = ', '.join(f'{sum(entry["kind"] == kind for entry in never)} {kind}' for kind in ('SRAM', 'edge', 'channel'))
        say(f'{len(first)} of {columns * rows} windows judged by {plural(len(draws), "draw")}, holding {judged_wire:.0f} of '
            f'{total_wire:.0f} um of signal wire ({100 * judged_wire / total_wire:.1f}%)')
        say(f'{len(never)} windows never judged, holding {never_wire:.0f} um ({100 * never_wire / total_wire:.1f}%): {kinds}')
        if never:
            print(f'{"column":>6} {"row":>3} {"wire_um":>9} kind')
            for entry in never:
                print(f'{entry["column"]:>6} {entry["row"]:>3} {entry["wire"]:>9.1f} {entry["kind"]}')
        say(f'table in {report}, {time.time() - started:.0f} s')
    except Failure as failure:
        say(f'FAIL, {failure}')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
