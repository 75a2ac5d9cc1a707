import os
import re
import sys

import klayout.db as db

# KIT NUMBERS
DBU = 0.00025                     # the kit's GDS unit, um
PIN_DATATYPE = 251
DRAWN_DATATYPE = 0
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
ABOVE_TOP = {75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9", 96: "Pad"}


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


# DEF WITH ITS LEFS
# The make rule hands over def_file, gds_file, tech_file, lef_files, cell_gds
# and black_boxes as -rd variables.
# The reader takes relative LEF paths from the DEF's folder and drops the
# vias that it then cannot find with a warning only, so the paths are made
# absolute.
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files.split()]
options.lefdef_config.read_lef_with_def = False
# Placement fences are no layout and would land on a layer the kit lacks.
options.lefdef_config.produce_regions = False
layout = db.Layout()
layout.dbu = DBU
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# The cells' LEF views are cleared and the kit's layouts read into them. The
# memories have no layout, so they stay as empty black boxes. Via cells of
# the DEF keep their shapes.
masters = set()
for path in lef_files.split():
    with open(path) as stream:
        masters.update(re.findall(r"^MACRO\s+(\S+)", stream.read(), re.M))
boxes = set(black_boxes.split())
for cell in layout.each_cell():
    if cell.name in masters:
        cell.clear()
for path in cell_gds.split():
    layout.read(path)

used = {instance.cell.name for instance in top.each_inst()} & masters
empty = sorted(name for name in used - boxes if layout.cell(name).is_empty())
if empty:
    fail(f"{len(empty)} cells have no layout, such as {', '.join(empty[:5])}")
if boxes - used:
    fail(f"no instance of {', '.join(sorted(boxes - used))}")

# TOP CELL ONLY
# The kit's files bring every cell of the library; only those under the top
# cell are written.
final = db.Layout()
final.dbu = DBU
final.create_cell(top.name).copy_tree(top)
final_top = final.top_cell()

# PINS
# The router's deck reads drawn metal only, so every pin shape is drawn on
# its metal as well.
copied = 0
for name, number in METALS.items():
    pins = final.find_layer(number, PIN_DATATYPE)
    if pins is None:
        continue
    drawn = final.layer(number, DRAWN_DATATYPE)
    for shape in final_top.shapes(pins).each():
        final_top.shapes(drawn).insert(shape)
        copied += 1
print(f"gds: {copied} pin shapes drawn on their metal")

# NOTHING ABOVE M7
above = []
for index in final.layer_indexes():
    info = final.get_info(index)
    if info.layer in ABOVE_TOP and not final_top.begin_shapes_rec(index).at_end():
        above.append(f"{ABOVE_TOP[info.layer]} ({info.layer}/{info.datatype})")
if above:
    fail(f"shapes on layers above M7: {', '.join(above)}")

final.write(gds_file)
print(f"gds: wrote {gds_file} with {final.cells()} cells")
