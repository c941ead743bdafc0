# ==============================================================================
# window_density.py: one layer's density in each 800 um window
# ==============================================================================

import sys

import klayout.db as db

if len(sys.argv) != 4:
    sys.exit("usage: window_density.py GDS LAYER DATATYPES (such as 67 0,22)")
gds, number, datatypes = sys.argv[1], int(sys.argv[2]), [int(value) for value in sys.argv[3].split(",")]

# The kit's density rules take 800 um windows in steps of 400 um from the
# die's lower left corner, with the last row and column of windows moved in
# to end at the die's edge.
WINDOW = 800.0
STEP = 400.0

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu
die = top.bbox()
region = db.Region()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer == number and info.datatype in datatypes:
        region.insert(top.begin_shapes_rec(index))
if region.is_empty():
    sys.exit("window_density: no shapes on layer %d in %s" % (number, gds))
region.merge()

width, height = die.width() * dbu, die.height() * dbu


def origins(extent):
    values = []
    start = 0.0
    while start + WINDOW < extent:
        values.append(start)
        start += STEP
    values.append(extent - WINDOW)
    return values


total = region.area() / die.area()
print("layer %d/%s over the die: %.2f%%" % (number, sys.argv[3], 100 * total))
print("%-10s %-10s %8s" % ("x_um", "y_um", "percent"))
lowest = 100.0
for y in origins(height):
    for x in origins(width):
        box = db.Box(int(round(x / dbu)), int(round(y / dbu)), int(round((x + WINDOW) / dbu)), int(round((y + WINDOW) / dbu)))
        percent = 100.0 * (region & db.Region(box)).area() / box.area()
        lowest = min(lowest, percent)
        print("%-10.2f %-10.2f %8.2f" % (x, y, percent))
print("lowest window: %.2f%%" % lowest)
