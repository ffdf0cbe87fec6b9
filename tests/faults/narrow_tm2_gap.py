#!/usr/bin/env python3
# Deliberate test bug: widens one TopMetal2 supply strap of a top's GDS (bicske_dds unless named) to 6 um, 2 um from its neighbour.

import sys

import klayout.db as db

TOP = sys.argv[1] if len(sys.argv) > 1 else "bicske_dds"
GDS = f"build/{TOP}/final/final.gds"
TOP_METAL2 = db.LayerInfo(134, 0)
GROWTH = 2.0

layout = db.Layout()
layout.read(GDS)
cell = layout.cell(TOP)
layer = layout.find_layer(TOP_METAL2)
if cell is None or layer is None:
    print(f"{GDS}: no cell {TOP} or no TopMetal2")
    sys.exit(1)
metal = db.Region(cell.begin_shapes_rec(layer))
metal.merge()

# The lowest strap of 4 um with a neighbour 4 um above it
boxes = sorted((polygon.bbox() for polygon in metal.each()), key=lambda box: box.bottom)
dbu = layout.dbu
for box in boxes:
    above = [other for other in boxes if other.bottom == box.top + round(4.0 / dbu)
             and other.left <= box.left and other.right >= box.right]
    if box.height() == round(4.0 / dbu) and box.width() > round(100.0 / dbu) and above:
        break
else:
    print(f"{GDS}: no pair of 4 um TopMetal2 straps")
    sys.exit(1)

grown = db.Box(box.left, box.top, box.right, box.top + round(GROWTH / dbu))
cell.shapes(layer).insert(grown)
layout.write(GDS)
print(f"{GDS}: TopMetal2 strap at y {box.bottom * dbu:.2f} um widened to "
      f"{(box.height() + grown.height()) * dbu:.2f} um")
