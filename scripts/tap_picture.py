# Supply taps of the top

import argparse
import os
import sys

import numpy as np
import klayout.db as kdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ir_map import file_checksum, put_text, outline_box, write_png  # noqa: E402

NET_COLOURS = {"VDD": (200, 40, 40), "VDD_SW": (230, 140, 20), "VSS": (40, 90, 200)}
BACKGROUND = (255, 255, 255)
CUT_COLOUR = (30, 30, 30)
SCALE = 8


def fail(message):
    print(f"taps: FAIL {message}")
    sys.exit(1)


def read_layout(def_file, tech_lef):
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(tech_lef)]
    config.read_lef_with_def = False
    config.net_property_name = "net"
    config.pin_property_name = "pin"
    config.produce_fills = False
    layout = kdb.Layout()
    layout.read(def_file, options)
    return layout


def layer_index(layout, name):
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            return index
    fail(f"the DEF has no layer {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--window", required=True, help="x1,y1,x2,y2 in um")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read the grid and the pins
    if not os.path.isfile(arguments.def_file):
        fail(f"{arguments.def_file} is missing")
    checksum = file_checksum(arguments.def_file)
    print(f"taps: reading {arguments.def_file} ({checksum})")
    layout = read_layout(arguments.def_file, arguments.tech_lef)
    top = layout.top_cell()
    x1, y1, x2, y2 = (float(value) for value in arguments.window.split(","))
    window = kdb.DBox(x1, y1, x2, y2)
    width = int((x2 - x1) * SCALE)
    height = int((y2 - y1) * SCALE)
    header = 28
    footer = 22
    image = np.full((height + header + 24 + footer, width, 3), BACKGROUND, np.uint8)

    def pixels(box):
        return (int((box.left - x1) * SCALE), header + int((y2 - box.top) * SCALE),
                int((box.right - x1) * SCALE), header + int((y2 - box.bottom) * SCALE))

    # Paint TopMetal1 pale and TopMetal2 full, each in its net's colour
    drawn = 0
    for name, strength in (("TopMetal1", 0.35), ("TopMetal2", 0.8)):
        index = layer_index(layout, name)
        for shape in top.shapes(index).each_overlapping(window):
            net = shape.property("net")
            if net not in NET_COLOURS:
                continue
            box = shape.dbbox() & window
            left, top_edge, right, bottom = pixels(box)
            area = image[top_edge:bottom, left:right]
            colour = np.array(NET_COLOURS[net], float)
            area[:] = np.round(area * (1 - strength) + colour * strength).astype(np.uint8)
            drawn += 1
    if drawn == 0:
        fail("no supply shape lies in the window")

    # Mark the TopVia2 cuts
    cuts = 0
    index = layer_index(layout, "TopVia2")
    iterator = top.begin_shapes_rec_overlapping(index, window)
    while not iterator.at_end():
        box = iterator.shape().dbbox().transformed(iterator.dtrans()) & window
        if not box.empty():
            left, top_edge, right, bottom = pixels(box)
            image[top_edge:bottom, left:right] = CUT_COLOUR
            cuts += 1
        iterator.next()

    # Outline and name each tap
    taps = 0
    index = layer_index(layout, "TopMetal2.PIN")
    for shape in top.shapes(index).each_overlapping(window):
        name = shape.property("pin")
        if name is None:
            continue
        box = shape.dbbox() & window
        outline_box(image, pixels(box), (0, 0, 0))
        left, top_edge, right, bottom = pixels(box)
        put_text(image, name, (left + right) // 2, min(bottom + 2, image.shape[0] - footer - 22), (0, 0, 0), "centre")
        taps += 1
    if taps == 0:
        fail("no tap lies in the window")

    # Title and key
    put_text(image, arguments.title, 4, 4, (0, 0, 0))
    position = width - 4
    for net in ("VSS", "VDD_SW", "VDD"):
        put_text(image, net, position, 4, NET_COLOURS[net], "right")
        position -= 8 * len(net) + 24

    put_text(image, f"{os.path.basename(arguments.def_file)} {checksum}, drawn by scripts/tap_picture.py",
             4, image.shape[0] - footer, (110, 110, 110))

    write_png(arguments.out, image, f"{arguments.title}, {checksum}")
    print(f"taps: {drawn} shapes, {cuts} cuts and {taps} taps drawn into {arguments.out}, layout {checksum}")


if __name__ == "__main__":
    main()
