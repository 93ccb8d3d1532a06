# GDS of a routed DEF with the cells' and macros' layouts

import pya

# Read the DEF with the kit's layer map and LEF views
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.map_file = layer_map
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# Put the DEF's fill into the design's own cell
# The reader gives the fill a cell of its own, and the decks look for fill
# in the design's cell.
for instance in list(top.each_inst()):
    if instance.cell.name == design + "_DEF_FILL":
        instance.flatten()

# Drop the LEF stand-ins and read the real layouts in their place
# A cell that an earlier file has already given is skipped, because a
# hardened block's GDS holds the kit's cells again and reading them into
# the same cell would draw every shape twice.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True
reading = pya.LoadLayoutOptions()
reading.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for gds in gds_files.split():
    layout.read(gds, reading)

# Keep the design's own tree and check that no cell came out empty
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
allowed = tuple(allow_empty.split())
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and not cell.name.startswith(allowed)]
if empty:
    print("gds: cells without layout: " + " ".join(empty))
    raise SystemExit(1)
# Write no date, so that the same layout always gives the same file, which
# sign-off matches against an earlier run by its checksum
writing = pya.SaveLayoutOptions()
writing.gds2_write_timestamps = False
result.write(gds_out, writing)
print("gds: wrote " + gds_out)
