# ============================================================================
# gds.py : final DEF to GDS with the cells' own layouts
# ============================================================================
import glob
import os
import re
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
top_name = os.environ["GDS_TOP"]
def_file = os.environ["GDS_DEF"]
gds_file = os.environ["GDS_OUT"]
block_gds = os.environ.get("BLOCK_GDS", "").split()
black_boxes = re.compile(r"^fake(ram|regfile)_\w+$")


# KLayout ends a script's sys.exit with status 0, so a failure leaves at once
def fail(message):
    sys.stderr.write("gds: %s\n" % message)
    sys.stderr.flush()
    os._exit(1)


# ----------------------------------------------------------------------------
# Layer map and LEFs
# ----------------------------------------------------------------------------
# The platform's technology file maps pins to datatype 251 and labels to 2.
# Its LEF paths count from the DEF's folder, so they are given here in full:
# a missing LEF drops the vias with a warning alone.
technology = db.Technology()
technology.load(platform + "/KLayout/asap7.lyt")
options = technology.load_layout_options
lef_files = [platform + "/lef/asap7_tech_1x_201209.lef"]
lef_files += [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("R", "L", "SL")]
memory_lefs = os.environ["MEMORY_LEFS"].split()
lef_files += memory_lefs
lef_files += [os.path.abspath(name) for name in os.environ.get("BLOCK_LEFS", "").split()]
for name in lef_files:
    if not os.path.isfile(name):
        fail("no LEF %s" % name)
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    fail("no cell %s in %s" % (top_name, def_file))

# ----------------------------------------------------------------------------
# Cells from their own layouts
# ----------------------------------------------------------------------------
# The LEF views are emptied, vias aside, and filled again from the GDS files.
# Memories without a layout stay empty, as black boxes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

cell_gds = sorted(glob.glob(platform + "/gds/asap7sc7p5t_28_*_220121a.gds"))
library_cells = set()
for name in cell_gds:
    library = db.Layout()
    library.read(name)
    library_cells.update(cell.name for cell in library.each_cell())

# A partition's GDS brings its own via cells, renamed after the partition so
# that they meet none of the top's. Its library cells are emptied first, since
# the library's GDS fills them once for every level.
nested_memories = set()
for name in block_gds:
    block = db.Layout()
    block.read(name)
    block_top = block.top_cell()
    for cell in block.each_cell():
        if black_boxes.match(cell.name):
            nested_memories.add(cell.name)
        if cell.name in library_cells or black_boxes.match(cell.name):
            cell.clear()
        elif cell.cell_index() != block_top.cell_index():
            cell.name = block_top.name + "_" + cell.name
    renamed = os.path.join(os.path.dirname(gds_file), "gds_" + os.path.basename(name))
    block.write(renamed)
    layout.read(renamed)
    os.remove(renamed)

for name in cell_gds:
    layout.read(name)

# ----------------------------------------------------------------------------
# Partitions' memories as their pins
# ----------------------------------------------------------------------------
# A partition's supply vias land on its memories' M4 bars. With the memories
# empty, each via's M4 stands alone, a 0.216 by 0.096 um patch that the deck
# reads as a wire of even width (M4.W.3). The partition's own DRC draws each
# memory as its LEF pins, and so does the merge here, on the pin datatype.
# Only memories inside a partition are drawn: those the level places itself
# stay empty, because sign-off draws them.
def lef_pins(path):
    pins, macro, layer, in_pin = {}, None, None, False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = []
            elif words[0] == "PIN":
                in_pin = True
            elif words[0] == "OBS":
                in_pin = False
            elif words[0] == "END" and len(words) > 1:
                in_pin = False
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and in_pin and macro:
                pins[macro].append((layer, [float(value) for value in words[1:5]]))
    return pins


lefdef = options.lefdef_config
layer_map = lefdef.layer_map
nested_memories -= {layout.cell(index).name for index in top.each_child_cell()}
for name in memory_lefs:
    for macro, rectangles in lef_pins(name).items():
        if macro not in nested_memories:
            continue
        cell = layout.cell(macro)
        cell.clear()
        for layer, box in rectangles:
            logical = layer_map.logical(db.LayerInfo(layer + ".PIN"))
            if logical < 0:
                fail("no pin layer for %s in %s" % (layer, name))
            cell.shapes(layout.layer(layer_map.mapping(logical))).insert(db.DBox(*box))
        print("gds: %s drawn as its %d pin shapes" % (macro, len(rectangles)))

# ----------------------------------------------------------------------------
# Top cell alone
# ----------------------------------------------------------------------------
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top_name)
result_top.copy_tree(top)

empty = []
for cell in result.each_cell():
    if cell.is_empty() and not black_boxes.match(cell.name):
        empty.append(cell.name)
if empty:
    fail("cells without a layout: %s" % " ".join(sorted(empty)))

result.write(gds_file)
print("gds: %s with %d cells" % (gds_file, result.cells()))
