import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

definition, stream, picture = sys.argv[1:4]
top_name = "cirque_cep"
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
macros = ("RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist")

# READER OPTIONS
# The platform's technology file names its LEF and layer map relative to the folder of the DEF
# being read, so a DEF streamed from elsewhere loses its vias with warnings only. Every path is
# given here in full instead.
technology = kdb.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")] \
    + [os.path.join(kit, "sg13g2_sram", "lef", macro + ".lef") for macro in macros]
config.map_file = os.path.join(platform, "sg13g2.map")
config.read_lef_with_def = False

# DEF AND CELL LAYOUTS
layout = kdb.Layout()
layout.read(definition, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"{definition} has no cell {top_name}")
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
cell_streams = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")] \
    + [os.path.join(kit, "sg13g2_sram", "gds", macro + ".gds") for macro in macros]
for path in cell_streams:
    layout.read(path)

result = kdb.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)
top = result.cell(top_name)

# CHECKS
# The SRAMs' bit-cell kit holds a few cells that are empty in the kit's own layout.
errors = []
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
for cell in result.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        errors.append(f"cell {cell.name} has no layout")
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        errors.append(f"orphan cell {cell.name}")


# Routed vias are instances of the VIA_ cells that the DEF reader makes.
def count_recursive(layer, datatype):
    index = result.find_layer(layer, datatype)
    if index is None:
        return 0
    iterator = top.begin_shapes_rec(index)
    total = 0
    while not iterator.at_end():
        total += 1
        iterator.next()
    return total


def count_top(layer, datatype):
    index = result.find_layer(layer, datatype)
    return 0 if index is None else top.shapes(index).size()


figures = {
    "via instances": sum(1 for instance in top.each_inst() if instance.cell.name.startswith("VIA_")),
    "Metal2 pins": count_top(10, 2),
    "Metal3 pins": count_top(30, 2),
    "pin labels": count_top(10, 25) + count_top(30, 25),
    "TopMetal2 shapes": count_recursive(134, 0),
}
for name, value in figures.items():
    print(f"{name}: {value}")
for name in ("via instances", "Metal2 pins", "Metal3 pins", "pin labels"):
    if figures[name] == 0:
        errors.append(f"no {name} in the stream")
if figures["TopMetal2 shapes"]:
    errors.append("shapes on TopMetal2")
if errors:
    for error in errors:
        print(f"error: {error}")
    sys.exit(1)

result.write(stream)

# PICTURE
view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(stream, True)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1000, 520)
if not os.path.exists(picture):
    sys.exit(f"no picture written to {picture}")
