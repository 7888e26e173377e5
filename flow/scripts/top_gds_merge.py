# Top GDS with the partition

# Usage: klayout -b -r top_gds_merge.py -rd top=TOP.gds -rd block=PART.gds -rd block_cell=kvc_part
#   -rd output=OUT.gds -rd metals=19,20,30,40,50,60,70,80,90 -rd pin_datatype=251 -rd drawing_datatype=0
import sys
import klayout.db as db

layout = db.Layout()
layout.read(top)
top_cell = layout.top_cell()
target = layout.cell(block_cell)
if target is None or not target.is_empty():
    print(f"top_gds_merge: {top} needs an empty {block_cell} to fill")
    sys.exit(1)

block_layout = db.Layout()
block_layout.read(block)
if block_layout.cell(block_cell) is None:
    print(f"top_gds_merge: no cell {block_cell} in {block}")
    sys.exit(1)

# Give the block's own via cells names of their own. The top's DEF makes via cells with the same
# generated names but other shapes, and reading both into one layout would add one's shapes to the
# other's. Library cells that the top has already are emptied, so that the top's copy serves both.
renamed = 0
for cell in block_layout.each_cell():
    if cell.name == block_cell or layout.cell(cell.name) is None:
        continue
    if cell.name.startswith("VIA_"):
        cell.name = f"{block_cell}_{cell.name}"
        renamed += 1
    else:
        cell.clear()
merged_block = output + ".block.gds"
block_layout.write(merged_block)
layout.read(merged_block)
print(f"top_gds_merge: {block_cell} from {block}, {renamed} via cells renamed")

# Draw each pin shape of the top on the drawn metal of its layer where no metal covers it yet. The
# flow writes pins on a datatype of their own, and the layout deck reads the drawn one.
drawn = 0
for number in [int(value) for value in metals.split(",")]:
    source = layout.find_layer(number, int(pin_datatype))
    if source is None:
        continue
    target_layer = layout.layer(number, int(drawing_datatype))
    uncovered = db.Region(top_cell.shapes(source)) - db.Region(top_cell.begin_shapes_rec(target_layer))
    top_cell.shapes(target_layer).insert(uncovered)
    drawn += uncovered.count()
print(f"top_gds_merge: {drawn} pin shapes of {top_cell.name} drawn on datatype {drawing_datatype}")

# Check that the block is drawn as in its own GDS, library cells and all, then write the result
original = db.Layout()
original.read(block)
for index in original.layer_indexes():
    info = original.get_info(index)
    placed = layout.find_layer(info.layer, info.datatype)
    own = db.Region(original.cell(block_cell).begin_shapes_rec(index))
    here = db.Region(layout.cell(block_cell).begin_shapes_rec(placed)) if placed is not None else db.Region()
    if not (own ^ here).is_empty():
        print(f"top_gds_merge: {block_cell} differs from {block} on {info.layer}/{info.datatype}")
        sys.exit(1)
layout.write(output)
print(f"top_gds_merge: {output} written")
