# Layout pictures for the documents

import collections
import csv

import pya

WIDTH = 1600
TEXT_MAG = 40.0
INK = 0x202020

# Unit colours in legend order
UNITS = [
    ("u_regs", "register port", 0xe6194b),
    ("u_scaler", "scaler", 0x3cb44b),
    ("u_gradient", "gradient", 0x4363d8),
    ("u_feature", "feature buffer", 0xf58231),
    ("u_columns", "column store", 0x911eb4),
    ("u_mac", "MAC array", 0x42d4f4),
    ("u_cascade", "cascade", 0xf032e6),
    ("u_weights", "weight store", 0x9fcc2e),
    ("u_nms", "suppression", 0x9a6324),
    ("u_box", "box output", 0x469990),
    ("clock", "clock tree", 0x000000),
    ("hold", "hold buffers", 0xffd400),
    ("other", "reset, diodes, unassigned", 0xb0b0b0),
]

# Congestion scale, upper bound of each step in percent
SCALE = [(50, 0x2c7bb6), (70, 0x74add1), (80, 0xabd9e9), (90, 0xfee090), (95, 0xfdae61), (99.9, 0xf46d43),
         (1e9, 0xa50026)]


def new_view():
    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    return view


def style(view, colors, frames=None):
    frames = frames or {}
    layer = view.begin_layers()
    while not layer.at_end():
        node = layer.current()
        name = node.source.split("@")[0].split(" ")[0]
        if name in colors:
            node.frame_color = frames.get(name, colors[name])
            node.fill_color = colors[name] if colors[name] is not None else node.frame_color
            node.dither_pattern = 1 if colors[name] is None else 0
            node.width = 2 if name in frames else 0
            node.visible = True
        else:
            node.visible = False
        view.set_layer_properties(layer, node)
        layer.next()


def save(view, box):
    box = box.enlarged(0.02 * box.width(), 0.02 * box.width())
    height = int(WIDTH * box.height() / box.width())
    view.save_image_with_options(out, WIDTH, height, 0, 2, 0, box, False)
    print("picture: wrote %s (%d x %d)" % (out, WIDTH, height))


def write_text(cell, layer, string, x, y, mag=TEXT_MAG):
    layout = cell.layout()
    region = pya.TextGenerator.default_generator().text(string, layout.dbu, mag)
    cell.shapes(layer).insert(region.moved(pya.DPoint(x, y).to_itype(layout.dbu) - pya.Point()))


def legend(cell, layers, entries, left, top, title, mag=TEXT_MAG):
    # Stack a swatch and a name for each entry, top down
    step = mag * 1.2
    write_text(cell, layers["ink"], title, left, top - step, mag)
    y = top - 2.2 * step
    for name, label in entries:
        cell.shapes(layers[name]).insert(pya.DBox(left, y, left + step * 0.8, y + step * 0.8))
        write_text(cell, layers["ink"], label, left + step * 1.2, y + step * 0.05, mag)
        y -= step
    return y


def read_dump(path):
    die = None
    cells = {}
    nets = collections.defaultdict(list)
    with open(path) as dump:
        for line in dump:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "dbu":
                dbu = float(fields[1])
            elif fields[0] == "die":
                die = pya.DBox(*[int(value) / dbu for value in fields[1:5]])
            elif fields[0] == "inst":
                cells[fields[1]] = {"master": fields[2], "block": fields[3] == "1",
                                    "box": pya.DBox(*[int(value) / dbu for value in fields[5:9]]), "nets": []}
            elif fields[0] == "pin" and fields[5] == "SIGNAL":
                cells[fields[1]]["nets"].append(fields[4])
                nets[fields[4]].append(fields[1])
    return die, cells, nets


def unit_of(name):
    leaf = name.replace("/", ".").split(".")[-1]
    if leaf.startswith(("clkbuf", "clkload", "delaybuf", "eco_clock", "fde_clock_root")):
        return "clock"
    if leaf.startswith("hold"):
        return "hold"
    head = name.replace("/", ".").split(".")[0]
    return head if any(head == unit for unit, _, _ in UNITS) else None


