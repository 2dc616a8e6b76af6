#!/usr/bin/env python3
# Test case generator

import argparse
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lse_model as model
from lse_model import COLORS, FRAME_HEIGHT, FRAME_PIXELS, FRAME_WIDTH, CELL_SIZE


# Register writes

def color_config(color, base, threshold, budget, focal, wave, fixed_code):
    block = model.COLOR_BLOCK[color]
    return [
        (block + model.BASE, base),
        (block + model.THRESHOLD, threshold),
        (block + model.BUDGET, budget),
        (block + model.FOCAL, focal),
        (block + model.WAVE, wave),
        (block + model.FIXED_CODE, fixed_code),
    ]


def drive_curve(square, linear, low, high):
    scale = 1023 * 1023 * (square + linear)
    return [low + (high - low) * (i * i * square + i * 1023 * linear) // scale
            for i in range(model.DRIVE_ENTRIES)]


def drive_load(table, colors, first_pair=0, count=model.DRIVE_PAIRS):
    writes = [(model.DRIVE_INDEX, first_pair | colors << 16)]
    for step in range(count):
        pair = (first_pair + step) % model.DRIVE_PAIRS
        writes.append((model.DRIVE_DATA, table[2 * pair] | table[2 * pair + 1] << 16))
    return writes


def separate_drive_loads(tables):
    writes = []
    for color in COLORS:
        writes += drive_load(tables[color], model.COLOR_BIT[color])
    return writes


# Picture building

def blank_planes():
    return {color: [0] * FRAME_PIXELS for color in COLORS}


