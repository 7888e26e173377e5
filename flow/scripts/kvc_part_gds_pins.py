# Partition pin metal

import sys

import klayout.db as db

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0

# Copy the port shapes of the top cell from the pin datatype to the drawn one. The stream of the
# DEF writes ports on the pin datatype alone, which the rule deck does not read as metal, so a
# wire of the top that ends on a pin would seem to stop short of it.
source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != PIN_DATATYPE:
        continue
    drawn = layout.layer(info.layer, DRAWN_DATATYPE)
    for shape in top.shapes(index).each():
        top.shapes(drawn).insert(shape)
        copied += 1
layout.write(target)
print(f"Pins: {copied} port shapes of {top.name} copied to the drawn datatype in {target}")
