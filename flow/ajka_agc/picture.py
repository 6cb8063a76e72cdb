# ============================================================================
# picture.py  Small PNG of the placed ajka_agc from its DEF
# ============================================================================

import os
import re

import pya

def_file = os.environ["PICTURE_DEF"]
image = os.environ["PICTURE_PNG"]

# ----------------------------------------------------------------------------
# Placed instances
# ----------------------------------------------------------------------------

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = os.environ["PICTURE_LEFS"].split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.macro_resolution_mode = 1

placed = pya.Layout()
placed.read(def_file, options)
top = placed.top_cell()

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

# Macros and standard cells are redrawn as plain boxes, so that the picture
# shows the floorplan rather than the cells' own layers.
drawing = pya.Layout()
drawing.dbu = placed.dbu
canvas = drawing.create_cell("ajka_agc")
die_layer = drawing.layer(1, 0)
macro_layer = drawing.layer(2, 0)
cell_layer = drawing.layer(3, 0)

canvas.shapes(die_layer).insert(top.bbox())
# Supply vias also arrive as instances; only kit cells and macros are drawn.
for instance in top.each_inst():
    box = instance.bbox()
    name = instance.cell.name
    if name.startswith("sg13g2_"):
        canvas.shapes(cell_layer).insert(box)
    elif box.width() * placed.dbu > 50 and box.height() * placed.dbu > 50:
        canvas.shapes(macro_layer).insert(box)

# Gcells that overflow in a global route's congestion report, if one is
# given, are drawn over the floorplan.
congestion_layer = drawing.layer(4, 0)
congestion_report = os.environ.get("PICTURE_CONGESTION", "")
if congestion_report:
    box_pattern = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
    with open(congestion_report) as report:
        for line in report:
            found = box_pattern.search(line)
            if found:
                x0, y0, x1, y1 = (round(float(value) / placed.dbu) for value in found.groups())
                canvas.shapes(congestion_layer).insert(pya.Box(x0, y0, x1, y1))

view = pya.LayoutView()
index = view.show_layout(drawing, False)
view.set_config("background-color", "#ffffff")
view.clear_layers()
for layer, fill, frame, pattern in ((die_layer, 0xffffff, 0x000000, 1),
                                    (macro_layer, 0xc8d4e0, 0x304050, 0),
                                    (cell_layer, 0xc03020, 0xc03020, 0),
                                    (congestion_layer, 0x2050ff, 0x2050ff, 0)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{drawing.get_info(layer).layer}/0@{index + 1}"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
width = 1200
height = int(width * top.bbox().height() / top.bbox().width()) + 40
view.save_image(image, width, height)
