#!/usr/bin/env python3
"""Density of each layer over the die and in windows"""

import argparse
import sys

import klayout.db as db

# Layer: GDS number, window rule, its limits
LAYERS = {
    "Activ": (1, "AFil.g2/g3", 0.25, 0.65),
    "Metal1": (8, "M1Fil.h/k", 0.25, 0.75),
    "Metal2": (10, "M2Fil.h/k", 0.25, 0.75),
    "Metal3": (30, "M3Fil.h/k", 0.25, 0.75),
    "Metal4": (50, "M4Fil.h/k", 0.25, 0.75),
    "Metal5": (67, "M5Fil.h/k", 0.25, 0.75),
}
WINDOW = 800.0
STEP = 400.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("top")
    args = parser.parse_args()
    layout = db.Layout()
    layout.read(args.gds)
    if not layout.has_cell(args.top):
        sys.exit(f"density: FAIL {args.gds} has no cell {args.top}")
    top = layout.cell(args.top)
    die = top.bbox()
    size, step = int(WINDOW / layout.dbu), int(STEP / layout.dbu)
    # Step from the lower left, and add a last window flush with each far edge
    lefts = sorted(set(list(range(die.left, max(die.right - size, die.left) + 1, step)) + [max(die.right - size, die.left)]))
    bottoms = sorted(set(list(range(die.bottom, max(die.top - size, die.bottom) + 1, step)) + [max(die.top - size, die.bottom)]))
    windows = [db.Box(left, bottom, left + size, bottom + size) & die for left in lefts for bottom in bottoms]
    print(f"density: {args.top}, {die.width() * layout.dbu:.2f} x {die.height() * layout.dbu:.2f} um, "
          f"{len(windows)} windows of {WINDOW:.0f} um at a step of {STEP:.0f} um, clipped to the die")

    # Drawing and fill of each layer, as the density rules join them
    for name, (number, rule, low, high) in LAYERS.items():
        shapes = db.Region()
        for datatype in (0, 22):
            index = layout.find_layer(number, datatype)
            if index is not None:
                shapes += db.Region(db.RecursiveShapeIterator(layout, top, index))
        shapes.merge()
        densities = []
        for window in windows:
            densities.append(((shapes & db.Region(window)).area() / window.area(), window))
        low_window = min(densities, key=lambda entry: entry[0])
        high_window = max(densities, key=lambda entry: entry[0])
        print(f"density: {name} die {100 * shapes.area() / die.area():.2f}%, windows ({rule} {100 * low:.0f} to "
              f"{100 * high:.0f}%) from {100 * low_window[0]:.2f}% at {place(low_window[1], layout)} "
              f"to {100 * high_window[0]:.2f}% at {place(high_window[1], layout)}")


def place(box, layout):
    return f"({box.left * layout.dbu:.0f}, {box.bottom * layout.dbu:.0f})"


if __name__ == "__main__":
    main()
