# Filled layout in a window

import pya

# Show the layout with the kit's layer colours
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layer_properties)
view.max_hier()

# Keep the metal layers of the window, drawing and fill
shown = {int(number) for number in layers.split()}
layout = view.cellview(0).layout()
for layer in view.each_layer():
    index = layer.layer_index()
    layer.visible = index >= 0 and layout.get_info(index).layer in shown
x1, y1, x2, y2 = map(float, window.split(","))
view.zoom_box(pya.DBox(x1, y1, x2, y2))
view.save_image(png, int(width), int(height))
print("picture: wrote " + png)
