#!/usr/bin/env python3
"""IR drop map of both rails in 10 um tiles, with hot spots and the limit check."""

import argparse
import csv
import math
import re
import struct
import sys
import zlib

import numpy as np

RAILS = ("VDD", "VSS")
CLASSES = ("macro", "clock", "logic")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")


class MapError(Exception):
    pass


def worst_from_log(path):
    """Worst drop in volts of each net, from the analysis report in the log."""
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise MapError(str(error))
    worst = {}
    for block in re.finditer(r"Net\s*:\s*(\S+)(.*?)#{10,}", text, re.S):
        match = re.search(r"Worstcase IR drop\s*:\s*([-+0-9.eE]+)\s*V", block.group(2))
        if match:
            worst[block.group(1)] = float(match.group(1))
    missing = [rail for rail in RAILS if rail not in worst]
    if missing:
        raise MapError(f"no IR report for {', '.join(missing)} in {path}")
    return worst


def read_csv(path):
    try:
        with open(path) as stream:
            rows = list(csv.DictReader(stream))
    except OSError as error:
        raise MapError(str(error))
    if not rows:
        raise MapError(f"{path} is empty")
    return rows


def read_layout(path):
    die = None
    outline = None
    bumps = []
    pins = []
    try:
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if not fields:
                    continue
                try:
                    if fields[0] == "die":
                        die = [float(value) for value in fields[1:5]]
                    elif fields[0] == "outline":
                        values = [float(value) for value in fields[1:]]
                        outline = list(zip(values[0::2], values[1::2]))
                    elif fields[0] == "bump":
                        bumps.append((fields[1], *[float(value) for value in fields[2:5]]))
                    elif fields[0] == "pin":
                        pins.append((fields[1], *[float(value) for value in fields[2:6]]))
                    else:
                        raise ValueError
                except ValueError:
                    raise MapError(f"{path} does not parse at '{line.strip()}'")
    except OSError as error:
        raise MapError(str(error))
    if die is None or outline is None or len(outline) < 4:
        raise MapError(f"no die area or outline in {path}")
    return die, outline, bumps, pins


def read_units(path):
    """Unit of each instance, from a per-instance power table, names without escapes."""
    try:
        with open(path) as stream:
            rows = [line.split("\t") for line in stream.read().splitlines() if line and not line.startswith("#")]
    except OSError as error:
        raise MapError(str(error))
    if len(rows) < 2 or "instance" not in rows[0] or "unit" not in rows[0]:
        raise MapError(f"{path} has no instance and unit columns")
    name, unit = rows[0].index("instance"), rows[0].index("unit")
    return {row[name]: row[unit] for row in rows[1:]}


def inside_polygon(x, y, polygon):
    """Even-odd test for arrays of points against a rectilinear outline."""
    inside = np.zeros(np.broadcast(x, y).shape, dtype=bool)
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if x0 == x1 and y0 != y1:
            crosses = (x < x0) & (y >= min(y0, y1)) & (y < max(y0, y1))
            inside ^= crosses
    return inside


