#!/usr/bin/env python3
# Picture of the routed top

import argparse
import os
import re
import sys

import numpy as np
import klayout.db as kdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ir_map import TEXT_ROWS, file_checksum, fill_box, outline_box, put_text, write_png  # noqa: E402

MARGIN = 10
LINE_HEIGHT = 20
SUPERSAMPLE = 4

WHITE = (255, 255, 255)
OUTLINE = (96, 96, 96)
TEXT = (24, 24, 24)
FAINT_TEXT = (110, 110, 110)

# Colours of the picture, in the order they are painted
KINDS = [
    ("filler", (226, 226, 226), "decap, fill and antenna cells"),
    ("wires", (120, 160, 220), "the top's signal wires on Metal5"),
    ("logic", (190, 30, 45), "logic cells"),
    ("banks", (224, 128, 32), "budget banks"),
    ("engines", (31, 78, 121), "engines"),
    ("clamps", (255, 208, 0), "isolation clamps"),
]
COLOURS = {kind: colour for kind, colour, _ in KINDS}
FILLER_PREFIXES = ("sg13g2_decap", "sg13g2_fill", "sg13g2_antenna")


def fail(message):
    print(f"picture: FAIL {message}")
    sys.exit(1)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"LEF {path} is missing")
        with open(path) as stream:
            text = stream.read()
        for name, across, up in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(across), float(up))
    return sizes


def read_layout(path, lefs):
    # Leave the supply wires out, so that the signal wires are drawn alone
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    # The reader takes a relative LEF path from the DEF's folder and would
    # place a macro that it cannot find one macro height away
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.read_lef_with_def = False
    config.instance_property_name = 1
    config.produce_special_routing = False
    config.produce_fills = False
    layout = kdb.Layout()
    layout.read(path, options)
    return layout


def main():
    parser = argparse.ArgumentParser(description="Draw the routed top with its logic apart from decap and fill.")
    parser.add_argument("--def", dest="layout", required=True, help="the top's routed or filled DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF files: technology, cells and macros")
    parser.add_argument("--design", required=True)
    parser.add_argument("--engine", required=True, help="the engine's macro name")
    parser.add_argument("--bank", required=True, help="the bank SRAM's macro name")
    parser.add_argument("--width", type=int, default=1200, help="width of the die in pixels")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the layout, failing before anything is drawn
    for path in [args.layout] + args.lef:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    sizes = read_sizes(args.lef)
    checksum = file_checksum(args.layout)
    print(f"picture: reading {args.layout} ({checksum})")
    layout = read_layout(args.layout, args.lef)
    top = layout.cell(args.design)
    if top is None:
        fail(f"{args.layout} holds no cell {args.design}")
    die = top.bbox().to_dtype(layout.dbu)
    for index in layout.layer_indexes():
        if layout.get_info(index).name == "OUTLINE":
            die = top.bbox_per_layer(index).to_dtype(layout.dbu)

    # Paint each kind into a mask at four times the picture's resolution
    scale = args.width / die.width() * SUPERSAMPLE
    columns = args.width * SUPERSAMPLE
    rows = int(round(die.height() * scale))
    masks = {kind: np.zeros((rows, columns), bool) for kind in COLOURS}

    def paint(kind, box, grow=0):
        left = int(np.floor((box.left - die.left) * scale)) - grow
        right = int(np.ceil((box.right - die.left) * scale)) + grow
        lower = rows - int(np.ceil((box.top - die.bottom) * scale)) - grow
        upper = rows - int(np.floor((box.bottom - die.bottom) * scale)) + grow
        masks[kind][max(lower, 0):max(upper, 0), max(left, 0):max(right, 0)] = True

    counts = dict.fromkeys(COLOURS, 0)
    engines = []
    for instance in top.each_inst():
        master = instance.cell.name
        if master not in sizes:
            continue
        name = str(instance.property(1) or "")
        box = kdb.DBox(0, 0, *sizes[master]).transformed(instance.dcplx_trans)
        if master == args.engine:
            kind = "engines"
            engines.append((name, box))
        elif master == args.bank:
            kind = "banks"
        elif master.startswith(FILLER_PREFIXES):
            kind = "filler"
        elif name.startswith("u_clamp"):
            kind = "clamps"
        else:
            kind = "logic"
        # Clamps are drawn 3 um larger on each side, so that each shows as
        # a mark beside its engine pin
        paint(kind, box, SUPERSAMPLE * 3 if kind == "clamps" else 0)
        counts[kind] += 1
    for index in layout.layer_indexes():
        if layout.get_info(index).name.split(";")[0] == "Metal5":
            for shape in top.shapes(index).each():
                paint("wires", shape.dbbox())
                counts["wires"] += 1
    if counts["logic"] == 0:
        fail(f"{args.layout} holds no logic cell")

    # Blend each kind by its share of every pixel
    height = rows // SUPERSAMPLE
    panel = np.full((height, args.width, 3), WHITE, float)
    for kind, colour, _ in KINDS:
        share = masks[kind][:height * SUPERSAMPLE].reshape(height, SUPERSAMPLE, args.width, SUPERSAMPLE).mean(axis=(1, 3))
        if kind == "logic":
            share = np.minimum(share * 2.0, 1.0)
        panel = panel * (1 - share[..., None]) + np.array(colour, float) * share[..., None]
    panel = np.round(panel).astype(np.uint8)

    # Legend and caption under the die
    legend_rows = (len(KINDS) + 2) // 3
    caption = [f"{args.design}, {os.path.basename(args.layout)} {checksum}, drawn by scripts/top_picture.py",
               f"from {args.layout}"]
    width = args.width + 2 * MARGIN
    image_height = MARGIN + height + 8 + LINE_HEIGHT * (legend_rows + len(caption)) + MARGIN
    image = np.full((image_height, width, 3), WHITE, np.uint8)
    image[MARGIN:MARGIN + height, MARGIN:MARGIN + args.width] = panel
    outline_box(image, (MARGIN, MARGIN, MARGIN + args.width, MARGIN + height), OUTLINE)
    pixel = args.width / die.width()
    for name, box in engines:
        x = MARGIN + int((box.center().x - die.left) * pixel)
        y = MARGIN + height - int((box.center().y - die.bottom) * pixel) - TEXT_ROWS // 2
        put_text(image, name, x, y, WHITE, anchor="centre")
    column_width = args.width // 3
    for number, (kind, colour, label) in enumerate(KINDS):
        x = MARGIN + (number % 3) * column_width
        y = MARGIN + height + 8 + (number // 3) * LINE_HEIGHT
        fill_box(image, (x, y + 4, x + 12, y + 16), colour)
        outline_box(image, (x, y + 4, x + 12, y + 16), OUTLINE)
        put_text(image, label, x + 18, y, TEXT)
    for number, line in enumerate(caption):
        y = MARGIN + height + 8 + LINE_HEIGHT * (legend_rows + number)
        put_text(image, line, MARGIN, y, TEXT if number == 0 else FAINT_TEXT)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    length = write_png(args.out, image, f"{args.design} {checksum}, drawn by scripts/top_picture.py")
    print("picture: " + ", ".join(f"{kind} {counts[kind]}" for kind in COLOURS))
    print(f"picture: wrote {args.out}, {width} x {image_height} pixels, {length // 1024} kB, layout {checksum}")


if __name__ == "__main__":
    main()
