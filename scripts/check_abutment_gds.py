# klayout -zz -r scripts/check_abutment_gds.py, with GDS (the block's layout), LEF (its abstract) and OUT (a
# folder): two copies stacked as the abstract places them, and the metal traced across the seam
import os
import re
import sys

import pya

METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
DRAWN_DATATYPE = 0
SEAM_MARGIN = 1.0

lef = open(os.environ["LEF"]).read()
size = re.search(r"MACRO ddnp\b.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", lef, re.S)
if not size:
    sys.exit("check_abutment_gds: the abstract has no macro ddnp")
height = float(size.group(2))

pins = {}
for match in re.finditer(r"^  PIN (bus_(?:in|out)_\S+)\n(.*?)^  END \1\n", lef, re.S | re.M):
    name, body = match.groups()
    shapes = []
    for port in re.finditer(r"LAYER (\S+) ;(.*?)(?=LAYER|END)", body, re.S):
        for rect in re.findall(r"RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)", port.group(2)):
            shapes.append((port.group(1), *map(float, rect)))
    pins[name] = shapes
outputs = sorted(name for name in pins if name.startswith("bus_out_"))
if not outputs:
    sys.exit("check_abutment_gds: the abstract has no bus_out pins")

layout = pya.Layout()
layout.read(os.environ["GDS"])
block = layout.cell("ddnp")
if block is None:
    sys.exit("check_abutment_gds: the layout has no cell ddnp")

# the upper copy's south edge on the lower one's north edge
stack = layout.create_cell("stack")
step = int(round(height / layout.dbu))
stack.insert(pya.CellInstArray(block.cell_index(), pya.Trans(0, 0)))
stack.insert(pya.CellInstArray(block.cell_index(), pya.Trans(0, step)))
layout.write(os.path.join(os.environ["OUT"], "stack.gds"), pya.SaveLayoutOptions())

# Metal of both copies near the seam, merged: shapes that touch or overlap become one polygon.
seam = pya.DBox(0, height - SEAM_MARGIN, block.dbbox().right, height + SEAM_MARGIN).to_itype(layout.dbu)
merged = {}
for layer_name in sorted({shape[0] for name in outputs for shape in pins[name]}):
    if layer_name not in METALS:
        sys.exit(f"check_abutment_gds: no layer number for {layer_name}")
    index = layout.find_layer(METALS[layer_name], DRAWN_DATATYPE)
    if index is None:
        sys.exit(f"check_abutment_gds: the layout has no {layer_name}")
    shapes = pya.RecursiveShapeIterator(layout, stack, index, seam)
    merged[layer_name] = list(pya.Region(shapes).merged().each())


def owner(layer_name, x, y):
    point = pya.Point(int(round(x / layout.dbu)), int(round(y / layout.dbu)))
    found = [index for index, polygon in enumerate(merged[layer_name]) if polygon.inside(point)]
    return found[0] if len(found) == 1 else None


faults = []
owners = {}
for name in outputs:
    twin = name.replace("bus_out_", "bus_in_", 1)
    if twin not in pins:
        faults.append(f"{name} has no twin")
        continue
    ends = []
    for copy_name, pin, shift in (("u_upper", name, height), ("u_lower", twin, 0.0)):
        for layer_name, x0, y0, x1, y1 in pins[pin]:
            found = owner(layer_name, (x0 + x1) / 2, (y0 + y1) / 2 + shift)
            if found is None:
                faults.append(f"no metal under {pin} of {copy_name}")
            else:
                ends.append((layer_name, found))
    if len(set(ends)) != 1 or len(ends) < 2:
        if ends:
            faults.append(f"open: {name} of u_upper and {twin} of u_lower are not joined")
        continue
    key = ends[0]
    if key in owners:
        faults.append(f"short: {name} and {owners[key]} are joined")
    owners[key] = name

print(f"check_abutment_gds: {len(outputs)} pairs, {len(owners)} joined across the seam")
for fault in faults:
    print(f"FAIL abutment gds: {fault}")
if faults or not owners:
    sys.exit(1)
print("PASS abutment gds: the metal of every bus_out pin of u_upper runs into its bus_in twin of u_lower, zero opens")