class Map:
    """The tiles of one analysis folder: drop of each rail, power and cells of each tile."""

    def __init__(self, folder, log, tile, supply, units=None):
        self.folder = folder
        self.tile = tile
        self.worst = worst_from_log(log)
        self.die, self.outline, self.bumps, self.pins = read_layout(f"{folder}/layout.txt")
        instances = read_csv(f"{folder}/instances.csv")
        voltages = {rail: read_csv(f"{folder}/{rail}.voltage.csv") for rail in RAILS}

        self.columns = math.ceil((self.die[2] - self.die[0]) / tile - 1e-9)
        self.rows = math.ceil((self.die[3] - self.die[1]) / tile - 1e-9)
        shape = (self.rows, self.columns)

        # cells, macros and power of each tile
        # A macro's power is shared among the tiles by the area it covers.
        self.cells = np.zeros(shape, dtype=int)
        self.power = {name: np.zeros(shape) for name in CLASSES}
        self.members = {}
        self.macros = {}
        self.unit_cells = {}
        for inst in instances:
            if PHYSICAL.match(inst["cell"]):
                continue
            x0, y0, x1, y1 = (float(inst[key]) for key in ("x0_um", "y0_um", "x1_um", "y1_um"))
            watts = float(inst["power_w"])
            name = inst["instance"]
            if not re.search(r"_ASAP7_75t_", inst["cell"]):
                self.macros[name] = (x0, y0, x1, y1)
                for place, share in self.overlap(x0, y0, x1, y1):
                    self.power["macro"][place] += watts * share
                    self.members.setdefault(place, []).append(name)
                continue
            place = self.index((x0 + x1) / 2, (y0 + y1) / 2)
            is_clock = name.startswith("clkbuf_") or "clock_tap" in name or inst["cell"].startswith("ICG")
            self.power["clock" if is_clock else "logic"][place] += watts
            self.cells[place] += 1
            self.members.setdefault(place, []).append(name)
            if units is not None:
                unit = units.get(name.replace("\\", ""))
                if unit is None:
                    raise MapError(f"{name} has no unit in the power table")
                counts = self.unit_cells.setdefault(place, {})
                counts[unit] = counts.get(unit, 0) + 1
        self.total = sum(self.power.values())

        # worst drop of each tile, from the supply pins in it
        # A macro's pins lie along its west edge, so its drop is shown over its
        # whole footprint.
        self.drops = {}
        self.pin_worst = {}
        self.worst_pin = {}
        for rail in RAILS:
            drop = np.full(shape, np.nan)
            worst = 0.0
            for pin in voltages[rail]:
                try:
                    volts = float(pin["Voltage"])
                    x, y = float(pin["X location"]), float(pin["Y location"])
                except (KeyError, ValueError):
                    raise MapError(f"{rail}.voltage.csv does not parse at {pin}")
                value = 100.0 * abs((supply if rail == "VDD" else 0.0) - volts) / supply
                if value > worst:
                    worst = value
                    self.worst_pin[rail] = f"{pin['Instance'].replace(chr(92), '')} at ({x:.1f}, {y:.1f})"
                places = [self.index(x, y)]
                if pin["Instance"] in self.macros:
                    places = [place for place, _ in self.overlap(*self.macros[pin["Instance"]])]
                for place in places:
                    if np.isnan(drop[place]) or value > drop[place]:
                        drop[place] = value
            self.drops[rail] = drop
            self.pin_worst[rail] = worst

    def index(self, x, y):
        column = min(max(int((x - self.die[0]) // self.tile), 0), self.columns - 1)
        row = min(max(int((y - self.die[1]) // self.tile), 0), self.rows - 1)
        return row, column

    def box(self, place):
        row, column = place
        return (self.die[0] + column * self.tile, self.die[1] + row * self.tile,
                min(self.die[0] + (column + 1) * self.tile, self.die[2]),
                min(self.die[1] + (row + 1) * self.tile, self.die[3]))

    def overlap(self, x0, y0, x1, y1):
        """Tiles under a box, each with its share of the box's area."""
        first, last = self.index(x0, y0), self.index(x1 - 1e-6, y1 - 1e-6)
        area = max((x1 - x0) * (y1 - y0), 1e-12)
        shares = []
        for row in range(first[0], last[0] + 1):
            for column in range(first[1], last[1] + 1):
                bx0, by0, bx1, by1 = self.box((row, column))
                part = max(min(x1, bx1) - max(x0, bx0), 0) * max(min(y1, by1) - max(y0, by0), 0)
                shares.append(((row, column), part / area))
        return shares

    def drop(self, rail, place):
        value = self.drops[rail][place]
        return None if np.isnan(value) else float(value)

    def hot(self, level):
        return (np.nan_to_num(self.drops["VDD"]) > level) | (np.nan_to_num(self.drops["VSS"]) > level)


# picture

FONT = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", "%": "11000 11001 00010 00100 01000 10011 00011",
    ",": "00000 00000 00000 00000 01100 00100 01000", "X": "10001 10001 01010 00100 01010 10001 10001",
    "A": "01110 10001 10001 11111 10001 10001 10001", "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110", "D": "11110 10001 10001 10001 10001 10001 11110",
    "E": "11111 10000 10000 11110 10000 10000 11111", "G": "01110 10001 10000 10111 10001 10001 01111",
    "H": "10001 10001 10001 11111 10001 10001 10001", "I": "01110 00100 00100 00100 00100 00100 01110",
    "L": "10000 10000 10000 10000 10000 10000 11111", "M": "10001 11011 10101 10101 10001 10001 10001",
    "N": "10001 11001 10101 10011 10001 10001 10001", "O": "01110 10001 10001 10001 10001 10001 01110",
    "P": "11110 10001 10001 11110 10000 10000 10000", "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110", "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110", "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010", "F": "11111 10000 10000 11110 10000 10000 10000",
    "K": "10001 10010 10100 11000 10100 10010 10001", "Y": "10001 10001 01010 00100 00100 00100 00100",
    " ": "00000 00000 00000 00000 00000 00000 00000", "(": "00010 00100 01000 01000 01000 00100 00010",
    ")": "01000 00100 00010 00010 00010 00100 01000", "-": "00000 00000 00000 11111 00000 00000 00000",
}


def draw_text(image, left, top, text, colour=(0, 0, 0), size=2):
    for character in text.upper():
        rows = FONT.get(character)
        if rows is None:
            raise MapError(f"no glyph for '{character}'")
        for row, bits in enumerate(rows.split()):
            for column, bit in enumerate(bits):
                if bit == "1":
                    y, x = top + row * size, left + column * size
                    image[y:y + size, x:x + size] = colour
        left += 6 * size


def write_png(path, pixels):
    """An RGB image of shape (rows, columns, 3), top row first."""
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def colour(fraction):
    """Blue through green and yellow to red, for 0 to 1."""
    stops = np.array([[40, 60, 180], [40, 170, 90], [240, 220, 40], [220, 40, 30]], dtype=float)
    position = np.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = np.minimum(np.floor(position).astype(int), len(stops) - 2)
    part = (position - low)[..., None]
    return stops[low] * (1 - part) + stops[low + 1] * part


def draw_map(path, tiles, rail, limit_pct, hot_pct, title, width=640):
    """Tiles of one rail inside the outline, macros, the rail's pad pins, hot tiles framed, and the scale."""
    margin, top, legend = 8, 30, 120
    x_min, y_min, x_max, y_max = tiles.die
    scale = (width - 2 * margin - legend) / (x_max - x_min)
    map_width = int(round((x_max - x_min) * scale))
    map_height = int(round((y_max - y_min) * scale))
    image = np.full((top + map_height + margin, width, 3), 255.0)

    # tiles, north up, clipped to the outline; the notch hatched
    columns, rows = np.meshgrid(np.arange(map_width), np.arange(map_height))
    x = x_min + (columns + 0.5) / scale
    y = y_max - (rows + 0.5) / scale
    inside = inside_polygon(x, y, tiles.outline)
    tile_row = np.clip(((y - y_min) // tiles.tile).astype(int), 0, tiles.rows - 1)
    tile_column = np.clip(((x - x_min) // tiles.tile).astype(int), 0, tiles.columns - 1)
    drop = tiles.drops[rail][tile_row, tile_column]
    area = colour(np.nan_to_num(drop) / limit_pct)
    area[np.isnan(drop)] = (200, 200, 200)
    hatch = np.where(((columns + rows) // 4) % 3 == 0, 150.0, 235.0)[..., None]
    area = np.where(inside[..., None], area, hatch)

    # hot tiles framed in black
    hot = tiles.hot(hot_pct)
    frame = hot[tile_row, tile_column] & inside
    edge_x = ((x - x_min) % tiles.tile) * scale
    edge_y = ((y - y_min) % tiles.tile) * scale
    frame &= (edge_x < 2) | (edge_x > tiles.tile * scale - 2) | (edge_y < 2) | (edge_y > tiles.tile * scale - 2)
    area[frame] = 0

    # outline
    border = inside & ~(np.roll(inside, 1, 0) & np.roll(inside, -1, 0) & np.roll(inside, 1, 1) & np.roll(inside, -1, 1))
    border[0, :] |= inside[0, :]
    border[-1, :] |= inside[-1, :]
    border[:, 0] |= inside[:, 0]
    border[:, -1] |= inside[:, -1]
    area[border] = 0

    # register files, outlined
    for x0, y0, x1, y1 in tiles.macros.values():
        left, right = int((x0 - x_min) * scale), min(int((x1 - x_min) * scale), map_width - 1)
        upper, lower = int((y_max - y1) * scale), min(int((y_max - y0) * scale), map_height - 1)
        area[upper:lower + 1, [left, right]] = 90
        area[[upper, lower], left:right + 1] = 90

    # the rail's bump pins, white with a dark edge
    for name, x0, y0, x1, y1 in tiles.pins:
        if name != rail:
            continue
        left, right = int((x0 - x_min) * scale), int(math.ceil((x1 - x_min) * scale))
        upper, lower = int((y_max - y1) * scale), int(math.ceil((y_max - y0) * scale))
        area[upper:lower, left:right] = 40
        area[upper + 1:lower - 1, left + 1:right - 1] = 255
    image[top:top + map_height, margin:margin + map_width] = area

    # scale from 0 (bottom) to the limit (top), marked at the hot level
    bar_left = margin + map_width + 12
    ramp = colour(np.linspace(1.0, 0.0, map_height))[:, None, :]
    image[top:top + map_height, bar_left:bar_left + 16] = np.repeat(ramp, 16, 1)
    for value, label in ((0, "0"), (1, "1"), (2, "2"), (hot_pct, f"{hot_pct:g} HOT"), (limit_pct, f"{limit_pct:g} LIMIT")):
        mark = top + int(round((map_height - 1) * (1 - value / limit_pct)))
        image[mark:mark + 1, bar_left - 3:bar_left + 20] = 0
        draw_text(image, bar_left + 24, min(max(mark - 3, top - 4), top + map_height - 7), label, size=1)
    draw_text(image, bar_left + 2, 8, "%", size=2)
    draw_text(image, margin, 8, title, size=2)
    write_png(path, image)


# before and after

def read_fixes(path):
    """Local meshes (one rail's M6 and M7 straps that touch) and M5 tap straps, from the removed shapes."""
    rows = read_csv(path)
    straps = {rail: [] for rail in RAILS}
    taps = []
    try:
        for row in rows:
            box = tuple(float(row[key]) for key in ("x0_um", "y0_um", "x1_um", "y1_um"))
            if row["kind"] in ("M6", "M7"):
                straps[row["rail"]].append(box)
            elif row["kind"] == "M5":
                taps.append((row["rail"], box))
    except (KeyError, ValueError):
        raise MapError(f"{path} does not parse")
    meshes = []
    for rail in RAILS:
        groups = list(straps[rail])
        merged = True
        while merged:
            merged = False
            for first in range(len(groups)):
                for second in range(first + 1, len(groups)):
                    a, b = groups[first], groups[second]
                    if a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]:
                        groups[first] = (min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3]))
                        del groups[second]
                        merged = True
                        break
                if merged:
                    break
        meshes += [(rail, group) for group in groups]
    return meshes, taps


def macro_label(name):
    match = re.match(r"g_slice\\?\[(\d+)\\?\]\.u_slice\.u_(\w+)\.u_macro$", name)
    return f"slice {match.group(1)} {match.group(2).replace('_', ' ')}" if match else name


def compare(before, after, fixes, hot_pct, count, path):
    """Tiles over the hot level in either map, or the worst of each rail before the fixes if none is."""
    meshes, taps = fixes
    hot = before.hot(hot_pct) | after.hot(hot_pct)
    selected = [((row, column), "hot") for row, column in zip(*np.nonzero(hot))]
    if not selected:
        for rail in RAILS:
            order = np.argsort(-np.nan_to_num(before.drops[rail], nan=-1.0), axis=None)
            for flat in order[:count]:
                selected.append((tuple(int(value) for value in np.unravel_index(flat, hot.shape)), f"worst {rail}"))

    table = []
    for place, reason in selected:
        x0, y0, x1, y1 = after.box(place)
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        nearest = min(after.macros, key=lambda name: math.hypot(
            max(after.macros[name][0] - centre[0], 0, centre[0] - after.macros[name][2]),
            max(after.macros[name][1] - centre[1], 0, centre[1] - after.macros[name][3])))
        counts = after.unit_cells.get(place, {})
        units = {unit: number for unit, number in counts.items() if unit not in ("other", "tap", "clock")}
        unit = max(units, key=units.get) if units else (max(counts, key=counts.get) if counts else "")
        local = [f"{rail} mesh ({box[0]:.0f}, {box[1]:.0f})-({box[2]:.0f}, {box[3]:.0f})"
                 for rail, box in meshes if box[0] < x1 and x0 < box[2] and box[1] < y1 and y0 < box[3]]
        straps = sum(1 for rail, box in taps if box[0] < x1 and x0 < box[2] and box[1] < y1 and y0 < box[3])
        if straps:
            local.append(f"{straps} M5 tap straps")
        row = {
            "selection": reason,
            "x0_um": f"{x0:.0f}", "y0_um": f"{y0:.0f}", "x1_um": f"{x1:.0f}", "y1_um": f"{y1:.0f}",
            "unit": unit, "nearest_macro": macro_label(nearest),
            "macro_mw": f"{after.power['macro'][place] * 1e3:.3f}",
            "clock_mw": f"{after.power['clock'][place] * 1e3:.3f}",
            "logic_mw": f"{after.power['logic'][place] * 1e3:.3f}",
        }
        for rail in RAILS:
            for label, tiles in (("before", before), ("after", after)):
                value = tiles.drop(rail, place)
                row[f"{rail.lower()}_{label}_pct"] = "" if value is None else f"{value:.3f}"
        row["fix"] = "; ".join(local) if local else "none in the tile"
        table.append(row)

    with open(path, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(table[0]))
        writer.writeheader()
        writer.writerows(table)

    print(f"Hot spots over {hot_pct:g}%: {int(hot.sum())} before or after the fixes, table in {path}")
    if not hot.any():
        print(f"  none in either map, so the {count} worst tiles of each rail before the fixes are listed")
    print(f"  {'tile (um)':<22} {'unit':<8} {'nearest macro':<24} {'macro':>6} {'clock':>6} {'logic':>6}"
          f"  {'VDD before':>10} {'after':>6}  {'VSS before':>10} {'after':>6}  fix")
    for row in table:
        print(f"  ({row['x0_um']}, {row['y0_um']})-({row['x1_um']}, {row['y1_um']})".ljust(24)
              + f" {row['unit']:<8} {row['nearest_macro']:<24} {row['macro_mw']:>6} {row['clock_mw']:>6}"
              f" {row['logic_mw']:>6}  {row['vdd_before_pct']:>10} {row['vdd_after_pct']:>6}"
              f"  {row['vss_before_pct']:>10} {row['vss_after_pct']:>6}  {row['fix']}")


# old grid against today's

STEPS = (("m7", "M7 straps over the macros"), ("base", "denser M8 and M9"), ("final", "local fixes"))


def tile_facts(tiles, place, fixes):
    """Box, main unit, nearest macro, power by class and local fixes of one tile."""
    meshes, taps = fixes
    x0, y0, x1, y1 = tiles.box(place)
    centre = ((x0 + x1) / 2, (y0 + y1) / 2)
    nearest = min(tiles.macros, key=lambda name: math.hypot(
        max(tiles.macros[name][0] - centre[0], 0, centre[0] - tiles.macros[name][2]),
        max(tiles.macros[name][1] - centre[1], 0, centre[1] - tiles.macros[name][3])))
    counts = tiles.unit_cells.get(place, {})
    units = {unit: number for unit, number in counts.items() if unit not in ("other", "tap", "clock")}
    unit = max(units, key=units.get) if units else (max(counts, key=counts.get) if counts else "")
    local = [f"{rail} mesh" for rail, box in meshes if box[0] < x1 and x0 < box[2] and box[1] < y1 and y0 < box[3]]
    straps = sum(1 for rail, box in taps if box[0] < x1 and x0 < box[2] and box[1] < y1 and y0 < box[3])
    if straps:
        local.append(f"{straps} tap straps")
    return {
        "x0_um": f"{x0:.0f}", "y0_um": f"{y0:.0f}", "x1_um": f"{x1:.0f}", "y1_um": f"{y1:.0f}",
        "unit": unit, "nearest_macro": macro_label(nearest),
        "macro_mw": f"{tiles.power['macro'][place] * 1e3:.3f}",
        "clock_mw": f"{tiles.power['clock'][place] * 1e3:.3f}",
        "logic_mw": f"{tiles.power['logic'][place] * 1e3:.3f}",
        "local": local,
    }


def compare_old(old, grids, fixes, hot_pct, count, path):
    """Tiles over the hot level on the old grid, with their drop after each change and the change that cleared them."""
    hot = old.hot(hot_pct)
    selected = [((row, column), "hot") for row, column in zip(*np.nonzero(hot))]
    if not selected:
        for rail in RAILS:
            order = np.argsort(-np.nan_to_num(old.drops[rail], nan=-1.0), axis=None)
            for flat in order[:count]:
                selected.append((tuple(int(value) for value in np.unravel_index(flat, hot.shape)), f"worst {rail}"))

    table = []
    for place, reason in selected:
        facts = tile_facts(old, place, fixes)
        local = facts.pop("local")
        row = {"selection": reason, **facts}
        cleared = []
        for rail in RAILS:
            value = old.drop(rail, place)
            row[f"{rail.lower()}_old_pct"] = "" if value is None else f"{value:.3f}"
            for key, _ in STEPS:
                step = grids[key].drop(rail, place)
                row[f"{rail.lower()}_{key}_pct"] = "" if step is None else f"{step:.3f}"
            if value is None or value <= hot_pct:
                continue
            for key, label in STEPS:
                step = grids[key].drop(rail, place)
                if step is None:
                    raise MapError(f"tile {facts['x0_um']}, {facts['y0_um']} has no {rail} drop in the {key} map")
                if step <= hot_pct:
                    if key == "final":
                        label = " and ".join(local) if local else "local fixes outside the tile"
                    cleared.append(f"{rail}: {label}")
                    break
            else:
                cleared.append(f"{rail}: not cleared")
        row["cleared_by"] = "; ".join(cleared) if cleared else "not hot"
        row["fix_in_tile"] = " and ".join(local) if local else "none"
        table.append(row)

    with open(path, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(table[0]))
        writer.writeheader()
        writer.writerows(table)

    print(f"Old grid hot spots over {hot_pct:g}%: {int(hot.sum())}, table in {path}")
    if not hot.any():
        print(f"  none on the old grid, so its {count} worst tiles of each rail are listed")
    print(f"  {'tile (um)':<22} {'unit':<8} {'nearest macro':<24} {'macro':>6} {'clock':>6} {'logic':>6}"
          f"  {'VDD old':>7} {'+M7':>6} {'base':>6} {'final':>6}  {'VSS old':>7} {'+M7':>6} {'base':>6} {'final':>6}"
          f"  cleared by")
    for row in table:
        print(f"  ({row['x0_um']}, {row['y0_um']})-({row['x1_um']}, {row['y1_um']})".ljust(24)
              + f" {row['unit']:<8} {row['nearest_macro']:<24} {row['macro_mw']:>6} {row['clock_mw']:>6}"
              f" {row['logic_mw']:>6}  {row['vdd_old_pct']:>7} {row['vdd_m7_pct']:>6} {row['vdd_base_pct']:>6}"
              f" {row['vdd_final_pct']:>6}  {row['vss_old_pct']:>7} {row['vss_m7_pct']:>6} {row['vss_base_pct']:>6}"
              f" {row['vss_final_pct']:>6}  {row['cleared_by']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the analysis")
    parser.add_argument("--log", required=True, help="log of the analysis")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit", type=float, default=3.0, help="worst drop allowed, percent of the supply")
    parser.add_argument("--hot", type=float, default=2.7, help="hot-spot threshold, percent of the supply")
    parser.add_argument("--tile", type=float, default=10.0, help="tile size in um")
    parser.add_argument("--scale", type=float, default=1.25, help="multiple of the virus that the map shows")
    parser.add_argument("--virus", help="summary of the power script, for the figure at the window")
    parser.add_argument("--label", default="", help="words for the pictures' titles")
    parser.add_argument("--units", help="per-instance power table with a unit column, for the tile table")
    parser.add_argument("--before", help="folder of the same layout's analysis before the local fixes")
    parser.add_argument("--fixes", help="shapes of the local fixes, as the base grid script lists them")
    parser.add_argument("--table", help="hot-spot table to write, before against after")
    parser.add_argument("--worst", type=int, default=3, help="tiles of each rail in the table if none is hot")
    parser.add_argument("--report-limit", action="store_true", help="report the limit without failing on it")
    parser.add_argument("--old-table", help="hot-spot table of the old grid in --dir, against --m7, --before and --after")
    parser.add_argument("--m7", help="folder of the old grid's analysis with M7 straps over the macros")
    parser.add_argument("--after", help="folder of the final layout's analysis")
    args = parser.parse_args()

    if args.table and not (args.before and args.fixes and args.units):
        print("ir-map FAIL: a table needs --before, --fixes and --units")
        return 1
    try:
        units = read_units(args.units) if args.units else None
        tiles = Map(args.dir, args.log, args.tile, args.supply, units)
    except MapError as error:
        print(f"ir-map FAIL: {error}")
        return 1
    die, tile = tiles.die, args.tile
    hot = tiles.hot(args.hot)
    summary = {rail: (100.0 * tiles.worst[rail] / args.supply, tiles.pin_worst[rail]) for rail in RAILS}

    # tile table and pictures
    with open(f"{args.dir}/tiles.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["column", "row", "x0_um", "y0_um", "x1_um", "y1_um", "vdd_drop_pct", "vss_drop_pct",
                         "cells", "power_mw", "macro_mw", "clock_mw", "logic_mw", "hot"])
        for row in range(tiles.rows):
            for column in range(tiles.columns):
                place = (row, column)
                vdd, vss = tiles.drop("VDD", place), tiles.drop("VSS", place)
                writer.writerow([column, row, *(f"{value:.1f}" for value in tiles.box(place)),
                                 "" if vdd is None else f"{vdd:.3f}", "" if vss is None else f"{vss:.3f}",
                                 tiles.cells[place], f"{tiles.total[place] * 1e3:.4f}",
                                 *(f"{tiles.power[name][place] * 1e3:.4f}" for name in CLASSES), int(hot[place])])
    try:
        for rail in RAILS:
            title = f"{rail} {args.label} {summary[rail][0]:.2f}%".replace("  ", " ")
            draw_map(f"{args.dir}/{rail}.png", tiles, rail, args.limit, args.hot, title)
    except MapError as error:
        print(f"ir-map FAIL: {error}")
        return 1

    # hot spots
    with open(f"{args.dir}/hot_spots.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["column", "row", "x0_um", "y0_um", "x1_um", "y1_um", "vdd_drop_pct", "vss_drop_pct",
                         "cells", "power_mw", "macros", "instances"])
        for row, column in zip(*np.nonzero(hot)):
            inside = tiles.members.get((row, column), [])
            writer.writerow([column, row, *(f"{value:.1f}" for value in tiles.box((row, column))),
                             f"{np.nan_to_num(tiles.drops['VDD'][row, column]):.3f}",
                             f"{np.nan_to_num(tiles.drops['VSS'][row, column]):.3f}",
                             tiles.cells[row, column], f"{tiles.total[row, column] * 1e3:.4f}",
                             " ".join(name for name in inside if name in tiles.macros),
                             " ".join(name for name in inside if name not in tiles.macros)])

    # verdict
    print(f"IR map at {args.scale:g} x virus, {tiles.columns} x {tiles.rows} tiles of {tile:g} um, in {args.dir}")
    for rail in RAILS:
        reported, pins = summary[rail]
        print(f"  {rail}: worst {reported:.3f}% of {args.supply:g} V ({tiles.worst[rail] * 1e3:.2f} mV), "
              f"worst at a cell or macro pin {pins:.3f}%, {tiles.worst_pin.get(rail, 'none')}")
    print(f"  hot spots over {args.hot:g}%: {int(hot.sum())}")
    for row, column in zip(*np.nonzero(hot)):
        names = [name for name in tiles.members.get((row, column), []) if name in tiles.macros]
        print(f"    ({die[0] + column * tile:.0f}, {die[1] + row * tile:.0f}) um: "
              f"VDD {np.nan_to_num(tiles.drops['VDD'][row, column]):.2f}%, "
              f"VSS {np.nan_to_num(tiles.drops['VSS'][row, column]):.2f}%, {tiles.cells[row, column]} cells"
              + (f", {' '.join(names)}" if names else ""))
    if args.virus:
        try:
            with open(args.virus) as stream:
                ratio = float(re.search(r"^ratio\s+(\S+)", stream.read(), re.M).group(1))
        except (OSError, AttributeError, ValueError):
            print(f"ir-map FAIL: no ratio in {args.virus}")
            return 1
        # Static drop is linear in current, so the window's drop follows from r.
        for rail in RAILS:
            at_window = summary[rail][0] * ratio / args.scale
            print(f"  {rail} at the window power: {at_window:.3f}%, limit 2.4 r = {2.4 * ratio:.3f}%")

    if args.table:
        try:
            before = Map(args.before, f"{args.before}/ir_map.log", args.tile, args.supply)
            if before.die != tiles.die or (before.rows, before.columns) != (tiles.rows, tiles.columns):
                raise MapError(f"{args.before} is not the same outline as {args.dir}")
            compare(before, tiles, read_fixes(args.fixes), args.hot, args.worst, args.table)
        except MapError as error:
            print(f"ir-map FAIL: {error}")
            return 1

    if args.old_table:
        try:
            grids = {}
            for key, folder in (("m7", args.m7), ("base", args.before), ("final", args.after)):
                if not folder:
                    raise MapError("an old-grid table needs --m7, --before, --after, --fixes and --units")
                grids[key] = Map(folder, f"{folder}/ir_map.log", args.tile, args.supply)
                if grids[key].die != tiles.die or (grids[key].rows, grids[key].columns) != (tiles.rows, tiles.columns):
                    raise MapError(f"{folder} is not the same outline as {args.dir}")
            if not (args.fixes and units is not None):
                raise MapError("an old-grid table needs --m7, --before, --after, --fixes and --units")
            compare_old(tiles, grids, read_fixes(args.fixes), args.hot, args.worst, args.old_table)
        except MapError as error:
            print(f"ir-map FAIL: {error}")
            return 1

    over = [rail for rail in RAILS if summary[rail][0] > args.limit]
    if over and args.report_limit:
        print(f"ir-map REPORT: {' and '.join(over)} over the limit of {args.limit:g}%, which this map is not held to")
        return 0
    if over:
        print(f"ir-map FAIL: {' and '.join(over)} over the limit of {args.limit:g}%")
        return 1
    print(f"ir-map PASS: both rails within {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
