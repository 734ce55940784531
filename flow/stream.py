import re
import sys

import pya

lef_list = lefs.split(",")
gds_list = cells.split(",")

# the layer map and reader settings are the kit's, the LEF files are given in
# full because the technology file names them relative to the DEF
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_list
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# cell views from the libraries
# the DEF reader draws each cell from its LEF abstract. those cells are
# emptied and filled again from the kit's GDS, and the vias that the reader
# made are kept
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_list:
    layout.read(path)

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(layout.cell(top))

empty = [cell.name for cell in stream.each_cell() if cell.is_empty()]
missing = [name for name in empty if not re.fullmatch(blackbox, name)]
for name in sorted(set(empty) - set(missing)):
    print("stream: %s has no layout and stays a black box" % name)
if missing:
    print("stream: no layout for %s" % ", ".join(sorted(missing)))
    sys.exit(1)
orphans = [cell.name for cell in stream.each_cell() if cell.name != top and cell.parent_cells() == 0]
if orphans:
    print("stream: cells outside the top cell: %s" % ", ".join(orphans))
    sys.exit(1)
stream.write(out)
print("stream: wrote %s with %d cells" % (out, stream.cells()))

# picture of the layout
view = pya.LayoutView()
view.load_layout(out, False)
view.load_layer_props(layers)
# routing metals only, in plain colours, since the cell layers of a full die
# cover the wires
colours = {20: 0x404040, 30: 0x2060c0, 40: 0x20a040, 50: 0xc03030, 60: 0xd0a000, 70: 0xa040c0}
node = view.begin_layers()
while not node.at_end():
    layer = node.current()
    colour = colours.get(layer.source_layer) if layer.source_datatype == 0 else None
    layer.visible = colour is not None
    if colour is not None:
        layer.fill_color = colour
        layer.frame_color = colour
        layer.dither_pattern = 0
    node.next()
view.max_hier()
view.zoom_fit()
view.save_image(picture, int(width), int(width) // 2)
print("stream: wrote %s" % picture)
