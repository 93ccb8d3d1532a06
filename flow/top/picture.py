# Top layout picture

import re

import pya

# Read the routed DEF with the kit's LEF and the macro views
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.instance_property_name = 1
source = pya.Layout()
source.read(def_file, options)
top = source.cell(design)

# Read each macro's size from the LEF files, since the layout holds the
# macros as empty stand-ins
sizes = {}
for lef in lefs.split():
    with open(lef) as file:
        for name, across, up in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", file.read(), re.M | re.S):
            sizes[name] = pya.DBox(0, 0, float(across), float(up)).to_itype(source.dbu)

# Sort the placed cells into the picture's layers
# Clamps are drawn larger than they are, so that each shows as a mark
# beside its engine pin.
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell(design)
kinds = ["die", "wires", "cells", "banks", "engines", "clamps", "names"]
layers = {kind: picture.layer(pya.LayerInfo(index + 1, 0, kind)) for index, kind in enumerate(kinds)}
canvas.shapes(layers["die"]).insert(top.bbox())
clamp_grow = int(round(3.0 / source.dbu))
for instance in top.each_inst():
    master = instance.cell.name
    name = str(instance.property(1) or "")
    if master not in sizes:
        continue
    box = sizes[master].transformed(instance.cplx_trans)
    if master == engine:
        canvas.shapes(layers["engines"]).insert(box)
        canvas.shapes(layers["names"]).insert(pya.Text(name, box.center().x, box.center().y))
    elif master == bank:
        canvas.shapes(layers["banks"]).insert(box)
    elif name.startswith("u_clamp"):
        canvas.shapes(layers["clamps"]).insert(box.enlarged(clamp_grow, clamp_grow))
    elif not master.startswith(("sg13g2_fill", "sg13g2_antenna", "VIA")):
        canvas.shapes(layers["cells"]).insert(box)

# Add the top's signal wires on Metal5, which cross the band to the engines
for index in source.layer_indexes():
    if source.get_info(index).name == "Metal5":
        canvas.shapes(layers["wires"]).insert(top.shapes(index))

# Draw and save
colours = {"die": 0x808080, "wires": 0xc8d4ec, "cells": 0x707070, "banks": 0xe08020, "engines": 0x1f4e79, "clamps": 0xffd000, "names": 0xffffff}
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("default-text-size", "60")
view.set_config("apply-text-trans", "true")
view.show_layout(picture, False)
view.max_hier()
view.add_missing_layers()
position = view.begin_layers()
while not position.at_end():
    properties = position.current().dup()
    kind = kinds[properties.source_layer - 1]
    properties.fill_color = properties.frame_color = colours[kind]
    properties.dither_pattern = 1 if kind == "die" else 0
    view.set_layer_properties(position, properties)
    position.next()
view.zoom_fit()
view.save_image(png, int(width), int(height))
print("picture: " + ", ".join(f"{kind} {canvas.shapes(layers[kind]).size()}" for kind in kinds))
print("picture: wrote " + png)
