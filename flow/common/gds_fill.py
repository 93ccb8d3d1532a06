# Front-end fill into a streamed layout's top cell

import pya

layout = pya.Layout()
layout.read(gds_in)
top = layout.cell(design)
fill = pya.Layout()
fill.read(fill_gds)
fill_top = fill.cell(design)
count = 0
for index in fill.layer_indexes():
    info = fill.get_info(index)
    shapes = fill_top.shapes(index)
    top.shapes(layout.layer(info.layer, info.datatype)).insert(shapes)
    count += shapes.size()
writing = pya.SaveLayoutOptions()
writing.gds2_write_timestamps = False
layout.write(gds_out, writing)
print(f"gds: {count} front-end fill shapes in {design}, wrote {gds_out}")
