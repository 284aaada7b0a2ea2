# ============================================================================
# picture.py : small PNG of a level's layout from its DEF
# ============================================================================
import os
import re

import klayout.db as db
import klayout.lay as lay

platform = os.environ["PLATFORM_DIR"]
lef_files = [platform + "/lef/asap7_tech_1x_201209.lef"]
lef_files += [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("R", "L", "SL")]
lef_files += [platform + "/lef/fakeram_256x128.lef", platform + "/lef/fakeregfile_128x64.lef"]
lef_files += os.environ.get("BLOCK_LEFS", "").split()

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_special_routing = False
source = db.Layout()
source.read(os.environ["PICTURE_DEF"], options)
top = source.top_cell()

# Cell sizes from the LEF macros, since the reader leaves the cells empty
sizes = {}
for name in lef_files:
    with open(name) as lef:
        for macro, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read(), re.S):
            sizes[macro] = db.DBox(0, 0, float(width), float(height))

# Boxes of the cells and blocks, and the signal wires, on layers of their own
picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("layout")
layers = {name: picture.layer(number, 0) for number, name in enumerate(
    ("die", "logic", "taps", "blocks", "wires_low", "wires_high"), start=1)}

canvas.shapes(layers["die"]).insert(top.bbox())

# Vias are cells of their own in the DEF reader, and have no LEF size
for inst in top.each_inst():
    name = inst.cell.name
    if name not in sizes:
        continue
    if name.startswith(("TAPCELL", "FILLER", "DECAP")):
        kind = "taps"
    elif "ASAP7" in name:
        kind = "logic"
    else:
        kind = "blocks"
    canvas.shapes(layers[kind]).insert(sizes[name].transformed(inst.dcplx_trans))

for info in source.layer_infos():
    index = source.layer(info)
    if info.name in ("M2", "M3", "M4"):
        canvas.shapes(layers["wires_low"]).insert(top.shapes(index))
    elif info.name in ("M5", "M6", "M7"):
        canvas.shapes(layers["wires_high"]).insert(top.shapes(index))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
colors = {"die": 0x000000, "logic": 0x4a7fbf, "taps": 0xb0b0b0, "blocks": 0xd08030,
          "wires_low": 0x40a040, "wires_high": 0xa040a0}
for name, index in layers.items():
    node = lay.LayerPropertiesNode()
    node.source = "%d/0@1" % picture.get_info(index).layer
    node.fill_color = colors[name]
    node.frame_color = colors[name]
    node.dither_pattern = 1 if name == "die" else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()

# The image takes the die's proportions, so a long strip stays legible
die = top.dbbox()
width = 1000
height = max(120, int(width * die.height() / die.width()))
view.save_image_with_options(os.environ["PICTURE_PNG"], width, height, 0, 0, 0, die, False)
