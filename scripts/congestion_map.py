#!/usr/bin/env python3
# Global-route congestion maps

import argparse
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ir_map import TEXT_ROWS, file_checksum, fill_box, outline_box, put_text, read_def, read_lef_sizes, write_png

MAP_WIDTH = 600
MARGIN = 10
LINE_HEIGHT = 20
BAR_SPACE = 70

WHITE = (255, 255, 255)
DIE = (240, 240, 240)
MACRO = (214, 214, 214)
OUTLINE = (80, 80, 80)
TEXT = (24, 24, 24)
FAINT = (110, 110, 110)
MARK = (20, 90, 220)

# Light yellow at one track over, dark red at the peak
SCALE_ANCHORS = np.array([(255, 237, 160), (254, 178, 76), (240, 59, 32), (128, 0, 38)], float)
SCALE_STEPS = 24

VIOLATION = re.compile(r"violation type: (Horizontal|Vertical) congestion")
COMMENT = re.compile(r"capacity:(-?\d+) usage:(-?\d+) congestion:(-?\d+)")
BOX = re.compile(r"bbox = \((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\)")


def fail(message):
    print(f"congestion: FAIL {message}")
    sys.exit(1)


# Read the router's congestion report, one entry a gcell edge

def read_report(path):
    if not os.path.isfile(path):
        fail(f"report {path} is missing")
    entries = []
    entry = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("srcs:"):
                continue
            found = VIOLATION.match(text)
            if found:
                if entry is not None:
                    fail(f"{path}:{number} starts an entry before the last one has its box")
                entry = {"direction": found.group(1)}
                continue
            found = COMMENT.match(text.removeprefix("comment: "))
            if found and entry is not None and "overflow" not in entry:
                entry["overflow"] = int(found.group(3))
                continue
            found = BOX.match(text)
            if found and entry is not None and "overflow" in entry:
                entry["box"] = tuple(float(value) for value in found.groups())
                entries.append(entry)
                entry = None
                continue
            fail(f"{path}:{number} cannot be read: {text[:60]}")
    if entry is not None:
        fail(f"{path} ends inside an entry")
    if not entries:
        fail(f"{path} holds no congestion entry")
    return entries


# Sum the overflow of every gcell

def gcell_grid(entries, die):
    widths = [round(box[2] - box[0], 3) for box in (entry["box"] for entry in entries)]
    size = max(set(widths), key=widths.count)
    columns = int(np.ceil((die[2] - die[0]) / size))
    rows = int(np.ceil((die[3] - die[1]) / size))
    grid = np.zeros((rows, columns))
    for entry in entries:
        x0, y0 = entry["box"][:2]
        column = int(np.floor((x0 - die[0]) / size + 1e-6))
        row = int(np.floor((y0 - die[1]) / size + 1e-6))
        if not (0 <= column < columns and 0 <= row < rows):
            fail(f"gcell at ({x0}, {y0}) lies outside the die")
        grid[row, column] += entry["overflow"]
    return size, grid


