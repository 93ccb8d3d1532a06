#!/usr/bin/env python3
# Static drop maps from sign-off runs

import argparse
import csv
import hashlib
import json
import os
import re
import struct
import sys
import zlib

import numpy as np
import klayout.db as kdb
import klayout.lay as klay

MAP_WIDTH = 640
MARGIN = 10
TITLE_HEIGHT = 26
BAR_HEIGHT = 48
FOOTER_HEIGHT = 44
LIMIT_PCT = 2.0
LOAD_SCALE = 1.25
TEXT_ROWS = 20
TEXT_BASE = 2

WHITE = (255, 255, 255)
DIE = (236, 236, 236)
EMPTY_MACRO = (212, 212, 212)
OUTLINE = (96, 96, 96)
TEXT = (24, 24, 24)
FAINT = (110, 110, 110)
TAP = (0, 0, 0)
MARK = (230, 20, 60)

# Sequential colour scale, dark at no drop and light at the worst
SCALE_ANCHORS = np.array([(48, 18, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)], float)
SCALE_STEPS = 48


def fail(message):
    print(f"ir: FAIL {message}")
    sys.exit(1)


def file_checksum(path):
    # The first 8 hex digits of the SHA-256, as the release records quote layouts
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:8]


# Read the run's report, layout and voltage files

