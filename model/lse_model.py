#!/usr/bin/env python3
# Light-steering engine reference model

import argparse
import random
import sys

# Frame and modulator sizes
FRAME_WIDTH = 512
FRAME_HEIGHT = 256
FRAME_PIXELS = FRAME_WIDTH * FRAME_HEIGHT
CELL_SIZE = 16
CELL_COLUMNS = 32
CELL_ROWS = 16
LINE_PIXELS = 4096
LINES = 2048
TILE_SIZE = 64
TILE_COLUMNS = 64
TILES = 2048
TILE_MAP_WORDS = 128
MAX_CLUSTERS = 255
FLAT_INDEX = 255

# Arithmetic widths
LEVEL_BITS = 20
PHASE_BITS = 26
PHASE_FRACTION = 16
PHASE_MASK = (1 << PHASE_BITS) - 1
DRIVE_ENTRIES = 1024
DRIVE_PAIRS = 512
COUNTER_MAX = 0xFFFF

# Global registers
CONTROL = 0x001
STATUS = 0x002
DRIVE_INDEX = 0x004
DRIVE_DATA = 0x005

# Color register blocks
COLORS = ("r", "g", "b")
COLOR_BLOCK = {"r": 0x010, "g": 0x020, "b": 0x030}
COLOR_BIT = {"r": 1, "g": 2, "b": 4}
COMPONENT_SHIFT = {"r": 24, "g": 12, "b": 0}
BASE = 0x0
THRESHOLD = 0x1
BUDGET = 0x2
FOCAL = 0x3
WAVE = 0x4
FIXED_CODE = 0x5
CLUSTERS = 0x8
REPLACED = 0x9
DROPPED = 0xA
LEVEL = 0xB

# STATUS bit set by a replacement or drop
CLUSTERS_LOST = 1 << 2

# CONTROL fields: DRIVE_LOADED, then LOST_MASK with one bit per color
CONTROL_BITS = 0xF
LOST_MASK_SHIFT = 1

CONFIG_FIELDS = {
    BASE: ("base", 0xFFF, 0x100),
    THRESHOLD: ("threshold", 0xFFFFF, 0x4000),
    BUDGET: ("budget", 0xFFFFFFF, 0x100000),
    FOCAL: ("focal", 0xFFFF, 0x0040),
    WAVE: ("wave", 0xFFF, 0x400),
    FIXED_CODE: ("fixed_code", 0x3FF, 0x200),
}


def check_width(value, bits, name):
    if value < 0 or value >> bits:
        raise ValueError(f"{name} = {value} does not fit {bits} bits")
    return value


