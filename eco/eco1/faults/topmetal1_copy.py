# TopMetal1 strap drawn again on TopMetal2
# Plants a deliberate test bug in the 1.1 GDS: the largest TopMetal1 strap of the grid is copied onto TopMetal2, the
# top level's layer, as a slip of layer in the grid would leave it.

import os

import klayout.db as db

GDS = "build/flow/results/ihp-sg13g2/fde/eco1/6_final.gds"
TOP_METAL1 = (126, 0)
TOP_METAL2 = (134, 0)

print(f"topmetal1_copy: reading {GDS}", flush=True)
layout = db.Layout()
layout.read(GDS)
top = layout.cell("fde")
if top is None:
    raise SystemExit(f"topmetal1_copy: {GDS} has no cell fde")

# Find the largest TopMetal1 box in the top cell
source = layout.find_layer(*TOP_METAL1)
boxes = [shape.box for shape in top.shapes(source).each() if shape.is_box()] if source is not None else []
if not boxes:
    raise SystemExit(f"topmetal1_copy: no TopMetal1 box in the top cell of {GDS}")
strap = max(boxes, key=lambda box: box.area())

# Draw it on TopMetal2
top.shapes(layout.layer(*TOP_METAL2)).insert(strap)
print(f"topmetal1_copy: {strap.width() * layout.dbu:.2f} x {strap.height() * layout.dbu:.2f} um at "
      f"x {strap.left * layout.dbu:.2f} um copied from {TOP_METAL1[0]}/{TOP_METAL1[1]} to {TOP_METAL2[0]}/{TOP_METAL2[1]}",
      flush=True)

# Write the damaged GDS over the copy's own
# Delete the file first, so that a hard link into another build is never written through.
os.remove(GDS)
layout.write(GDS)
print(f"topmetal1_copy: wrote {GDS}", flush=True)