def block_sums(grid, block):
    rows = -(-grid.shape[0] // block) * block
    columns = -(-grid.shape[1] // block) * block
    padded = np.zeros((rows, columns))
    padded[:grid.shape[0], :grid.shape[1]] = grid
    return padded.reshape(rows // block, block, columns // block, block).sum(axis=(1, 3))


def worst_window(grid, width):
    total = np.pad(grid, ((1, 0), (1, 0))).cumsum(axis=0).cumsum(axis=1)
    sums = total[width:, width:] - total[:-width, width:] - total[width:, :-width] + total[:-width, :-width]
    row, column = np.unravel_index(int(np.argmax(sums)), sums.shape)
    return row, column, sums[row, column]


def place_of(box, macros):
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    nearest = None
    for name, (_, (x0, y0, x1, y1)) in macros.items():
        if x0 <= x <= x1 and y0 <= y <= y1:
            return f"over {name}"
        distance = np.hypot(max(x0 - x, 0, x - x1), max(y0 - y, 0, y - y1))
        if nearest is None or distance < nearest[0]:
            nearest = (distance, name)
    if nearest is None:
        return "no macro near"
    return f"{nearest[0]:.0f} um from {nearest[1]}"


# Draw

def scale_colour(fraction):
    fraction = np.clip(fraction, 0.0, 1.0)
    step = np.minimum((fraction * SCALE_STEPS).astype(int), SCALE_STEPS - 1)
    position = step / (SCALE_STEPS - 1) * (len(SCALE_ANCHORS) - 1)
    low = np.floor(position).astype(int)
    high = np.minimum(low + 1, len(SCALE_ANCHORS) - 1)
    weight = (position - low)[..., None]
    return np.round(SCALE_ANCHORS[low] * (1 - weight) + SCALE_ANCHORS[high] * weight).astype(np.uint8)


def draw_map(path, lines, footers, die, macros, blocks, block_size, peak, window):
    x0, y0, x1, y1 = die
    scale = MAP_WIDTH / (x1 - x0)
    map_height = int(round((y1 - y0) * scale))
    top = MARGIN + LINE_HEIGHT * len(lines)
    width = MARGIN + MAP_WIDTH + BAR_SPACE
    height = top + map_height + 6 + LINE_HEIGHT * len(footers) + MARGIN // 2
    image = np.full((height, width, 3), WHITE, np.uint8)

    def pixel_box(box):
        left = MARGIN + int(np.floor((box[0] - x0) * scale))
        right = MARGIN + int(np.ceil((box[2] - x0) * scale))
        lower = top + map_height - int(np.ceil((box[3] - y0) * scale))
        upper = top + map_height - int(np.floor((box[1] - y0) * scale))
        return left, max(lower, top), max(right, left + 1), min(max(upper, lower + 1), top + map_height)

    # Die and macros, then the overflow of every block of gcells over them
    fill_box(image, (MARGIN, top, MARGIN + MAP_WIDTH, top + map_height), DIE)
    for _, box in macros.values():
        fill_box(image, pixel_box(box), MACRO)
    for row, column in zip(*np.nonzero(blocks)):
        box = (x0 + column * block_size, y0 + row * block_size,
               min(x0 + (column + 1) * block_size, x1), min(y0 + (row + 1) * block_size, y1))
        fill_box(image, pixel_box(box), scale_colour(blocks[row, column] / peak))

    # Outlines, with the names that fit their macro
    for name, (_, box) in macros.items():
        left, lower, right, upper = pixel_box(box)
        outline_box(image, (left, lower, right, upper), OUTLINE)
        if 8 * len(name) + 16 < right - left and upper - lower > TEXT_ROWS + 4:
            put_text(image, name, (left + right) // 2, lower + 4, TEXT, anchor="centre")
    outline_box(image, (MARGIN, top, MARGIN + MAP_WIDTH, top + map_height), OUTLINE)

    # Mark the window with the most overflow
    left, lower, right, upper = pixel_box(window)
    outline_box(image, (left - 2, lower - 2, right + 2, upper + 2), MARK)
    outline_box(image, (left - 3, lower - 3, right + 3, upper + 3), MARK)

    # Colour bar beside the map, the peak at its top
    bar_left = MARGIN + MAP_WIDTH + 12
    bar_height = map_height - 2 * LINE_HEIGHT
    steps = np.linspace(1, 0, bar_height)
    image[top + LINE_HEIGHT:top + LINE_HEIGHT + bar_height, bar_left:bar_left + 12] = scale_colour(steps)[:, None, :]
    outline_box(image, (bar_left, top + LINE_HEIGHT, bar_left + 12, top + LINE_HEIGHT + bar_height), OUTLINE)
    put_text(image, f"{peak:.0f}" + ("+" if blocks.max() > peak else ""), bar_left, top, TEXT)
    put_text(image, "1", bar_left, top + LINE_HEIGHT + bar_height + 2, TEXT)

    # Title lines and footer
    for number, line in enumerate(lines):
        put_text(image, line, MARGIN, MARGIN // 2 + number * LINE_HEIGHT, TEXT)
    for number, line in enumerate(footers):
        put_text(image, line, MARGIN, top + map_height + 6 + number * LINE_HEIGHT, FAINT)
    return write_png(path, image, "generated by scripts/congestion_map.py"), image.shape


def main():
    parser = argparse.ArgumentParser(description="Draw the global router's overflow over a layout.")
    parser.add_argument("--report", required=True, help="the router's congestion report")
    parser.add_argument("--def", dest="layout", required=True, help="the layout's DEF, for the die and macros")
    parser.add_argument("--lef", action="append", default=[], help="LEF of macros to outline")
    parser.add_argument("--title", required=True, help="layout and stage, for the first line")
    parser.add_argument("--block", type=int, default=4, help="gcells a side of one coloured square")
    parser.add_argument("--window", type=int, default=8, help="gcells a side of the window searched for the most overflow")
    parser.add_argument("--peak", type=float, help="tracks at the top of the colour scale, the map's own peak if not given")
    parser.add_argument("--out", required=True, help="PNG to write")
    args = parser.parse_args()

    # Read the report first, so that a bad one fails before anything is drawn
    print(f"congestion: reading {args.report}")
    entries = read_report(args.report)
    for path in args.lef + [args.layout]:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    sizes = read_lef_sizes(args.lef)
    checksum = file_checksum(args.layout)
    print(f"congestion: reading {args.layout} ({checksum})")
    die, macros = read_def(args.layout, sizes)[:2]

    # Totals, as the router's own summary counts them
    size, grid = gcell_grid(entries, die)
    total = int(grid.sum())
    horizontal = sum(entry["direction"] == "Horizontal" for entry in entries)
    vertical = len(entries) - horizontal
    blocks = block_sums(grid, args.block)
    peak = args.peak or blocks.max()
    row, column, window_sum = worst_window(grid, args.window)
    window = (die[0] + column * size, die[1] + row * size,
              die[0] + (column + args.window) * size, die[1] + (row + args.window) * size)
    place = place_of(window, macros)
    inside = sum(grid[int(np.floor((box[1] - die[1]) / size)):int(np.ceil((box[3] - die[1]) / size)),
                      int(np.floor((box[0] - die[0]) / size)):int(np.ceil((box[2] - die[0]) / size))].sum()
                 for _, box in macros.values())

    # Draw
    side = args.window * size
    lines = [args.title,
             f"overflow {total:,} tracks on {len(entries):,} gcell edges, {window_sum:.0f} in the boxed {side:g} um square"]
    footers = [f"colour: tracks over capacity in {args.block * size:g} um squares, all layers together",
               f"layout {os.path.basename(args.layout)} {checksum}, drawn by scripts/congestion_map.py",
               f"from {args.report}"]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    length, shape = draw_map(args.out, lines, footers, die, macros, blocks, args.block * size, peak, window)

    print(f"congestion: {total:,} tracks of overflow on {len(entries):,} gcell edges "
          f"({horizontal:,} horizontal, {vertical:,} vertical), gcell {size:g} um")
    print(f"congestion: {inside:,.0f} tracks within macro outlines, {total - inside:,.0f} outside them")
    print(f"congestion: most in a {side:g} um square, {window_sum:.0f} tracks at "
          f"({window[0]:.1f}, {window[1]:.1f}) - ({window[2]:.1f}, {window[3]:.1f}) um, {place}")
    print(f"congestion: wrote {args.out}, {shape[1]} x {shape[0]} pixels, {length // 1024} kB, "
          f"scale peak {peak:.0f} tracks a {args.block * size:g} um square, layout {checksum}")


if __name__ == "__main__":
    main()
