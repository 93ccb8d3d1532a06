#!/usr/bin/env python3
"""Metal and front-end fill"""

import argparse
import multiprocessing

import klayout.db as db

FILL_DATATYPE = 22
NOFILL_DATATYPE = 23

# Upright routing layers, whose fill runs along y
UPRIGHT = {"Metal2", "Metal4", "TopMetal1"}

# Kit layers by GDS number
LAYERS = {
    "Activ": 1, "GatPoly": 5, "Cont": 6, "NWell": 31, "nBuLay": 32, "PWell": 46, "TRANS": 26,
    "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134,
}

# Fill shapes, in um
# Each entry gives the rules that bound it. The shapes keep to the kit's
# fill sizes, a wide one first and a narrow one for the gaps it leaves.
# Metal takes every length from 5 um down to 1 um in steps, since a gap
# between routes that one length misses by a little the next one fills:
# the engine's Metal2, which has the least room, needs them to reach
# M2.j's 35% (run record "Fill and density").
METAL = {
    "shapes": [(5.0, 2.0, 0.42), (5.0, 1.0, 0.42), (4.0, 1.0, 0.42), (3.0, 1.0, 0.42), (2.0, 1.0, 0.42),
               (1.5, 1.0, 0.42), (1.0, 1.0, 0.42)],  # MnFil.a1 width >= 1.0, MFil.a2 length <= 5.0, MnFil.b space >= 0.42
    "space": 0.42,                                    # MFil.c space to metal
    "trans": 1.0,                                     # MnFil.d space to TRANS
    "outline": 0.5,
    "target": 0.37,                                   # Mn.j and MFil.h 0.35 and 0.25, Mn.k 0.60, MFil.k 0.75
}
TOP_METAL = {
    "shapes": [(9.0, 10.0, 3.0), (5.0, 10.0, 3.0)],   # TMnFil.a width >= 5.0, TMnFil.a1 length <= 10.0, TMnFil.b space >= 3.0
    "space": 3.0,                                     # TMnFil.c space to TopMetal n
    "trans": 4.9,                                     # TMnFil.d space to TRANS
    "outline": 3.0,
    "target": 0.28,                                   # TMn.c 0.25, TMn.d 0.70
}
ACTIV = {
    "shapes": [(3.4, 3.4, 0.42), (1.4, 1.4, 0.42), (1.0, 1.0, 0.42)],  # AFil.a1 width >= 1.0, AFil.a width <= 5.0, AFil.b space >= 0.42
    "space": 0.42,                                    # AFil.c1 space to Activ
    "poly_contact": 1.1,                              # AFil.c space to Cont and GatPoly
    "well": 1.0,                                      # AFil.d space to NWell and nBuLay
    "trans": 1.0,                                     # AFil.e space to TRANS
    "pwell_block": 1.5,                               # AFil.i space to PWell:block edges
    "outline": 1.1,
    "target": 0.40,                                   # AFil.g 0.35, AFil.g1 0.55, AFil.g3 0.65
}


def parse():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="the routed layout without fill")
    parser.add_argument("--top", required=True)
    parser.add_argument("--keepouts", required=True, help="lines of LAYER x1 y1 x2 y2 in database units")
    parser.add_argument("--layers", required=True, help="layers to fill")
    parser.add_argument("--skip-cells", default="", help="cells whose shapes the keep-outs already cover")
    parser.add_argument("--metal-out", required=True, help="metal fill as lines of LAYER x1 y1 x2 y2")
    parser.add_argument("--gds-out", required=True, help="front-end fill as a GDS of the top cell")
    parser.add_argument("--above", default="", help="the level above, as GDS:TOP:LAYERS, whose own shapes over this one keep fill off")
    parser.add_argument("--jobs", type=int, default=4)
    return parser.parse_args()


def shapes_of(layout, top, number, skipped, datatypes=None):
    """Every shape on a GDS layer number below top, fill aside, as one region."""
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != number or info.datatype == FILL_DATATYPE:
            continue
        if datatypes is not None and info.datatype not in datatypes:
            continue
        shapes = db.RecursiveShapeIterator(layout, top, index)
        if skipped:
            shapes.unselect_cells(skipped)
        # Build each layer's region from the iterator itself, which reads
        # the layout as the kit's decks do
        region += db.Region(shapes)
    return region.merged()


