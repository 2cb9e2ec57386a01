# TopMetal2 strap in the GDS
# Plants a deliberate test bug: a 10 um strap on TopMetal2, the top level's layer, crosses the block.

import klayout.db as db

GDS = "build/flow/results/ihp-sg13g2/fde/base/6_final.gds"
TOP_METAL2 = (134, 0)
WIDTH_UM = 10.0

print(f"topmetal2_strap: reading {GDS}", flush=True)
layout = db.Layout()
layout.read(GDS)
top = layout.cell("fde")
if top is None:
    raise SystemExit(f"topmetal2_strap: {GDS} has no cell fde")

# Draw the strap across the middle of the block
outline = top.bbox()
middle = outline.center().y
half = round(WIDTH_UM / 2 / layout.dbu)
strap = db.Box(outline.left, middle - half, outline.right, middle + half)
top.shapes(layout.layer(*TOP_METAL2)).insert(strap)
print(f"topmetal2_strap: {strap.width() * layout.dbu:.2f} x {strap.height() * layout.dbu:.2f} um on "
      f"{TOP_METAL2[0]}/{TOP_METAL2[1]} at y {middle * layout.dbu:.2f} um", flush=True)

layout.write(GDS)
print(f"topmetal2_strap: wrote {GDS}", flush=True)
