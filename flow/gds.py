# klayout -zz -r flow/gds.py, with DEF, OUT, TOP, LYT, and LEFS and CELL_GDS as lists joined by colons
import os
import sys

import pya

# M1 to M9
METAL_LAYERS = (19, 20, 30, 40, 50, 60, 70, 80, 90)
PIN_DATATYPE = 251
DRAWN_DATATYPE = 0

top_name = os.environ["TOP"]

# The LEF paths of the technology file count from the DEF's folder, so they are given in full here.
technology = pya.Technology()
technology.load(os.environ["LYT"])
options = technology.load_layout_options
options.lefdef_config.lef_files = os.environ["LEFS"].split(":")
# placement blockages and regions would land on a layer that the kit does not have
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False

layout = pya.Layout()
layout.read(os.environ["DEF"], options)
top = layout.cell(top_name)

# cells come from their own layouts; the vias of the DEF stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in os.environ["CELL_GDS"].split(":"):
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)
merged_top.copy_tree(top)

# Port pins come from the DEF on the pin datatype alone. They are copied to the drawn one, which the
# deck and the trace of the metal read.
copied = 0
for number in METAL_LAYERS:
    pins = merged.find_layer(number, PIN_DATATYPE)
    if pins is None:
        continue
    drawn = merged.layer(number, DRAWN_DATATYPE)
    for shape in merged_top.shapes(pins).each():
        merged_top.shapes(drawn).insert(shape)
        copied += 1

faults = []
empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty())
blocks = [name for name in empty if name.startswith("fakeram")]
faults += ["%s has no layout" % name for name in empty if name not in blocks]
faults += ["%s is not placed" % cell.name for cell in merged.each_cell()
           if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0]
if faults:
    print("gds: " + "; ".join(faults[:10]))
    sys.exit(1)

merged.write(os.environ["OUT"])
print("gds: %d cells, %d pin shapes copied to drawn metal, black boxes %s" % (merged.cells(), copied, " ".join(blocks)))