def above_shapes(above, cell_name, number):
    """Shapes that the level above draws over every instance of this cell, in this cell's coordinates."""
    path, top_name, _ = above.split(":")
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None or not layout.has_cell(cell_name):
        raise SystemExit(f"fill: FAIL {path} holds no {top_name} with {cell_name} in it")
    index = layout.find_layer(number, 0)
    found = db.Region()
    if index is None:
        return found
    inside = layout.cell(cell_name).cell_index()
    for instance in top.each_inst():
        if instance.cell_index != inside:
            continue
        shapes = db.RecursiveShapeIterator(layout, top, index, instance.bbox())
        shapes.unselect_cells([inside])
        found += (db.Region(shapes) & db.Region(instance.bbox())).transformed(instance.cplx_trans.inverted())
    return found.merged()


def drawn_area(layout, top, number, skipped):
    """Area of the layer's drawing as the density rules count it, skipped cells' insides included."""
    drawn = shapes_of(layout, top, number, skipped, [0])
    for index in skipped:
        inside = shapes_of(layout, layout.cell(index), number, [], [0])
        for instance in top.each_inst():
            if instance.cell_index == index:
                drawn += inside.transformed(instance.cplx_trans)
    return drawn.merged().area()


def thin_out(placed, existing, wanted, layout):
    """Keep shapes furthest from the drawing first, and of the nearest tier an even share, until wanted area."""
    kept = db.Region()
    rest = placed
    for distance in (2.0, 1.0, 0.0):
        tier = rest.not_interacting(existing.sized(um(layout, distance))) if distance else rest
        rest = rest - tier
        if kept.area() + tier.area() <= wanted:
            kept += tier
            continue
        share = (wanted - kept.area()) / tier.area()
        credit = 0.0
        for polygon in sorted(tier.each(), key=lambda polygon: (polygon.bbox().bottom, polygon.bbox().left)):
            credit += share
            if credit >= 1.0:
                kept.insert(polygon)
                credit -= 1.0
        break
    return kept


def um(layout, value):
    return int(round(value / layout.dbu))


def tile(allowed, shapes, layout, across=False):
    """Rectangles of each size in turn, on a grid, wholly inside allowed.

    Sizes are given along the layer's routing direction first, so across
    turns them for an upright layer."""
    placed = db.Region()
    for length, width, space in shapes:
        if across:
            length, width = width, length
        box = db.Box(0, 0, um(layout, length), um(layout, width))
        probe = layout.create_cell("fill_probe")
        probe.shapes(layout.layer(255, 0)).insert(box)
        target = layout.create_cell("fill_target")
        remaining, untouched = db.Region(), db.Region()
        target.fill_region(allowed, probe.cell_index(), box, db.Vector(um(layout, length + space), 0),
                           db.Vector(0, um(layout, width + space)), None, remaining,
                           db.Vector(um(layout, space), um(layout, space)), untouched)
        for instance in target.each_inst():
            for where in instance.cell_inst.each_trans():
                placed.insert(box.transformed(where))
        target.delete()
        probe.delete()
        allowed = remaining + untouched
    return placed