def add_blob(plane, center_x, center_y, radius, peak):
    radius_squared = radius * radius
    for y in range(max(center_y - radius, 0), min(center_y + radius + 1, FRAME_HEIGHT)):
        for x in range(max(center_x - radius, 0), min(center_x + radius + 1, FRAME_WIDTH)):
            distance_squared = (x - center_x) ** 2 + (y - center_y) ** 2
            if distance_squared < radius_squared:
                falloff = (radius_squared - distance_squared) ** 2
                index = y * FRAME_WIDTH + x
                plane[index] = min(plane[index] + peak * falloff // (radius_squared * radius_squared), 4095)


def fill_rectangle(plane, left, top, width, height, level, rng, spread):
    for y in range(top, min(top + height, FRAME_HEIGHT)):
        for x in range(left, min(left + width, FRAME_WIDTH)):
            index = y * FRAME_WIDTH + x
            plane[index] = max(plane[index], min(level + rng.randrange(spread), 4095))


def cell_pixels(cx, cy):
    return [(cy * CELL_SIZE + y) * FRAME_WIDTH + cx * CELL_SIZE + x
            for y in range(CELL_SIZE) for x in range(CELL_SIZE)]


def set_cell_demand(plane, cx, cy, demand, base, rng):
    largest_excess = 4095 - base
    pixels = cell_pixels(cx, cy)

    # Clear the cell to the base or below
    for index in pixels:
        plane[index] = rng.randrange(base + 1)
    if demand == 0:
        return

    # Spread the demand over a spot around a random center
    fewest = -(-demand // largest_excess)
    count = rng.randint(fewest, max(fewest, min(demand, 64)))
    center_x = rng.randrange(CELL_SIZE)
    center_y = rng.randrange(CELL_SIZE)
    order = sorted(range(len(pixels)),
                   key=lambda k: ((k % CELL_SIZE - center_x) ** 2 + (k // CELL_SIZE - center_y) ** 2,
                                  rng.random()))
    share, remainder = divmod(demand, count)
    for rank, k in enumerate(order[:count]):
        plane[pixels[k]] = base + share + (1 if rank < remainder else 0)


def pack_frame(planes):
    return [planes["r"][i] << 24 | planes["g"][i] << 12 | planes["b"][i] for i in range(FRAME_PIXELS)]


def night_scene(rng):
    planes = blank_planes()
    horizon = 96
    street = 200

    # Paint sky, facades and road below the base level
    for y in range(FRAME_HEIGHT):
        for x in range(FRAME_WIDTH):
            if y < horizon:
                level = (20 + y // 8, 30 + y // 4, 70 + y // 2)
            elif y < street:
                facade = 40 + 25 * ((x // 72) % 3)
                level = (facade + 12, facade, facade - 8)
            else:
                road = 50 + (y - street) // 2
                level = (road, road, road + 6)
            index = y * FRAME_WIDTH + x
            for color, value in zip(COLORS, level):
                planes[color][index] = value + rng.randrange(24)

    # Light some windows
    for top in range(horizon + 6, street - 10, 16):
        for left in range(4, FRAME_WIDTH - 8, 14):
            if rng.random() < 0.22:
                warmth = rng.randrange(0x180, 0x700)
                fill_rectangle(planes["r"], left, top, 6, 8, warmth, rng, 64)
                fill_rectangle(planes["g"], left, top, 6, 8, warmth * 3 // 4, rng, 64)
                fill_rectangle(planes["b"], left, top, 6, 8, warmth // 3, rng, 64)

    # Moon and stars
    add_blob(planes["r"], 420, 30, 14, 3000)
    add_blob(planes["g"], 420, 30, 14, 3200)
    add_blob(planes["b"], 420, 30, 14, 3700)
    for _ in range(60):
        x = rng.randrange(FRAME_WIDTH)
        y = rng.randrange(horizon - 10)
        for color in COLORS:
            add_blob(planes[color], x, y, 1, rng.randrange(600, 2000))

    # Sodium street lamps and their pools on the road
    for x in range(40, FRAME_WIDTH, 110):
        lamp_y = rng.randrange(98, 112)
        add_blob(planes["r"], x, lamp_y, 5, 4095)
        add_blob(planes["g"], x, lamp_y, 5, 3000)
        add_blob(planes["b"], x, lamp_y, 5, 700)
        add_blob(planes["r"], x + 6, 228, 26, 900)
        add_blob(planes["g"], x + 6, 228, 26, 650)

    # Red and blue signs
    fill_rectangle(planes["r"], 150, 150, 60, 5, 4000, rng, 96)
    fill_rectangle(planes["g"], 150, 150, 60, 5, 600, rng, 96)
    fill_rectangle(planes["b"], 330, 138, 6, 40, 4000, rng, 96)
    fill_rectangle(planes["g"], 330, 138, 6, 40, 1500, rng, 96)

    # Traffic light
    add_blob(planes["g"], 260, 170, 4, 4000)
    add_blob(planes["b"], 260, 170, 4, 2200)

    # Headlights, tail lights and reflections
    for x in (70, 86):
        for color in COLORS:
            add_blob(planes[color], x, 220, 4, 4095)
        add_blob(planes["r"], x, 246, 7, 900)
        add_blob(planes["g"], x, 246, 7, 1000)
        add_blob(planes["b"], x, 246, 7, 1400)
    for x in (460, 478):
        add_blob(planes["r"], x, 214, 3, 4095)
        add_blob(planes["r"], x, 240, 6, 1200)

    # Glints on wet road
    for _ in range(12):
        x = rng.randrange(FRAME_WIDTH)
        y = rng.randrange(street, FRAME_HEIGHT)
        color = rng.choice(COLORS)
        add_blob(planes[color], x, y, rng.randrange(2, 4), rng.randrange(2500, 4096))

    return planes


def cell_demands(plane, base, threshold):
    sums = model.cell_sums(plane, base)
    return [cell[0] for cell in sums if cell[0] > threshold]


def round_down(value, step):
    return value - value % step


# Cases

def case_workload(rng):
    planes = night_scene(rng)
    settings = {
        "r": {"base": 0x100, "threshold": 0x4000, "focal": 0x0040, "wave": 0x350, "fixed_code": 0x200},
        "g": {"base": 0x100, "threshold": 0x3000, "focal": 0x0038, "wave": 0x400, "fixed_code": 0x1F0},
        "b": {"base": 0x0C0, "threshold": 0x3800, "focal": 0x0048, "wave": 0x4C0, "fixed_code": 0x210},
    }

    # Red and blue need bisection, green has spare budget
    totals = {color: sum(cell_demands(planes[color], s["base"], s["threshold"]))
              for color, s in settings.items()}
    settings["r"]["budget"] = round_down(totals["r"] * 2 // 5, 0x1000)
    settings["g"]["budget"] = round_down(totals["g"] * 4 // 3, 0x1000)
    settings["b"]["budget"] = 0x100000

    tables = {
        "r": drive_curve(1, 3, 8, 1015),
        "g": drive_curve(2, 3, 0, 1023),
        "b": drive_curve(-1, 3, 16, 1000),
    }
    writes = separate_drive_loads(tables)
    writes.append((model.CONTROL, 1))
    for color in COLORS:
        writes += color_config(color, **settings[color])

    lines = [0, 1, 63, 64, 100, 127, 128, 777, 1023, 1500, 1984, 2047]
    return writes, pack_frame(planes), lines


def case_full_list(rng):
    planes = blank_planes()
    base = 0x100
    thresholds = {"r": 0x1000, "g": 50, "b": 0x2000}
    demands = {color: {} for color in COLORS}

    # Red demands on a coarse grid, so that equal smallest demands meet
    for cell in range(model.CELL_COLUMNS * model.CELL_ROWS):
        if rng.random() < 0.78:
            demands["r"][cell] = 0x1000 * rng.randint(2, 12)
        else:
            demands["r"][cell] = rng.choice([0, 0x1000, rng.randrange(0x1000)])

    # Blue demands spread widely
    for cell in range(model.CELL_COLUMNS * model.CELL_ROWS):
        if rng.random() < 0.7:
            demands["b"][cell] = rng.randint(0x2001, 400000)
        else:
            demands["b"][cell] = rng.randrange(0x2001)

    # Green fills the list, smallest demands 100 and 110
    green = demands["g"]
    for cell in range(256):
        green[cell] = rng.randint(1000, 60000)
    green[5] = 110
    green[12] = 100
    green[90] = 50
    green[200] = 30
    row = 8 * model.CELL_COLUMNS
    for cx in range(model.CELL_COLUMNS):
        green[row + cx] = rng.randrange(0, 51)
    green[row + 0] = 5000
    green[row + 3] = 70
    green[row + 7] = 100
    green[row + 12] = 51

    # A later row brings 900 and 200, then only smaller cells follow
    for cell in range(9 * model.CELL_COLUMNS, 512):
        green[cell] = rng.randrange(0, 51)
    row = 10 * model.CELL_COLUMNS
    green[row + 5] = 900
    green[row + 12] = 90
    green[row + 20] = 200
    green[row + 25] = 150
    for cy in range(11, model.CELL_ROWS):
        for cx in rng.sample(range(model.CELL_COLUMNS), 10):
            green[cy * model.CELL_COLUMNS + cx] = rng.choice([200, rng.randint(51, 200)])

    for color in COLORS:
        for cell, demand in demands[color].items():
            set_cell_demand(planes[color], cell % model.CELL_COLUMNS, cell // model.CELL_COLUMNS,
                            demand, base, rng)

    tables = {
        "r": drive_curve(3, 1, 0, 1023),
        "g": drive_curve(1, 4, 30, 990),
        "b": drive_curve(-2, 5, 2, 1021),
    }
    writes = separate_drive_loads(tables)
    writes.append((model.CONTROL, 1))
    writes += color_config("r", base, thresholds["r"], 0x100000, 0x0050, 0x3A0, 0x111)
    writes += color_config("g", base, thresholds["g"], 0x400000, 0x0030, 0x400, 0x222)
    writes += color_config("b", base, thresholds["b"], 0x4000000, 0x0060, 0x4A0, 0x333)

    lines = [0, 64, 1000, 1536, 2047]
    return writes, pack_frame(planes), lines


def case_no_clusters(rng):
    planes = night_scene(rng)

    # Red keeps a few highlights, blue has excess but no cell above threshold
    red = planes["r"]
    for index in range(FRAME_PIXELS):
        red[index] = min(red[index], 0x0F0)
    for _ in range(24):
        add_blob(red, rng.randrange(8, FRAME_WIDTH - 8), rng.randrange(8, FRAME_HEIGHT - 8),
                 rng.randrange(3, 9), rng.randrange(2000, 4096))
    blue = planes["b"]
    for index in range(FRAME_PIXELS):
        blue[index] = min(blue[index], 0x100)
    blue_threshold = 0x4000
    for cy in range(model.CELL_ROWS):
        for cx in range(0, model.CELL_COLUMNS, 3):
            demand = blue_threshold if (cx + cy) % 2 == 0 else rng.randrange(blue_threshold)
            set_cell_demand(blue, cx, cy, demand, 0x100, rng)

    # Broadcast one table, then patch red and wrap a short load over green
    common_table = drive_curve(1, 1, 4, 1019)
    patch_table = drive_curve(0, 1, 0, 1023)
    writes = drive_load(common_table, 7)
    writes += drive_load(patch_table, model.COLOR_BIT["r"], first_pair=100, count=40)
    writes += drive_load(patch_table, model.COLOR_BIT["g"], first_pair=508, count=8)
    writes.append((model.CONTROL, 1))

    writes += color_config("r", 0x100, 0x4000, 0x2000000, 0x0044, 0x380, 0x3FF)
    writes += color_config("g", 0x100, 0x3000, 0x0C0000, 0x003C, 0x400, 0x000)
    writes += color_config("b", 0x100, blue_threshold, 0x100000, 0x0040, 0x4C0, 0x155)

    lines = [0, 63, 700, 1024, 2047]
    return writes, pack_frame(planes), lines


def case_budget_edges(rng):
    planes = night_scene(rng)

    # Blue on base 0, with centroids at the cell corners and one saturated cell
    blue = planes["b"]
    for index in range(FRAME_PIXELS):
        blue[index] = rng.randrange(12)
    for _ in range(20):
        add_blob(blue, rng.randrange(24, FRAME_WIDTH - 24), rng.randrange(24, FRAME_HEIGHT - 24),
                 rng.randrange(3, 7), rng.randrange(2500, 4096))
    corner_spots = {(0, 0): (0, 0), (31, 15): (14, 14), (31, 0): (14, 0), (0, 15): (0, 14)}
    for (cx, cy), (spot_x, spot_y) in corner_spots.items():
        for index in cell_pixels(cx, cy):
            blue[index] = 0
        for y in (spot_y, spot_y + 1):
            for x in (spot_x, spot_x + 1):
                blue[(cy * CELL_SIZE + y) * FRAME_WIDTH + cx * CELL_SIZE + x] = 4095
    for index in cell_pixels(16, 8):
        blue[index] = 4095
    blue_threshold = 0x3000
    set_cell_demand(blue, 5, 3, blue_threshold, 0, rng)
    set_cell_demand(blue, 6, 3, blue_threshold + 1, 0, rng)

    # Green gets exactly its total demand
    green_total = sum(cell_demands(planes["g"], 0x100, 0x3000))
    blue_total = sum(cell_demands(blue, 0, blue_threshold))

    tables = {
        "r": drive_curve(1, 2, 40, 980),
        "g": drive_curve(2, 1, 0, 1023),
        "b": drive_curve(-1, 2, 5, 1020),
    }
    writes = separate_drive_loads(tables)
    writes.append((model.CONTROL, 1))
    writes += color_config("r", 0x100, 0x4000, 0, 0x0040, 0x400, 0x2AA)
    writes += color_config("g", 0x100, 0x3000, green_total, 0x0041, 0x401, 0x0AB)
    writes += color_config("b", 0, blue_threshold, round_down(blue_total // 5, 0x100), 0xFFFF, 0xFFF, 0x3FE)

    lines = [0, 4, 1023, 2036, 2047]
    return writes, pack_frame(planes), lines


# Cases that end after nine cell rows, the fewest in which a list of 255 loses two cells

LOST_ROWS = 9
LOST_PIXELS = LOST_ROWS * CELL_SIZE * FRAME_WIDTH
LOST_THRESHOLD = 0x4000
LOST_BASE = 0x100


def lost_demands(rng, replacing):
    columns = model.CELL_COLUMNS
    demands = {}

    # Fill the list in rows 0 to 7, whose last cell is already a loss
    for cell in range(8 * columns):
        demands[cell] = rng.randint(LOST_THRESHOLD + 4000, 60000)

    # Row 8 replaces with its first cells and drops the rest
    row = 8 * columns
    for cx in range(columns):
        demands[row + cx] = rng.randint(LOST_THRESHOLD + 1, LOST_THRESHOLD + 3000)
    for cx in range(replacing):
        demands[row + cx] = rng.randint(80000, 120000)
    demands[row + 28] = LOST_THRESHOLD

    # A cell equal to the smallest listed demand is dropped too
    demands[row + 29] = 0
    sums = [[demands.get(cell, 0), 0, 0] for cell in range(columns * model.CELL_ROWS)]
    clusters, _, _, _ = model.detect(sums, LOST_THRESHOLD)
    demands[row + 29] = min(cluster["demand"] for cluster in clusters)
    return demands


def full_without_loss_demands(rng):
    # Exactly 255 of the 288 cells are above threshold, some of the others at it
    cells = list(range(LOST_ROWS * model.CELL_COLUMNS))
    rng.shuffle(cells)
    demands = {cell: rng.randint(LOST_THRESHOLD + 1, 200000) for cell in cells[:model.MAX_CLUSTERS]}
    for rank, cell in enumerate(cells[model.MAX_CLUSTERS:]):
        demands[cell] = LOST_THRESHOLD if rank % 3 == 0 else rng.randrange(LOST_THRESHOLD)
    return demands


def sparse_demands(rng):
    cells = rng.sample(range(LOST_ROWS * model.CELL_COLUMNS), 40)
    return {cell: rng.randint(LOST_THRESHOLD + 1, 300000) for cell in cells}


def case_lost(rng, losing):
    # The next color holds a full list without loss, the one after it a few clusters
    order = COLORS[COLORS.index(losing):] + COLORS[:COLORS.index(losing)]
    replacing = 2 + 2 * COLORS.index(losing)
    demands = {
        order[0]: lost_demands(rng, replacing),
        order[1]: full_without_loss_demands(rng),
        order[2]: sparse_demands(rng),
    }
    planes = blank_planes()
    for color in COLORS:
        for cell, demand in sorted(demands[color].items()):
            set_cell_demand(planes[color], cell % model.CELL_COLUMNS, cell // model.CELL_COLUMNS,
                            demand, LOST_BASE, rng)

    writes = []
    for color in COLORS:
        writes += color_config(color, LOST_BASE, LOST_THRESHOLD, 0x100000, 0x0040, 0x400, 0x200)
    return writes, pack_frame(planes)[:LOST_PIXELS], order


# Construction checks

def require(condition, message):
    if not condition:
        raise SystemExit(f"case construction failed: {message}")


def check_workload(results):
    for color in COLORS:
        require(16 <= len(results[color]["clusters"]) < model.MAX_CLUSTERS, f"{color} cluster count")
    require(results["r"]["level"] < (1 << model.LEVEL_BITS) - 1, "red bisection")
    require(results["b"]["level"] < (1 << model.LEVEL_BITS) - 1, "blue bisection")
    require(results["g"]["level"] == (1 << model.LEVEL_BITS) - 1, "green below budget")


def check_full_list(results):
    for color in COLORS:
        result = results[color]
        require(len(result["clusters"]) == model.MAX_CLUSTERS, f"{color} list full")
        require(result["replaced"] > 0, f"{color} replacements")
    green = [(cluster["demand"], cluster["cx"], cluster["cy"]) for cluster in results["g"]["clusters"]]
    require(green[12] == (900, 5, 10) and green[5] == (200, 20, 10), "green 900 and 200 survive")
    smallest = sorted(demand for demand, _, _ in green)[:3]
    require(smallest[:2] == [200, 900] and smallest[2] >= 1000, "green 100 and 110 dropped")
    require(results["g"]["replaced"] == 2, "green replaced twice")


def check_no_clusters(results):
    require(len(results["b"]["clusters"]) == 0, "blue has no clusters")
    require(set(results["b"]["tiles"]) == {model.FLAT_INDEX}, "blue flat")
    require(len(results["r"]["clusters"]) >= 16, "red cluster count")
    require(results["r"]["level"] == (1 << model.LEVEL_BITS) - 1, "red below budget")
    require(results["g"]["level"] < (1 << model.LEVEL_BITS) - 1, "green bisection")


def check_budget_edges(results):
    for color in COLORS:
        require(len(results[color]["clusters"]) >= 16, f"{color} cluster count")
    require(results["r"]["level"] == 0 and set(results["r"]["tiles"]) == {model.FLAT_INDEX},
            "red zero budget")
    require(results["g"]["level"] == (1 << model.LEVEL_BITS) - 1, "green total equals budget")
    require(model.FLAT_INDEX not in results["g"]["tiles"], "green fills every tile")
    demands = [cluster["demand"] for cluster in results["b"]["clusters"]]
    require(1048320 in demands and 0x3001 in demands and 0x3000 not in demands, "blue edge demands")


def check_lost(results, order):
    losing, full, sparse = (results[color] for color in order)
    require(losing["lost"] and losing["replaced"] >= 2 and losing["dropped"] >= 2,
            f"{order[0]} replaces and drops")
    require(len(full["clusters"]) == model.MAX_CLUSTERS and not full["lost"], f"{order[1]} full without loss")
    require(len(sparse["clusters"]) > 0 and not sparse["lost"], f"{order[2]} keeps its few clusters")


CASES = {
    "workload": (case_workload, check_workload),
    "full_list": (case_full_list, check_full_list),
    "no_clusters": (case_no_clusters, check_no_clusters),
    "budget_edges": (case_budget_edges, check_budget_edges),
}

LOST_CASES = {"lost_red": "r", "lost_green": "g", "lost_blue": "b"}


# Output files

def write_lines(path, values):
    with open(path, "w") as handle:
        handle.write("".join(value + "\n" for value in values))


def write_case(folder, writes, pixels, lines, results):
    os.makedirs(folder, exist_ok=True)
    write_lines(os.path.join(folder, "regs.hex"), [f"{a:03x}{d:08x}" for a, d in writes])
    write_lines(os.path.join(folder, "frame.hex"), [f"{p:09x}" for p in pixels])
    write_lines(os.path.join(folder, "lines.hex"), [f"{line:03x}" for line in lines])

    status = []
    for color in COLORS:
        result = results[color]
        status += model.status_registers(color, result)

        words = [word for line in result["lines"] for word in line]
        write_lines(os.path.join(folder, f"expect_{color}.hex"), [f"{w:05x}" for w in words])

        clusters = [model.cluster_word(cluster, allocation) for cluster, allocation
                    in zip(result["clusters"][:16], result["allocations"][:16])]
        write_lines(os.path.join(folder, f"clusters_{color}.hex"),
                    [f"{w:032x}" for w in clusters or [0]])

        tile_words = model.tile_map_words(result["tiles"])
        write_lines(os.path.join(folder, f"tilemap_{color}.hex"), [f"{w:032x}" for w in tile_words])

        # Entries the allocation does not write are given as 0
        lens = [result["lens"].get(index, 0) for index in list(range(16)) + [model.FLAT_INDEX]]
        write_lines(os.path.join(folder, f"lens_{color}.hex"), [f"{w:016x}" for w in lens])

    write_lines(os.path.join(folder, "status.hex"), [f"{a:03x}{d:08x}" for a, d in status])


def write_lost_case(folder, writes, pixels, results, lost_mask):
    os.makedirs(folder, exist_ok=True)
    write_lines(os.path.join(folder, "regs.hex"), [f"{a:03x}{d:08x}" for a, d in writes])
    write_lines(os.path.join(folder, "frame.hex"), [f"{p:09x}" for p in pixels])
    status = []
    for color in COLORS:
        block = model.COLOR_BLOCK[color]
        status.append((block + model.REPLACED, results[color]["replaced"]))
        status.append((block + model.DROPPED, results[color]["dropped"]))
    status.append((model.STATUS, model.frame_status(results, lost_mask)))
    write_lines(os.path.join(folder, "status.hex"), [f"{a:03x}{d:08x}" for a, d in status])


def make_lost_case(name, seed, out):
    started = time.time()
    rng = random.Random(f"{name}-{seed}")
    writes, pixels, order = case_lost(rng, LOST_CASES[name])

    registers = model.RegisterModel()
    for address, data in writes:
        registers.write(address, data)
    results = {}
    for color in COLORS:
        clusters, replaced, dropped, lost = model.detect_color(registers, pixels, color)
        results[color] = {"clusters": clusters, "replaced": replaced, "dropped": dropped, "lost": lost}
    check_lost(results, order)

    write_lost_case(os.path.join(out, name), writes, pixels, results, registers.lost_mask())
    summary = ", ".join(
        f"{color}: n {len(results[color]['clusters'])} replaced {results[color]['replaced']} "
        f"dropped {results[color]['dropped']}" for color in COLORS)
    print(f"{name}: {len(pixels)} pixels, {summary} ({time.time() - started:.1f} s)")


def make_case(name, seed, out):
    if name in LOST_CASES:
        make_lost_case(name, seed, out)
        return
    started = time.time()
    build, check = CASES[name]
    rng = random.Random(f"{name}-{seed}")
    writes, pixels, lines = build(rng)

    registers = model.RegisterModel()
    for address, data in writes:
        registers.write(address, data)
    results = {color: model.run_color(registers, pixels, color, lines) for color in COLORS}
    check(results)

    write_case(os.path.join(out, name), writes, pixels, lines, results)
    summary = ", ".join(
        f"{color}: n {len(results[color]['clusters'])} level {results[color]['level']:#x} "
        f"replaced {results[color]['replaced']} dropped {results[color]['dropped']}"
        for color in COLORS)
    print(f"{name}: {summary} ({time.time() - started:.1f} s)")


def main():
    parser = argparse.ArgumentParser(description="Write the test cases from the reference model")
    parser.add_argument("--out", default="tests/cases", help="folder of the cases")
    parser.add_argument("--seed", type=int, default=1, help="seed of the pictures")
    parser.add_argument("--case", action="append", choices=sorted([*CASES, *LOST_CASES]), help="case to write")
    arguments = parser.parse_args()
    for name in arguments.case or [*CASES, *LOST_CASES]:
        make_case(name, arguments.seed, arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