def assign_units(cells, nets):
    units = {name: unit_of(name) for name in cells}
    # Give each unnamed gate the unit of most of its neighbours
    # Flat synthesis names its gates _N_, and repair buffers have names of their own. Nets with more than 40 pins
    # (resets, scan enable) are skipped, and diodes and tie cells stay out.
    loose = [name for name, unit in units.items() if unit is None and not cells[name]["block"]
             and not cells[name]["master"].startswith(("sg13g2_antenna", "sg13g2_tie"))]
    for number in range(20):
        changed = 0
        for name in loose:
            if units[name] is not None:
                continue
            votes = collections.Counter()
            for net in cells[name]["nets"]:
                if len(nets[net]) <= 40:
                    votes.update(units[other] for other in nets[net]
                                 if units[other] not in (None, "clock", "hold", "other"))
            if votes:
                units[name] = votes.most_common(1)[0][0]
                changed += 1
        print("picture: round %d gave %d gates a unit" % (number + 1, changed))
        if not changed:
            break
    return {name: unit or "other" for name, unit in units.items()}


def placed_by_unit():
    die, cells, nets = read_dump(globals()["cells"])
    units = assign_units(cells, nets)
    counts = collections.Counter(units[name] for name in cells if not cells[name]["block"])
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    names = ["die", "sram"] + [unit for unit, _, _ in UNITS] + ["ink"]
    layers = {name: layout.layer(pya.LayerInfo(index + 1, 0, name)) for index, name in enumerate(names)}

    # Draw the die, the cells by unit and the SRAMs with their names
    top.shapes(layers["die"]).insert(die)
    for name, cell in cells.items():
        if cell["block"]:
            top.shapes(layers["sram"]).insert(cell["box"])
            # Break a name that doesn't fit the macro's width onto two lines
            lines = [name.replace(".", "/").rsplit("/", 1)[0]]
            if 0.6 * TEXT_MAG * len(lines[0]) > 0.9 * cell["box"].width():
                lines = lines[0].split("/")
            mag = min(TEXT_MAG, 0.9 * cell["box"].width() / (0.6 * max(len(line) for line in lines)))
            for number, line in enumerate(lines):
                y = cell["box"].center().y + (0.5 * (len(lines) - 1) - number) * 1.3 * mag - 0.35 * mag
                write_text(top, layers["ink"], line, cell["box"].left + 0.1 * mag, y, mag)
        elif units[name] in ("clock", "hold"):
            # Clock and hold buffers are small: draw them at least 4 um wide so they show
            box = cell["box"]
            grow = max(0.0, (4.0 - box.width()) / 2)
            top.shapes(layers[units[name]]).insert(box.enlarged(grow, grow))
        else:
            top.shapes(layers[units[name]]).insert(cell["box"])

    entries = [(unit, "%s (%d)" % (label, counts[unit])) for unit, label, _ in UNITS]
    bottom = legend(top, layers, entries, die.right + 60, die.top, "Cells by unit")
    write_text(top, layers["ink"], title, die.left, die.bottom - 1.6 * TEXT_MAG)
    write_text(top, layers["ink"], "Unnamed gates and repair buffers take the unit of most of their neighbours",
               die.left, die.bottom - 2.9 * TEXT_MAG)
    view = new_view()
    view.show_layout(layout, False)
    view.max_hier()
    colors = {unit: color for unit, _, color in UNITS}
    colors.update({"die": 0xf4f4f4, "sram": 0xe8e8e8, "ink": INK})
    style(view, colors, {"die": 0x808080, "sram": 0x404040})
    save(view, top.dbbox())


