#!/usr/bin/env python3
# Picture of a window of a GDS

import argparse
import os
import sys

import numpy as np
import klayout.db as kdb
import klayout.lay as klay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ir_map import file_checksum, outline_box, put_text, write_png  # noqa: E402

MARGIN = 10
LINE_HEIGHT = 20
WHITE = (255, 255, 255)
OUTLINE = (96, 96, 96)
TEXT = (24, 24, 24)
FAINT_TEXT = (110, 110, 110)


def fail(message):
    print(f"picture: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Draw some layers of a GDS in a window, with a caption.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-properties", required=True, help="the kit's layer properties (.lyp)")
    parser.add_argument("--layers", required=True, help="GDS layer numbers to show, drawing and fill")
    parser.add_argument("--window", required=True, help="x1,y1,x2,y2 in um")
    parser.add_argument("--size", default="1200x600", help="pixels of the window, WIDTHxHEIGHT")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in (args.gds, args.layer_properties):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    checksum = file_checksum(args.gds)
    width, height = (int(value) for value in args.size.split("x"))
    x1, y1, x2, y2 = (float(value) for value in args.window.split(","))

    # Show the layout with the kit's layer colours
    print(f"picture: reading {args.gds} ({checksum})")
    view = klay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.load_layout(args.gds, True)
    view.load_layer_props(args.layer_properties)
    view.max_hier()

    # Keep the given layers, drawing and fill
    shown = {int(number) for number in args.layers.split()}
    layout = view.cellview(0).layout()
    visible = 0
    for layer in view.each_layer():
        index = layer.layer_index()
        layer.visible = index >= 0 and layout.get_info(index).layer in shown
        visible += layer.visible
    if visible == 0:
        fail(f"{args.gds} has none of the layers {args.layers}")
    window = kdb.DBox(x1, y1, x2, y2)
    if not window.overlaps(layout.top_cell().dbbox()):
        fail(f"the window {args.window} lies outside {args.gds}")
    view.zoom_box(window)

    # Take the view's pixels, then add the caption under them
    pixels = view.get_pixels_with_options(width, height)
    argb = np.frombuffer(pixels.to_bytes()[8:], np.uint32).reshape(height, width)
    panel = np.stack([(argb >> 16) & 255, (argb >> 8) & 255, argb & 255], axis=-1).astype(np.uint8)
    caption = [args.title,
               f"{os.path.basename(args.gds)} {checksum}, {x2 - x1:g} x {y2 - y1:g} um at ({x1:g}, {y1:g}), "
               f"drawn by scripts/window_picture.py",
               f"from {args.gds}"]
    image = np.full((MARGIN + height + 6 + LINE_HEIGHT * len(caption) + MARGIN // 2, width + 2 * MARGIN, 3),
                    WHITE, np.uint8)
    image[MARGIN:MARGIN + height, MARGIN:MARGIN + width] = panel
    outline_box(image, (MARGIN, MARGIN, MARGIN + width, MARGIN + height), OUTLINE)
    for number, line in enumerate(caption):
        put_text(image, line, MARGIN, MARGIN + height + 6 + number * LINE_HEIGHT, TEXT if number == 0 else FAINT_TEXT)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    length = write_png(args.out, image, f"{args.title}, {checksum}, drawn by scripts/window_picture.py")
    print(f"picture: wrote {args.out}, {image.shape[1]} x {image.shape[0]} pixels, {length // 1024} kB, GDS {checksum}")


if __name__ == "__main__":
    main()
