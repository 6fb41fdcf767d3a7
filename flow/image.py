import glob
import os
import sys

import klayout.db as kdb
import klayout.lay as klay

definition, picture = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

# LEF AND DEF
options = kdb.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")] \
    + sorted(glob.glob(os.path.join(sram, "*.lef")))
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.macro_resolution_mode = 1

# PICTURE
# Cells, macros and pins are redrawn as plain boxes on a layout of their own, so that no
# names, routing or supply shapes crowd the picture.
placed = kdb.Layout()
placed.read(definition, options)
top = placed.top_cell()
picture_layout = kdb.Layout()
canvas = picture_layout.create_cell("picture")
layers = {
    "cells": (picture_layout.layer(1, 0), 0x5080c0, 0),
    "macros": (picture_layout.layer(2, 0), 0xc09040, 0),
    "pins": (picture_layout.layer(3, 0), 0xd02020, 0),
    "die": (picture_layout.layer(4, 0), 0x000000, 1),
}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("RM_IHPSG13"):
        canvas.shapes(layers["macros"][0]).insert(instance.bbox())
    elif name.startswith("sg13g2_"):
        canvas.shapes(layers["cells"][0]).insert(instance.bbox())
for name in ("Metal2.PIN", "Metal3.PIN"):
    for index in placed.layer_indexes():
        if placed.get_info(index).name == name:
            for shape in top.shapes(index).each(kdb.Shapes.SBoxes | kdb.Shapes.SPolygons):
                canvas.shapes(layers["pins"][0]).insert(shape.bbox().enlarged(2000, 2000))
canvas.shapes(layers["die"][0]).insert(top.bbox())

view = klay.LayoutView()
view.show_layout(picture_layout, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
colors = {picture_layout.get_info(index).layer: (color, dither) for index, color, dither in layers.values()}
entry = view.begin_layers()
while not entry.at_end():
    node = entry.current().dup()
    color, dither = colors[node.source_layer]
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = dither
    view.set_layer_properties(entry, node)
    entry.next()
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1200, 620)
if not os.path.exists(picture):
    sys.exit(f"no picture written to {picture}")
