# Hand-off read-back of the merged GDS

import os
import re
import sys

import pya


def fail(message):
    print(f"readback: {message}")
    print("readback: FAIL")
    sys.exit(1)


# Read the outline and the extent of every shape from the LEF
with open(lef) as handle:
    text = handle.read()
size = re.search(rf"MACRO {re.escape(top)}\s.*?SIZE (\S+) BY (\S+) ;", text, re.S)
if not size:
    fail(f"{os.path.basename(lef)} has no macro {top} with a size")
width, height = float(size.group(1)), float(size.group(2))
rectangles = [tuple(map(float, found)) for found in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", text)]
if not rectangles:
    fail(f"{os.path.basename(lef)} has no shapes")
lef_box = (min(0.0, *(r[0] for r in rectangles)), min(0.0, *(r[1] for r in rectangles)),
           max(width, *(r[2] for r in rectangles)), max(height, *(r[3] for r in rectangles)))
print(f"readback: LEF outline {width:.3f} x {height:.3f} um, shapes within "
      f"({lef_box[0]:.3f}, {lef_box[1]:.3f}) to ({lef_box[2]:.3f}, {lef_box[3]:.3f})")

# Read the GDS and name its top cell, cells and layers
layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"the GDS does not read: {error}")
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    fail(f"top cells are {tops}, not {top} alone")
top_cell = layout.top_cell()
names = sorted(cell.name for cell in layout.each_cell())
children = sorted({layout.cell(index).name for index in top_cell.each_child_cell()})
macros = [name for name in children if name == part or name.startswith("fakeram")]
print(f"readback: top cell {top}, {len(names)} cells, {len(children)} below the top; blocks {', '.join(macros)}")
if part not in children:
    fail(f"{part} is not placed in {top}")
layers = sorted((layout.get_info(index).layer, layout.get_info(index).datatype)
                for index in layout.layer_indexes() if not top_cell.dbbox_per_layer(index).empty())
print(f"readback: {len(layers)} layers with shapes: {' '.join(f'{layer}/{datatype}' for layer, datatype in layers)}")

# Compare the bounding box with the LEF
box = top_cell.dbbox()
gds_box = (box.left, box.bottom, box.right, box.top)
print(f"readback: GDS bounding box ({gds_box[0]:.3f}, {gds_box[1]:.3f}) to ({gds_box[2]:.3f}, {gds_box[3]:.3f})")
tolerance = 0.001
if any(abs(a - b) > tolerance for a, b in zip(gds_box, lef_box)):
    fail("the GDS bounding box differs from the LEF's")
print("readback: PASS")