def fill_layer(args, name):
    """Fill one layer: (report line, boxes in database units)."""
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    die = db.Region(top.bbox())
    skipped = [layout.cell(cell).cell_index() for cell in args.skip_cells.split() if layout.has_cell(cell)]

    # Read the keep-outs
    blocked = db.Region()
    with open(args.keepouts) as lines:
        for line in lines:
            words = line.split()
            if not words or words[0].startswith("#") or words[0] not in ("*", name):
                continue
            if len(words) != 5:
                raise SystemExit(f"fill: FAIL unreadable keep-out line: {line.strip()}")
            blocked.insert(db.Box(*map(int, words[1:])))

    # Find the room left by the layer's own shapes and by the rules
    number = LAYERS[name]
    existing = shapes_of(layout, top, number, skipped)
    blocked += shapes_of(layout, top, number, skipped, [NOFILL_DATATYPE])
    if args.above and name in args.above.split(":")[2].split(","):
        existing = existing + above_shapes(args.above, args.top, number)
    trans = shapes_of(layout, top, LAYERS["TRANS"], skipped)
    if name.startswith("Metal") or name.startswith("TopMetal"):
        rules = METAL if name.startswith("Metal") else TOP_METAL
        allowed = die.sized(-um(layout, rules["outline"])) - existing.sized(um(layout, rules["space"])) \
            - trans.sized(um(layout, rules["trans"])) - blocked
    elif name == "Activ":
        rules = ACTIV
        instances = db.Region()
        for instance in top.each_inst():
            instances.insert(instance.bbox())
        poly_contact = shapes_of(layout, top, LAYERS["GatPoly"], skipped) + shapes_of(layout, top, LAYERS["Cont"], skipped)
        wells = shapes_of(layout, top, LAYERS["NWell"], skipped) + shapes_of(layout, top, LAYERS["nBuLay"], skipped)
        pwell_block = shapes_of(layout, top, LAYERS["PWell"], skipped, [21])
        allowed = die.sized(-um(layout, rules["outline"])) - instances - existing.sized(um(layout, rules["space"])) \
            - poly_contact.sized(um(layout, rules["poly_contact"])) - wells.sized(um(layout, rules["well"])) \
            - trans.sized(um(layout, rules["trans"])) - pwell_block.sized(um(layout, rules["pwell_block"])) - blocked
    else:
        raise SystemExit(f"fill: FAIL no rules for {name}")

    # Keep each rule's space from the skipped cells' own shapes on its
    # layer, taken as the box that they fill, since their wells and
    # implants can reach past their outlines
    spaced = [(number, rules["space"])]
    if name == "Activ":
        spaced += [(LAYERS["GatPoly"], rules["poly_contact"]), (LAYERS["Cont"], rules["poly_contact"]),
                   (LAYERS["NWell"], rules["well"]), (LAYERS["nBuLay"], rules["well"]), (LAYERS["PWell"], rules["pwell_block"])]
    for instance in top.each_inst():
        if instance.cell_index not in skipped:
            continue
        for spaced_number, distance in spaced:
            for index in layout.layer_indexes():
                box = instance.cell.bbox_per_layer(index)
                if layout.get_info(index).layer == spaced_number and not box.empty():
                    allowed -= db.Region(box.transformed(instance.cplx_trans)).sized(um(layout, distance))

    # Place the fill, no more than the target density asks
    placed = tile(allowed, rules["shapes"], layout, name in UPRIGHT)

    # Drop shapes closer to each other than the fill's own space rule
    # Shapes placed in neighbouring parts of the free area can come closer
    # than the space that each part keeps inside itself.
    close = placed.space_check(um(layout, min(space for _, _, space in rules["shapes"])))
    if not close.is_empty():
        placed = placed.not_interacting(close.polygons(1))
    drawn = drawn_area(layout, top, number, skipped)
    wanted = rules["target"] * die.area() - drawn
    if placed.area() > wanted:
        placed = thin_out(placed, existing, max(wanted, 0), layout)
    report = (f"fill: {name} {placed.count()} shapes, {100 * drawn / die.area():.2f}% drawn, "
              f"{100 * placed.area() / die.area():.2f}% fill, {100 * (drawn + placed.area()) / die.area():.2f}% in all")
    return report, layout.dbu, [(box.bbox().left, box.bbox().bottom, box.bbox().right, box.bbox().top) for box in placed.each()]


def main():
    args = parse()
    names = args.layers.split()
    print(f"fill: {args.top}, layers {' '.join(names)}, {args.jobs} at a time", flush=True)
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.starmap(fill_layer, [(args, name) for name in names])

    # Write metal fill as text and front-end fill as GDS
    frontend = db.Layout()
    frontend.dbu = results[0][1]
    frontend_top = frontend.create_cell(args.top)
    with open(args.metal_out, "w") as metal_out:
        for name, (report, _, boxes) in zip(names, results):
            print(report)
            if name.startswith("Metal") or name.startswith("TopMetal"):
                for box in boxes:
                    metal_out.write(f"{name} {box[0]} {box[1]} {box[2]} {box[3]}\n")
            else:
                shapes = frontend_top.shapes(frontend.layer(LAYERS[name], FILL_DATATYPE))
                for box in boxes:
                    shapes.insert(db.Box(*box))
    writing = db.SaveLayoutOptions()
    writing.gds2_write_timestamps = False
    frontend.write(args.gds_out, writing)
    print(f"fill: wrote {args.metal_out} and {args.gds_out}")


if __name__ == "__main__":
    main()
