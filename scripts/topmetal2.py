#!/usr/bin/env python3
# TopMetal2 in the GDS

import argparse
from pathlib import Path

import klayout.db as db

from own_check import ROOT, CannotRun, Check, run_main

TOP_METAL2 = 134
INDUCTOR = (27, 0)

# The kit's recommended rule TM2.bR
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0

parser = argparse.ArgumentParser()
parser.add_argument("--gds", default=str(ROOT / "build/flow/results/ihp-sg13g2/fde/base/6_final.gds"))
parser.add_argument("--top", default="fde")
arguments = parser.parse_args()
check = Check("topmetal2", ["topmetal2", "topmetal2_spacing"])


def body():
    gds = Path(arguments.gds)
    if not gds.exists():
        raise CannotRun(f"no GDS {gds}")
    check.say(f"reading {gds}")
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.cell(arguments.top)
    if top is None:
        raise CannotRun(f"{gds} has no cell {arguments.top}")
    if top.bbox().empty():
        raise CannotRun(f"cell {arguments.top} is empty")
    check.say(f"top cell {arguments.top}, {top.bbox().width() * layout.dbu:.2f} x {top.bbox().height() * layout.dbu:.2f} um, "
              f"{layout.cells()} cells")

    # Count the shapes on every TopMetal2 datatype, through the whole hierarchy
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != TOP_METAL2:
            continue
        shapes = 0
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            shapes += 1
            iterator.next()
        if shapes:
            found[f"{info.layer}/{info.datatype}"] = shapes
    total = sum(found.values())
    detail = ", ".join(f"{count} on {layer}" for layer, count in sorted(found.items())) or "none on any datatype"
    check.item(total == 0, f"no TopMetal2 shape in {arguments.top} ({detail})", "topmetal2")

    # Measure TM2.bR where any drawn TopMetal2 stands
    drawing = layout.find_layer(TOP_METAL2, 0)
    if drawing is None or total == 0:
        return
    metal = db.Region(top.begin_shapes_rec(drawing))
    inductor = layout.find_layer(*INDUCTOR)
    if inductor is not None:
        metal -= db.Region(top.begin_shapes_rec(inductor))
    metal.merge()
    half = round(WIDE_UM / 2 / layout.dbu)
    wide = metal.sized(-half).sized(half)
    pairs = metal.separation_check(wide, round(SPACE_UM / layout.dbu), min_projection=round((RUN_UM + 0.001) / layout.dbu))
    places = [f"({pair.bbox().center().x * layout.dbu:.1f}, {pair.bbox().center().y * layout.dbu:.1f})" for pair in pairs.each()]
    check.say(f"{metal.count()} TopMetal2 polygons, {wide.count()} parts wider than {WIDE_UM} um")
    check.item(not places, f"TM2.bR: {len(places)} places under {SPACE_UM} um between lines wider than {WIDE_UM} um over "
               f"{RUN_UM} um {' '.join(places[:10])}", "topmetal2_spacing")


run_main(check, body)