class RegisterModel:

    def __init__(self):
        self.control = 0
        self.drive_pair = 0
        self.drive_colors = 0
        self.staged = (0, 0)
        self.config = {}
        for color in COLORS:
            self.config[color] = {name: reset for name, _, reset in CONFIG_FIELDS.values()}

        # Unloaded table entries stay None so that a render from them is caught
        self.drive = {color: [None] * DRIVE_ENTRIES for color in COLORS}

    def write(self, address, data):
        if address == CONTROL:
            self.control = data & CONTROL_BITS
            return

        if address == DRIVE_INDEX:
            self.drive_pair = data & 0x1FF
            self.drive_colors = (data >> 16) & 7
            return

        if address == DRIVE_DATA:
            self.write_drive_data(data)
            return

        for color in COLORS:
            offset = address - COLOR_BLOCK[color]
            if offset in CONFIG_FIELDS:
                name, mask, _ = CONFIG_FIELDS[offset]
                self.config[color][name] = data & mask

    def write_drive_data(self, data):
        low = data & 0x3FF
        high = (data >> 16) & 0x3FF

        # Stage on an even pair, write the whole word on the odd one
        if self.drive_pair % 2 == 0:
            self.staged = (low, high)
        else:
            first = 4 * (self.drive_pair // 2)
            codes = (self.staged[0], self.staged[1], low, high)
            for color in COLORS:
                if self.drive_colors & COLOR_BIT[color]:
                    self.drive[color][first:first + 4] = codes

        self.drive_pair = (self.drive_pair + 1) % DRIVE_PAIRS

    def drive_loaded(self):
        return self.control & 1 == 1

    def lost_mask(self):
        return self.control >> LOST_MASK_SHIFT


# Highlight detector

def component_plane(pixels, color):
    shift = COMPONENT_SHIFT[color]
    return [(pixel >> shift) & 0xFFF for pixel in pixels]


def cell_sums(plane, base):
    sums = [[0, 0, 0] for _ in range(CELL_COLUMNS * CELL_ROWS)]
    pair_x = [(x % CELL_SIZE) >> 1 for x in range(FRAME_WIDTH)]
    for y in range(FRAME_HEIGHT):
        pair_y = (y % CELL_SIZE) >> 1
        first_cell = (y // CELL_SIZE) * CELL_COLUMNS
        row = plane[y * FRAME_WIDTH:(y + 1) * FRAME_WIDTH]
        for x, value in enumerate(row):
            excess = value - base
            if excess > 0:
                cell = sums[first_cell + x // CELL_SIZE]
                cell[0] += excess
                cell[1] += excess * pair_x[x]
                cell[2] += excess * pair_y
    return sums


def detect(sums, threshold):
    clusters = []
    replaced = 0
    dropped = 0
    lost = False
    for cy in range(CELL_ROWS):
        for cx in range(CELL_COLUMNS):
            demand, moment_x, moment_y = sums[cy * CELL_COLUMNS + cx]
            if demand <= threshold:
                continue
            cluster = {"demand": demand, "mx": moment_x, "my": moment_y, "cx": cx, "cy": cy}

            # Append until full
            if len(clusters) < MAX_CLUSTERS:
                clusters.append(cluster)
                continue
            lost = True

            # Replace the smallest demand, lowest index among equal ones
            smallest = min(range(MAX_CLUSTERS), key=lambda i: clusters[i]["demand"])
            if demand > clusters[smallest]["demand"]:
                clusters[smallest] = cluster
                replaced = min(replaced + 1, COUNTER_MAX)
            else:
                dropped = min(dropped + 1, COUNTER_MAX)
    return clusters, replaced, dropped, lost


# Water-filling solver

def clipped_sum(demands, level):
    return sum(min(demand, level) for demand in demands)


def solve(demands, budget):
    if sum(demands) <= budget:
        level = (1 << LEVEL_BITS) - 1
    else:
        level = 0
        for bit in range(LEVEL_BITS - 1, -1, -1):
            trial = level | (1 << bit)
            if clipped_sum(demands, trial) <= budget:
                level = trial
    return level, [min(demand, level) for demand in demands]


# Aperture allocator

def tile_map(allocations, budget):
    tiles = [FLAT_INDEX] * TILES
    if sum(allocations) == 0:
        return tiles

    prefix = 0
    start = 0
    for index, allocation in enumerate(allocations):
        prefix += allocation
        end = prefix * TILES // budget
        tiles[start:end] = [index] * (end - start)
        start = end
    return tiles


def lens_element(cluster, focal):
    offset_x = 16 * cluster["mx"] // cluster["demand"]
    offset_y = 16 * cluster["my"] // cluster["demand"]
    target_x = 128 * cluster["cx"] + offset_x + 4
    target_y = 128 * cluster["cy"] + offset_y + 4
    return (check_width(target_x, 12, "tx")
            | check_width(target_y, 11, "ty") << 12
            | check_width(focal, 16, "focal") << 32)


def lens_table(clusters, focal):
    table = {index: lens_element(cluster, focal) for index, cluster in enumerate(clusters)}
    table[FLAT_INDEX] = 0
    return table


def unpack_lens(element):
    return element & 0xFFF, (element >> 12) & 0x7FF, (element >> 32) & 0xFFFF


# Memory words

def cluster_word(cluster, allocation):
    return (check_width(cluster["demand"], 20, "demand")
            | check_width(cluster["mx"], 22, "MX") << 20
            | check_width(cluster["my"], 22, "MY") << 42
            | check_width(cluster["cx"], 5, "cx") << 64
            | check_width(cluster["cy"], 4, "cy") << 69
            | check_width(allocation, 20, "allocation") << 80)


def tile_map_words(tiles):
    words = []
    for w in range(TILE_MAP_WORDS):
        word = 0
        for k in range(16):
            word |= tiles[16 * w + k] << (8 * k)
        words.append(word)
    return words


# Phase renderer

def scaled_focal(focal, wave):
    return (focal * wave) >> 10


def pixel_phase(u, v, element, wave):
    target_x, target_y, focal = unpack_lens(element)
    distance = (u - target_x) ** 2 + (v - target_y) ** 2
    return (scaled_focal(focal, wave) * distance) & PHASE_MASK


def pack_codes(codes):
    return [codes[2 * m] | codes[2 * m + 1] << 10 for m in range(LINE_PIXELS // 2)]


def line_codes(line, tiles, lens, wave, drive_table):
    codes = []
    first_tile = (line // TILE_SIZE) * TILE_COLUMNS
    for column in range(TILE_COLUMNS):
        element = lens[tiles[first_tile + column]]
        for u in range(column * TILE_SIZE, (column + 1) * TILE_SIZE):
            code = drive_table[pixel_phase(u, line, element, wave) >> PHASE_FRACTION]
            if code is None:
                raise ValueError(f"line {line} reads an unloaded drive-table entry")
            codes.append(code)
    return codes


def render_line(line, tiles, lens, wave, drive_table, fixed_code=None):
    if fixed_code is not None:
        return [fixed_code | fixed_code << 10] * (LINE_PIXELS // 2)
    return pack_codes(line_codes(line, tiles, lens, wave, drive_table))


# Whole frame

def detect_color(registers, pixels, color):
    config = registers.config[color]
    plane = component_plane(pixels, color)
    sums = cell_sums(plane, config["base"])
    return detect(sums, config["threshold"])


def run_color(registers, pixels, color, lines):
    config = registers.config[color]

    # Detect
    clusters, replaced, dropped, lost = detect_color(registers, pixels, color)

    # Solve
    demands = [cluster["demand"] for cluster in clusters]
    level, allocations = solve(demands, config["budget"])

    # Allocate
    tiles = tile_map(allocations, config["budget"])
    lens = lens_table(clusters, config["focal"])

    # Render
    fixed_code = None if registers.drive_loaded() else config["fixed_code"]
    rendered = [render_line(line, tiles, lens, config["wave"], registers.drive[color], fixed_code)
                for line in lines]

    return {
        "clusters": clusters,
        "allocations": allocations,
        "replaced": replaced,
        "dropped": dropped,
        "lost": lost,
        "level": level,
        "tiles": tiles,
        "lens": lens,
        "lines": rendered,
    }


def status_registers(color, result):
    block = COLOR_BLOCK[color]
    return [
        (block + CLUSTERS, len(result["clusters"])),
        (block + REPLACED, result["replaced"]),
        (block + DROPPED, result["dropped"]),
        (block + LEVEL, result["level"]),
    ]


# A replacement or drop sets CLUSTERS_LOST unless LOST_MASK holds its color
def frame_status(results, lost_mask=0):
    losing = [color for color, result in results.items() if result["lost"] and not lost_mask & COLOR_BIT[color]]
    return CLUSTERS_LOST if losing else 0


# Self-test

def line_codes_by_differences(line, tiles, lens, wave, drive_table):
    codes = [None] * LINE_PIXELS
    first_tile = (line // TILE_SIZE) * TILE_COLUMNS
    for column in range(TILE_COLUMNS):
        target_x, target_y, focal = unpack_lens(lens[tiles[first_tile + column]])
        scaled = scaled_focal(focal, wave)
        for generator in range(2):
            first_pixel = column * TILE_SIZE + generator
            dx = first_pixel - target_x
            dy = line - target_y
            phase = (scaled * (dx * dx + dy * dy)) & PHASE_MASK
            step = (scaled * (4 * dx + 4)) & PHASE_MASK
            curve = (8 * scaled) & PHASE_MASK
            for m in range(TILE_SIZE // 2):
                codes[first_pixel + 2 * m] = drive_table[phase >> PHASE_FRACTION]
                phase = (phase + step) & PHASE_MASK
                step = (step + curve) & PHASE_MASK
    return codes


def random_lens(rng, count):
    lens = {FLAT_INDEX: 0}
    corners = [(0, 0), (4095, 2047), (4, 4), (4084, 2036)]
    for index in range(count):
        if index < len(corners):
            target_x, target_y = corners[index]
        else:
            target_x = rng.randrange(4096)
            target_y = rng.randrange(2048)
        focal = rng.choice([0, 1, 0x40, 0xFFFF, rng.randrange(0x10000)])
        lens[index] = target_x | target_y << 12 | focal << 32
    return lens


def check_renderer(rng):
    print("self-test: renderer by forward differences")
    drive_table = [rng.randrange(1024) for _ in range(DRIVE_ENTRIES)]
    count = 40
    lens = random_lens(rng, count)
    tiles = [rng.choice([FLAT_INDEX] + list(range(count))) for _ in range(TILES)]
    lines = [0, 1, 63, 64, 1023, 2047] + [rng.randrange(LINES) for _ in range(10)]
    failures = 0
    for wave in (0x400, 0xFFF, 0x001, rng.randrange(0x1000)):
        for line in lines:
            direct = line_codes(line, tiles, lens, wave, drive_table)
            stepped = line_codes_by_differences(line, tiles, lens, wave, drive_table)
            if direct != stepped:
                first = next(u for u in range(LINE_PIXELS) if direct[u] != stepped[u])
                print(f"  FAIL wave {wave:#x} line {line} pixel {first}: "
                      f"direct {direct[first]}, stepped {stepped[first]}")
                failures += 1
    print(f"  {len(lines) * 4} lines compared, {failures} failing")
    return failures


def brute_force_level(demands, budget):
    if sum(demands) <= budget:
        return (1 << LEVEL_BITS) - 1
    level = 0
    while clipped_sum(demands, level + 1) <= budget:
        level += 1
    return level


def check_solver(rng):
    print("self-test: solver against brute force")
    failures = 0
    trials = 3000
    for _ in range(trials):
        count = rng.randrange(0, 8)
        demands = [rng.randrange(1, 64) for _ in range(count)]
        budget = rng.choice([0, 1, sum(demands), sum(demands) + 1, rng.randrange(0, 400)])
        level, allocations = solve(demands, budget)
        expected = brute_force_level(demands, budget)
        if level != expected or sum(allocations) > budget:
            print(f"  FAIL demands {demands} budget {budget}: level {level}, expected {expected}")
            failures += 1
    print(f"  {trials} cases compared, {failures} failing")
    return failures


def check_detector(rng):
    print("self-test: detector keeps the largest demands")
    failures = 0
    trials = 200
    for trial in range(trials):
        threshold = rng.randrange(0, 200)
        sums = [[rng.randrange(0, 300), 0, 0] for _ in range(CELL_COLUMNS * CELL_ROWS)]
        candidates = sorted((s[0] for s in sums if s[0] > threshold), reverse=True)
        clusters, replaced, dropped, lost = detect(sums, threshold)
        kept = sorted((cluster["demand"] for cluster in clusters), reverse=True)
        overflow = max(len(candidates) - MAX_CLUSTERS, 0)
        if kept != candidates[:MAX_CLUSTERS] or replaced + dropped != overflow or lost != (overflow > 0):
            print(f"  FAIL trial {trial}: {len(kept)} kept of {len(candidates)}, "
                  f"replaced {replaced}, dropped {dropped}, lost {lost}")
            failures += 1
    print(f"  {trials} frames compared, {failures} failing")
    return failures


def check_drive_load(rng):
    print("self-test: drive-table load")
    failures = 0
    registers = RegisterModel()
    tables = {color: [rng.randrange(1024) for _ in range(DRIVE_ENTRIES)] for color in COLORS}

    # Broadcast red's table, then load green and blue alone
    for color, mask in (("r", 7), ("g", 2), ("b", 4)):
        registers.write(DRIVE_INDEX, mask << 16)
        table = tables[color]
        for pair in range(DRIVE_PAIRS):
            registers.write(DRIVE_DATA, table[2 * pair] | table[2 * pair + 1] << 16)
    for color in COLORS:
        if registers.drive[color] != tables[color]:
            print(f"  FAIL color {color} after full load")
            failures += 1

    # Cross the wrap from pair 511 to pair 0
    registers.write(DRIVE_INDEX, 510 | 1 << 16)
    for code in (11, 12, 13, 14, 21, 22, 23, 24):
        registers.write(DRIVE_DATA, code | (code + 100) << 16)
    expected_end = [11, 111, 12, 112]
    expected_start = [13, 113, 14, 114]
    if registers.drive["r"][1020:1024] != expected_end or registers.drive["r"][0:4] != expected_start:
        print("  FAIL wrap from pair 511 to 0")
        failures += 1
    if registers.drive["r"][4:8] != [21, 121, 22, 122] or registers.drive["g"][0:4] != tables["g"][0:4]:
        print("  FAIL load after wrap")
        failures += 1
    print(f"  {failures} failing")
    return failures


def check_lost_mask():
    print("self-test: CONTROL read-back and LOST_MASK")
    failures = 0
    registers = RegisterModel()
    registers.write(CONTROL, 0xFFFFFFFF)
    if registers.control != 0xF or not registers.drive_loaded() or registers.lost_mask() != 7:
        print(f"  FAIL CONTROL after all ones: {registers.control:#x}")
        failures += 1

    # Every mask against every set of losing colors
    for mask in range(8):
        for losing in range(8):
            results = {color: {"lost": bool(losing & COLOR_BIT[color])} for color in COLORS}
            expected = CLUSTERS_LOST if losing & ~mask else 0
            if frame_status(results, mask) != expected:
                print(f"  FAIL mask {mask:03b}, losing {losing:03b}")
                failures += 1
    print(f"  {failures} failing")
    return failures


def check_field_limits():
    print("self-test: largest cell sums fit their fields")
    plane = [4095] * FRAME_PIXELS
    sums = cell_sums(plane, 0)
    clusters, replaced, dropped, lost = detect(sums, 0)
    failures = 0
    if sums[0] != [1048320, 3669120, 3669120]:
        print(f"  FAIL largest sums {sums[0]}")
        failures += 1

    # With every cell above threshold 257 cells are lost, far below the counters' saturation
    cells = CELL_COLUMNS * CELL_ROWS
    if replaced + dropped != cells - MAX_CLUSTERS or not lost:
        print(f"  FAIL {replaced} replaced and {dropped} dropped of {cells} cells, lost {lost}")
        failures += 1
    try:
        cluster_word(clusters[0], (1 << LEVEL_BITS) - 1)
        lens_element(dict(clusters[0], cx=31, cy=15, mx=7 * clusters[0]["demand"],
                          my=7 * clusters[0]["demand"]), 0xFFFF)
    except ValueError as error:
        print(f"  FAIL {error}")
        failures += 1
    print(f"  {failures} failing")
    return failures


def self_test(seed):
    rng = random.Random(seed)
    failures = 0
    failures += check_renderer(rng)
    failures += check_solver(rng)
    failures += check_detector(rng)
    failures += check_drive_load(rng)
    failures += check_lost_mask()
    failures += check_field_limits()
    if failures:
        print(f"self-test FAILED ({failures} failures)")
        return 1
    print("self-test passed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Light-steering engine reference model")
    parser.add_argument("--self-test", action="store_true", help="run the model's own checks")
    parser.add_argument("--seed", type=int, default=1, help="seed of the self-test")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test(arguments.seed)
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
