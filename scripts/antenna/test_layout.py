# ============================================================================
# test_layout.py  Kit inverter with a Metal3 wire for antenna tests
# ============================================================================

import pya

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Given with -rd on the KLayout command line.
out_path   = out
top_name   = top
cells_path = cells
ratio_goal = float(ratio)
diode_join = diode
copy_count = int(copies)

GATE_CELL  = "sg13g2_inv_1"
DIODE_CELL = "sg13g2_antennanp"

ACTIV   = (1, 0)
GATPOLY = (5, 0)
METAL1  = (8, 0)
METAL2  = (10, 0)
VIA1    = (19, 0)
VIA2    = (29, 0)
METAL3  = (30, 0)
VIA3    = (49, 0)
METAL4  = (50, 0)

# Input pins of the kit cells, in um from the cell origin. Both lie on the
# same row, clear of the supply rails.
GATE_PIN  = (0.4675, 1.685)
DIODE_PIN = (0.715, 1.685)

VIA     = 0.19
PAD     = 0.29
WIRE    = 1.0
WIRE_X  = -2.0
DIODE_X = -6.0
SPACING = 2.0

if diode_join not in ("none", "below", "above"):
    raise ValueError(f"diode must be none, below or above, not {diode_join}")

# ----------------------------------------------------------------------------
# Kit cells
# ----------------------------------------------------------------------------

kit = pya.Layout()
kit.read(cells_path)

layout = pya.Layout()
layout.dbu = kit.dbu
unit = layout.create_cell(top_name if copy_count == 1 else f"{top_name}_unit")


def place(name, x_um):
    source = kit.cell(name)
    if source is None:
        raise ValueError(f"{cells_path} has no cell {name}")
    cell = layout.cell(name) or layout.create_cell(name)
    if cell.is_empty():
        cell.copy_tree(source)
    unit.insert(pya.DCellInstArray(cell.cell_index(), pya.DTrans(x_um, 0)))
    return source


def kit_area(cell, layer, near=None):
    region = pya.Region(cell.begin_shapes_rec(kit.layer(*layer)))
    if near is not None:
        region = region.interacting(pya.Region(pya.DBox(*near, *near).enlarged(0.01).to_itype(kit.dbu)))
    return region


def box(layer, left, bottom, right, top):
    shape = pya.DBox(left, bottom, right, top)
    unit.shapes(layout.layer(*layer)).insert(shape)
    return shape.area()


def square(layer, x_um, y_um, side_um):
    return box(layer, x_um - side_um / 2, y_um - side_um / 2, x_um + side_um / 2, y_um + side_um / 2)


def bar(layer, x1_um, x2_um, y_um):
    return box(layer, min(x1_um, x2_um) - PAD / 2, y_um - PAD / 2, max(x1_um, x2_um) + PAD / 2, y_um + PAD / 2)

# ----------------------------------------------------------------------------
# Inverter and wire
# ----------------------------------------------------------------------------

gate_cell = place(GATE_CELL, 0.0)
dbu_area = kit.dbu ** 2
gate_um2 = (kit_area(gate_cell, GATPOLY) & kit_area(gate_cell, ACTIV)).area() * dbu_area
metal1_um2 = kit_area(gate_cell, METAL1, GATE_PIN).area() * dbu_area

# Metal2 runs from the input pin to the wire's Via2, and on to the diode
# when the diode joins below Metal3.
pin_x, pin_y = GATE_PIN
diode_x = DIODE_X + DIODE_PIN[0]
square(VIA1, pin_x, pin_y, VIA)
metal2_um2 = bar(METAL2, diode_x if diode_join == "below" else WIRE_X, pin_x, pin_y)
square(VIA2, WIRE_X, pin_y, VIA)

# The wire runs north from its Via2 and is as long as the cumulative ratio
# after Metal3 asks, counted as if no diode were joined.
wire_um2 = ratio_goal * gate_um2 - metal1_um2 - metal2_um2
if wire_um2 < WIRE * PAD:
    raise ValueError(f"ratio {ratio_goal:g} is too small for the wire")
wire_length = wire_um2 / WIRE
box(METAL3, WIRE_X - WIRE / 2, pin_y - PAD / 2, WIRE_X + WIRE / 2, pin_y - PAD / 2 + wire_length)

# ----------------------------------------------------------------------------
# Diode
# ----------------------------------------------------------------------------

if diode_join != "none":
    place(DIODE_CELL, DIODE_X)
    square(VIA1, diode_x, pin_y, VIA)
    if diode_join == "above":
        square(METAL2, diode_x, pin_y, PAD)
        square(VIA2, diode_x, pin_y, VIA)
        square(METAL3, diode_x, pin_y, PAD)
        square(VIA3, diode_x, pin_y, VIA)
        bar(METAL4, diode_x, WIRE_X, pin_y)
        square(VIA3, WIRE_X, pin_y, VIA)

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------

# Copies are flattened into the top, so that the deck meets one net per
# copy as on a routed block.
if copy_count > 1:
    frame = unit.dbbox()
    top_cell = layout.create_cell(top_name)
    top_cell.insert(pya.DCellInstArray(unit.cell_index(), pya.DTrans(),
                                       pya.DVector(frame.width() + SPACING, 0),
                                       pya.DVector(0, frame.height() + SPACING), copy_count, copy_count))
    top_cell.flatten(1, True)

layout.write(out_path)
print(f"test_layout: {out_path}, {top_name}, gate {gate_um2:.4f} um2, Metal3 wire {WIRE:g} x {wire_length:.2f} um "
      f"for ratio {ratio_goal:g}, diode {diode_join}, {copy_count}x{copy_count} copies")