def congestion():
    die = None
    maps = {}
    if not heatmaps.split():
        raise RuntimeError("no heat maps given")
    for path in heatmaps.split():
        layer_name = path.rsplit("_", 1)[-1].split(".")[0]
        tiles = []
        with open(path) as table:
            rows = csv.reader(table)
            next(rows)
            for row in rows:
                tiles.append([float(value) for value in row])
        if not tiles:
            raise RuntimeError("no tiles in " + path)
        maps[layer_name] = tiles
    extent = pya.DBox()
    for tiles in maps.values():
        for x0, y0, x1, y1, value in tiles:
            extent += pya.DBox(x0, y0, x1, y1)
    macros = []
    if globals().get("cells"):
        die, cells, _ = read_dump(globals()["cells"])
        macros = [cell["box"] for cell in cells.values() if cell["block"]]
        extent += die

    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    names = ["step%d" % index for index in range(len(SCALE))] + ["die", "sram", "ink"]
    layers = {name: layout.layer(pya.LayerInfo(index + 1, 0, name)) for index, name in enumerate(names)}

    # Draw one panel a layer, two panels a row
    gap = 0.08 * extent.width()
    mag = extent.width() / 35
    for index, (layer_name, tiles) in enumerate(sorted(maps.items())):
        shift = pya.DVector((index % 2) * (extent.width() + gap), -(index // 2) * (extent.height() + 2.5 * mag))
        for x0, y0, x1, y1, value in tiles:
            step = next(number for number, (bound, _) in enumerate(SCALE) if value <= bound)
            top.shapes(layers["step%d" % step]).insert(pya.DBox(x0, y0, x1, y1).moved(shift))
        top.shapes(layers["die"]).insert(extent.moved(shift))
        for box in macros:
            top.shapes(layers["sram"]).insert(box.moved(shift))
        # Count the tiles outside the SRAMs
        free = [tile for tile in tiles if not any(box.contains(pya.DPoint((tile[0] + tile[2]) / 2, (tile[1] + tile[3]) / 2))
                                                  for box in macros)]
        full = sum(1 for tile in free if tile[4] >= 99.95)
        mean = sum(tile[4] for tile in free) / len(free)
        write_text(top, layers["ink"], "%s: mean %.0f%%, %d of %d tiles full" % (layer_name, mean, full, len(free)),
                   extent.left + shift.x, extent.top + shift.y + 0.4 * mag, mag)

    lower = 0
    entries = []
    for index, (bound, _) in enumerate(SCALE):
        if bound > 100:
            entries.append(("step%d" % index, "full (100%)"))
        else:
            entries.append(("step%d" % index, "%g to %g%%" % (lower, bound)))
        lower = bound
    legend(top, layers, entries, extent.right * 2 + gap + 60, extent.top + 1.5 * mag, "Tracks in use", mag)
    rows = (len(maps) + 1) // 2
    write_text(top, layers["ink"], title, extent.left,
               extent.bottom - (rows - 1) * (extent.height() + 2.5 * mag) - 1.6 * mag, mag)
    view = new_view()
    view.show_layout(layout, False)
    view.max_hier()
    colors = {"step%d" % index: color for index, (_, color) in enumerate(SCALE)}
    colors.update({"die": None, "sram": 0xd8d8d8, "ink": INK})
    style(view, colors, {"die": 0x808080, "sram": 0x000000})
    save(view, top.dbbox())


def routed():
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs.split()
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.macro_resolution_mode = 1
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_via_geometry = False
    config.produce_lef_pins = False
    config.produce_obstructions = True
    config.obstructions_suffix = ".OBS"

    # Load the design and show the signal layers
    view = new_view()
    view.load_layout(design, options, True)
    view.max_hier()
    entries = [("Metal2", "Metal2", 0x4080ff), ("Metal3", "Metal3", 0x40c040), ("Metal4", "Metal4", 0xe08020),
               ("Metal5", "Metal5 (with supply straps)", 0xc040c0), ("Metal2.OBS", "SRAM (Metal2 obstruction)", 0xd0d0d0)]
    colors = {key: color for key, _, color in entries}

    # Add a legend and the caption beside the die
    layout = view.active_cellview().layout()
    top = view.active_cellview().cell
    die = top.dbbox()
    layers = {"ink": layout.layer(pya.LayerInfo(1000, 0, "ink"))}
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        if name in colors:
            layers[name] = index
    mag = die.width() / 50
    legend(top, layers, [(key, label) for key, label, _ in entries if key in layers], die.right + 0.03 * die.width(),
           die.top, "Layers", mag)
    write_text(top, layers["ink"], title, die.left, die.bottom - 1.6 * mag, mag)
    view.add_missing_layers()

    layer = view.begin_layers()
    while not layer.at_end():
        node = layer.current()
        name = node.source.split("@")[0].split(" ")[0]
        if name == "ink":
            node.fill_color = node.frame_color = INK
            node.dither_pattern = 0
            node.visible = True
        elif name in colors:
            node.fill_color = node.frame_color = colors[name]
            node.dither_pattern = 0 if name.endswith(".OBS") else 1
            node.visible = True
        else:
            node.visible = False
        view.set_layer_properties(layer, node)
        layer.next()
    save(view, top.dbbox())


title = globals().get("title", "")
kind = globals().get("kind", "")
if kind == "congestion":
    congestion()
elif kind == "placed":
    placed_by_unit()
elif kind == "routed":
    routed()
else:
    raise RuntimeError("unknown picture kind " + kind)