def read_report(run):
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as stream:
        report = json.load(stream)
    check = report.get("checks", {}).get("ir")
    if not check:
        fail(f"{path} holds no drop check")
    if check.get("status") != "pass":
        fail(f"the drop check of {run} did not pass ({check.get('status')})")
    limits = {}
    for item in check.get("items", []):
        found = re.search(r"at most ([\d.]+)", item.get("text", ""))
        if item.get("name", "").startswith("drop/") and found:
            limits[item["name"][5:]] = float(found.group(1))
    layout = [path for path in report.get("inputs", {}) if path.endswith(".def")]
    if not layout:
        fail(f"{path} names no layout")
    layout_sum = f"{os.path.basename(layout[0])} {report['inputs'][layout[0]][:8]}"
    return report["top"], report.get("verdict", "unknown"), limits, layout_sum


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"LEF {path} is missing")
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def placed_box(x, y, width, height, orient):
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def read_def(path, sizes):
    if not os.path.isfile(path):
        fail(f"layout {path} is missing")
    units = 1000.0
    die = None
    macros = {}
    pins = {}
    section = None
    pin_net = pin_use = None
    pin_boxes = []
    pin_shapes = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = [number / units for number in numbers[:4]]
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "PINS":
                    break
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and words[2] in sizes:
                at = words.index("(")
                x, y = float(words[at + 1]) / units, float(words[at + 2]) / units
                name = words[1].replace("\\", "")
                macros[name] = (words[2], placed_box(x, y, *sizes[words[2]], words[at + 4]))
            elif section == "PINS":
                if words[0] == "-":
                    pin_net = words[words.index("NET") + 1] if "NET" in words else None
                    pin_use = words[words.index("USE") + 1] if "USE" in words else None
                    pin_boxes = []
                if "LAYER" in words:
                    numbers = [float(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
                    pin_boxes.append(numbers[:4])
                if ("FIXED" in words or "PLACED" in words) and pin_use in ("POWER", "GROUND"):
                    at = words.index("(")
                    x, y = float(words[at + 1]) / units, float(words[at + 2]) / units
                    for box in pin_boxes:
                        pin_shapes.append((pin_net, (x + box[0], y + box[1], x + box[2], y + box[3])))
                    pins[pin_net] = pin_use
                    pin_boxes = []
    if die is None:
        fail(f"{path} has no DIEAREA")
    taps = {}
    for net, box in pin_shapes:
        taps.setdefault(net, []).append(box)
    return die, macros, pins, taps


def read_voltages(path):
    names, terminals, xs, ys, volts = [], [], [], [], []
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header is None or len(header) < 6:
            fail(f"{path} has no header")
        for row in rows:
            names.append(row[0].replace("\\", ""))
            terminals.append(row[1])
            xs.append(float(row[3]))
            ys.append(float(row[4]))
            volts.append(float(row[5]))
    if not volts:
        fail(f"{path} holds no voltage")
    return names, terminals, np.array(xs), np.array(ys), np.array(volts)


# Draw

def scale_colour(fraction):
    fraction = np.clip(fraction, 0.0, 1.0)
    step = np.minimum((fraction * SCALE_STEPS).astype(int), SCALE_STEPS - 1)
    position = step / (SCALE_STEPS - 1) * (len(SCALE_ANCHORS) - 1)
    low = np.floor(position).astype(int)
    high = np.minimum(low + 1, len(SCALE_ANCHORS) - 1)
    weight = (position - low)[..., None]
    return np.round(SCALE_ANCHORS[low] * (1 - weight) + SCALE_ANCHORS[high] * weight).astype(np.uint8)


def text_mask(text):
    # Render the text with the layout viewer's own bitmap font, which has
    # no dependence on the fonts that the machine has
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("TEXT")
    cell.shapes(layout.layer(1, 0)).insert(kdb.Text(text, kdb.Trans(kdb.Point(0, 0))))
    view = klay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("text-color", "#000000"), ("text-font", "0"),
                       ("grid-visible", "false"), ("text-lazy-rendering", "false")):
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.add_missing_layers()
    view.max_hier()
    width = 8 * len(text) + 16
    pixels = view.get_pixels_with_options(width, TEXT_ROWS, 1, 1, 0, kdb.DBox(-1, -TEXT_BASE, width - 1, TEXT_ROWS - TEXT_BASE))
    mask = np.array([[pixels.pixel(x, y) & 255 for x in range(width)] for y in range(TEXT_ROWS)]) < 128
    if not mask.any():
        fail(f"the viewer drew no text for '{text}'")
    used = np.where(mask.any(axis=0))[0]
    return mask[:, :used[-1] + 1].astype(float)


def put_text(image, text, x, y, colour, anchor="left"):
    mask = text_mask(text)
    rows, columns = mask.shape
    if anchor == "right":
        x -= columns
    elif anchor == "centre":
        x -= columns // 2
    x = max(0, min(x, image.shape[1] - columns))
    area = image[y:y + rows, x:x + columns]
    area[mask[:area.shape[0], :area.shape[1]] > 0] = colour


def fill_box(image, box, colour):
    x0, y0, x1, y1 = box
    image[max(y0, 0):max(y1, 0), max(x0, 0):max(x1, 0)] = colour


def outline_box(image, box, colour):
    x0, y0, x1, y1 = box
    image[y0:y1, x0:x0 + 1] = colour
    image[y0:y1, x1 - 1:x1] = colour
    image[y0:y0 + 1, x0:x1] = colour
    image[y1 - 1:y1, x0:x1] = colour


def write_png(path, image, note):
    # Index the colours when they fit a palette, which keeps the file small
    packed = (image[..., 0].astype(np.uint32) << 16) | (image[..., 1].astype(np.uint32) << 8) | image[..., 2]
    colours, index = np.unique(packed, return_inverse=True)
    height, width = packed.shape
    if len(colours) <= 256:
        palette = b"".join(struct.pack(">BBB", value >> 16, (value >> 8) & 255, value & 255) for value in colours)
        header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
        rows = index.reshape(height, width).astype(np.uint8)
    else:
        palette = None
        header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
        rows = image.reshape(height, width * 3)
    raw = b"".join(b"\x00" + row.tobytes() for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    content = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
    if palette is not None:
        content += chunk(b"PLTE", palette)
    content += chunk(b"tEXt", b"Software\x00" + note.encode())
    content += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    with open(path, "wb") as stream:
        stream.write(content)
    return len(content)


def draw_map(path, design, net, drops, names, xs, ys, worst, die, macros, blocks, taps, footer):
    x0, y0, x1, y1 = die
    scale = MAP_WIDTH / (x1 - x0)
    map_height = int(round((y1 - y0) * scale))
    width = MAP_WIDTH + 2 * MARGIN
    height = TITLE_HEIGHT + map_height + BAR_HEIGHT + FOOTER_HEIGHT + MARGIN
    image = np.full((height, width, 3), WHITE, np.uint8)
    top = TITLE_HEIGHT
    peak = max(drops.max(), 1e-9)

    def pixel_box(box):
        left = MARGIN + int(np.floor((box[0] - x0) * scale))
        right = MARGIN + int(np.ceil((box[2] - x0) * scale))
        lower = top + map_height - int(np.ceil((box[3] - y0) * scale))
        upper = top + map_height - int(np.floor((box[1] - y0) * scale))
        return left, lower, max(right, left + 1), max(upper, lower + 1)

    # Die, then the macros, each in the colour of its own worst pin
    fill_box(image, (MARGIN, top, MARGIN + MAP_WIDTH, top + map_height), DIE)
    macro_drop = {}
    for name, drop in zip(names, drops):
        if name in macros:
            macro_drop[name] = max(macro_drop.get(name, 0.0), drop)
    for name, (_, box) in macros.items():
        colour = scale_colour(macro_drop[name] / peak) if name in macro_drop else EMPTY_MACRO
        fill_box(image, pixel_box(box), colour)

    # Cells, the worst drop of each pixel, spread by one pixel into gaps
    columns = np.clip(((xs - x0) * scale).astype(int), 0, MAP_WIDTH - 1)
    rows = np.clip(map_height - 1 - ((ys - y0) * scale).astype(int), 0, map_height - 1)
    is_cell = np.array([name not in macros for name in names], bool)
    grid = np.full((map_height, MAP_WIDTH), -1.0)
    np.maximum.at(grid, (rows[is_cell], columns[is_cell]), drops[is_cell])
    padded = np.pad(grid, 1, constant_values=-1.0)
    spread = np.max([padded[1 + dy:1 + dy + map_height, 1 + dx:1 + dx + MAP_WIDTH]
                     for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
    grid = np.where(grid >= 0, grid, spread)
    covered = grid >= 0
    panel = image[top:top + map_height, MARGIN:MARGIN + MAP_WIDTH]
    panel[covered] = scale_colour(grid[covered] / peak)

    for name, (master, box) in macros.items():
        outline_box(image, pixel_box(box), OUTLINE)
        if master in blocks:
            left, lower, right, upper = pixel_box(box)
            shade = image[(lower + upper) // 2, (left + right) // 2].astype(float) @ (0.3, 0.59, 0.11)
            put_text(image, name, (left + right) // 2, (lower + upper) // 2 - TEXT_ROWS // 2,
                     TEXT if shade > 110 else WHITE, anchor="centre")
    outline_box(image, (MARGIN, top, MARGIN + MAP_WIDTH, top + map_height), OUTLINE)

    # Supply pins of this net
    # A strap is drawn one pixel wide, so that it leaves the drop under it in view
    for box in taps.get(net, []):
        left, lower, right, upper = pixel_box(box)
        if upper - lower > 40:
            right = left + 1
        elif right - left > 40:
            upper = lower + 1
        else:
            right = max(right, left + 3)
            upper = max(upper, lower + 3)
        fill_box(image, (left, lower, right, upper), TAP)

    # Mark the worst point with a ring
    column = MARGIN + int((xs[worst] - x0) * scale)
    row = top + map_height - 1 - int((ys[worst] - y0) * scale)
    ys_grid, xs_grid = np.mgrid[0:height, 0:width]
    distance = np.hypot(xs_grid - column, ys_grid - row)
    image[(distance >= 5) & (distance < 9)] = WHITE
    image[(distance >= 6) & (distance < 8)] = MARK

    # Title, colour scale and footer
    title = f"{design} {net}: worst {drops[worst]:.2f} mV at {names[worst]}"
    put_text(image, title, MARGIN, 6, TEXT)
    bar_top = top + map_height + 10
    bar_width = MAP_WIDTH // 2
    steps = np.linspace(0, 1, bar_width)
    image[bar_top:bar_top + 10, MARGIN:MARGIN + bar_width] = scale_colour(steps)[None, :, :]
    outline_box(image, (MARGIN, bar_top, MARGIN + bar_width, bar_top + 10), OUTLINE)
    put_text(image, "0 mV", MARGIN, bar_top + 14, TEXT)
    put_text(image, f"{peak:.2f} mV", MARGIN + bar_width, bar_top + 14, TEXT, anchor="right")
    legend_x = MARGIN + bar_width + 24
    fill_box(image, (legend_x, bar_top + 1, legend_x + 8, bar_top + 9), TAP)
    put_text(image, "supply pins", legend_x + 14, bar_top - 5, TEXT)
    ring = np.hypot(xs_grid - (legend_x + 4), ys_grid - (bar_top + 23))
    image[(ring >= 3) & (ring < 5)] = MARK
    put_text(image, "worst point", legend_x + 14, bar_top + 13, TEXT)
    for number, line in enumerate(footer):
        put_text(image, line, MARGIN, height - FOOTER_HEIGHT + number * TEXT_ROWS, FAINT)
    return write_png(path, image, "generated by scripts/ir_map.py")


def main():
    parser = argparse.ArgumentParser(description="Draw the static drop of every supply net of sign-off runs.")
    parser.add_argument("--run", action="append", required=True, metavar="LEVEL=FOLDER",
                        help="a level's name and its sign-off run folder, the top first")
    parser.add_argument("--lef", action="append", default=[], help="LEF of macros to outline")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage in V")
    parser.add_argument("--out", required=True, help="folder for the pictures")
    args = parser.parse_args()
    sizes = read_lef_sizes(args.lef)
    os.makedirs(args.out, exist_ok=True)

    # Read every level, and give each its die size as a macro of the others
    levels = []
    for run in args.run:
        level, _, folder = run.partition("=")
        if not folder or not os.path.isdir(folder):
            fail(f"run folder for {level} is missing: {folder}")
        design, verdict, limits, layout_sum = read_report(folder)
        levels.append(dict(level=level, folder=folder, design=design, verdict=verdict,
                           limits=limits, layout_sum=layout_sum))
    for entry in levels:
        die = read_def(os.path.join(entry["folder"], "layout", "final.def"), {})[0]
        sizes[entry["design"]] = (die[2] - die[0], die[3] - die[1])

    # Draw every net of every level
    blocks = {entry["design"] for entry in levels}
    lines = []
    for entry in levels:
        folder, design = entry["folder"], entry["design"]
        die, macros, pins, taps = read_def(os.path.join(folder, "layout", "final.def"), sizes)
        files = sorted(name for name in os.listdir(os.path.join(folder, "ir")) if name.endswith(".voltage.csv"))
        if not files:
            fail(f"{folder}/ir holds no voltage file")
        entry["nets"] = {}
        for name in files:
            net = name[:-len(".voltage.csv")]
            if net not in pins:
                fail(f"{net} is not a supply pin of {design}")
            nominal = args.supply if pins[net] == "POWER" else 0.0
            names, terminals, xs, ys, volts = read_voltages(os.path.join(folder, "ir", name))
            drops = np.abs(nominal - volts) * 1000.0
            worst = int(np.argmax(drops))
            footer = [f"layout {entry['layout_sum']}, drawn by scripts/ir_map.py", f"from {folder} ({entry['verdict']})"]
            png = os.path.join(args.out, f"ir_{entry['level']}_{net}.png")
            size = draw_map(png, design, net, drops, names, xs, ys, worst, die, macros, blocks, taps, footer)
            entry["nets"][net] = dict(names=names, terminals=terminals, drops=drops, worst=worst, macros=macros)
            print(f"ir: {design} {net} worst {drops[worst]:.3f} mV ({drops[worst] / args.supply / 10:.3f}%) "
                  f"at {names[worst]} ({xs[worst]:.1f}, {ys[worst]:.1f}), {png} {size // 1024} kB")

    # Add each block's own drop to the drop at its pins in the level above
    def percent(millivolts):
        return millivolts / args.supply / 10

    lines.append(f"Supply {args.supply} V. Drop at the flood power, and at {LOAD_SCALE} times it by scaling,")
    lines.append("since the drop of a resistive grid is proportional to its current.")
    lines.append("")
    lines.append(f"{'rail':<8} {'where':<26} {'mV':>7} {'%':>7} {'limit %':>8} {'x1.25 %':>8} {'limit %':>8}")

    def add_line(net, where, millivolts, limit, scaled_limit):
        lines.append(f"{net:<8} {where:<26} {millivolts:7.3f} {percent(millivolts):7.3f} {limit:>8} "
                     f"{percent(millivolts) * LOAD_SCALE:8.3f} {scaled_limit:>8}")

    for entry in levels:
        for net, data in entry["nets"].items():
            limit = entry["limits"].get(net, "-")
            add_line(net, f"{entry['design']} alone", data["drops"][data["worst"]], limit, "-")
    children = {entry["design"]: entry for entry in levels[1:]}
    top = levels[0]
    over = 0
    for net, data in top["nets"].items():
        rail = data["drops"][data["worst"]]
        where = f"{top['design']}'s own {data['names'][data['worst']]}"
        for name, terminal, drop in zip(data["names"], data["terminals"], data["drops"]):
            master = data["macros"].get(name, (None,))[0]
            if master not in children:
                continue
            inner = children[master]["nets"].get(terminal)
            if inner is None:
                fail(f"{master} has no voltage file for its pin {terminal}")
            total = drop + inner["drops"][inner["worst"]]
            add_line(net, f"{name} {terminal} + {master}", total, "-", "-")
            if total > rail:
                rail, where = total, f"{name} (pin {terminal} plus {master}'s own drop)"
        scaled = percent(rail) * LOAD_SCALE
        add_line(net, "rail, both levels", rail, round(LIMIT_PCT / LOAD_SCALE, 3), LIMIT_PCT)
        status = "PASS" if scaled <= LIMIT_PCT else "FAIL"
        over += status == "FAIL"
        print(f"ir: {status} {net} {scaled:.3f}% at {LOAD_SCALE} times the flood power (limit {LIMIT_PCT}%), "
              f"worst at {where}")
    for line in lines:
        print(f"ir: {line}" if line else "ir:")
    if over:
        fail(f"{over} rails above {LIMIT_PCT}% at {LOAD_SCALE} times the flood power")


if __name__ == "__main__":
    main()
