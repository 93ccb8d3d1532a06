# Layout picture from a DEF

import pya

# Read the DEF with the kit's LEF and the given macro views
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# Draw every layer, then the picture
view.add_missing_layers()
view.zoom_fit()
view.save_image(png, int(width), int(height))
print("picture: wrote " + png)
