#!/usr/bin/env python3
# Stricter antenna report by net class

import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.rdb as rdb

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--dump", required=True)
parser.add_argument("--cells", required=True)
parser.add_argument("--margin", type=float, default=1.1)
parser.add_argument("--summary", required=True)
args = parser.parse_args()

CLASSES = [
    ("sram_input", "SRAM inputs (gates inside)"),
    ("macro_edge", "nets across an SRAM edge"),
    ("clock", "clock"),
    ("signal", "other signal"),
]

# Cumulative ratio of each rule's layer step
STEPS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
         "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
         "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
         "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}


def fail(message):
    print("antenna strict: FAIL: " + message)
    sys.exit(1)


# Read the cells and their pins' nets
dbu = None
cells = {}
nets = collections.defaultdict(list)
with open(args.dump) as dump:
    for line in dump:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "dbu":
            dbu = float(fields[1])
        elif fields[0] == "die":
            continue
        elif fields[0] == "inst":
            name, master, block, orient = fields[1:5]
            box = [int(value) / dbu for value in fields[5:9]]
            cells[name] = {"master": master, "block": block == "1", "orient": orient, "box": box, "pins": {}}
        elif fields[0] == "pin":
            name, pin, direction, net, kind = fields[1:6]
            cells[name]["pins"][pin] = net
            nets[net].append((name, pin, direction, kind))
        else:
            fail("unknown line in %s: %s" % (args.dump, line.strip()))
if dbu is None or not cells:
    fail("no cells in " + args.dump)
print("antenna strict: %d cells, %d nets from %s" % (len(cells), len(nets), args.dump))

# Class of each net
# A net that reaches an SRAM pin crosses the macro edge. Gates inside an SRAM are classed by cell below.
net_class = {}
for net, pins in nets.items():
    if any(cells[name]["block"] for name, _, _, _ in pins):
        net_class[net] = "macro_edge"
    elif any(kind == "CLOCK" for _, _, _, kind in pins):
        net_class[net] = "clock"
    else:
        net_class[net] = "signal"

# Index the cells on a grid
BIN = 20.0
grid = collections.defaultdict(list)
for name, cell in cells.items():
    left, bottom, right, top = cell["box"]
    for column in range(int(left // BIN), int(right // BIN) + 1):
        for row in range(int(bottom // BIN), int(top // BIN) + 1):
            grid[column, row].append(name)


def cell_at(x, y):
    found = [name for name in grid.get((int(x // BIN), int(y // BIN)), [])
             if cells[name]["box"][0] < x < cells[name]["box"][2] and cells[name]["box"][1] < y < cells[name]["box"][3]]
    # Abutting boxes share edges only, so a point inside one box is inside exactly one cell
    return found[0] if len(found) == 1 else None


# Map each standard cell's gates to its pins
# A gate belongs to the pin label on the Metal1 shape that its poly reaches through a contact.
library = db.Layout()
library.read(args.cells)
layers = {key: library.find_layer(*key) for key in [(1, 0), (5, 0), (6, 0), (8, 0), (8, 25)]}
gate_maps = {}


def gate_map(master):
    if master in gate_maps:
        return gate_maps[master]
    cell = library.cell(master)
    if cell is None:
        fail("cell %s is not in %s" % (master, args.cells))

    def region(key):
        return db.Region(cell.begin_shapes_rec(layers[key])) if layers[key] is not None else db.Region()

    poly = region((5, 0)).merged()
    contacts = region((6, 0))
    metal = region((8, 0)).merged()
    labels = []
    if layers[(8, 25)] is not None:
        for shape in cell.shapes(layers[(8, 25)]).each():
            if shape.is_text():
                labels.append((shape.text.string, db.Point(shape.text.x, shape.text.y)))
    entries = []
    for gate in (region((1, 0)) & region((5, 0))).each():
        # Follow poly and Metal1 through contacts until the shapes stop growing
        strips = poly.interacting(db.Region(gate))
        shapes = db.Region()
        while True:
            grown = metal.interacting(contacts.interacting(strips))
            strips = poly.interacting(contacts.interacting(grown)) + strips
            if grown.count() == shapes.count():
                break
            shapes = grown
        pins = {text for text, point in labels if any(polygon.inside(point) for polygon in shapes.each())}
        entries.append((gate, pins))
    gate_maps[master] = entries
    return entries


def pin_at(name, x, y):
    cell = cells[name]
    left, bottom, right, top = cell["box"]
    orient = cell["orient"]
    if orient not in ("R0", "MX", "MY", "R180"):
        fail("orientation %s of %s is not handled" % (orient, name))
    local_x = right - x if orient in ("MY", "R180") else x - left
    local_y = top - y if orient in ("MX", "R180") else y - bottom
    point = db.Point(round(local_x * 1000), round(local_y * 1000))
    for gate, pins in gate_map(cell["master"]):
        if gate.inside(point) and len(pins) == 1:
            return next(iter(pins))
    return None


# Read the report
report = rdb.ReportDatabase("")
try:
    report.load(args.report)
except Exception as error:
    fail("cannot read %s: %s" % (args.report, error))
categories = {category.rdb_id(): category for category in report.each_category()}
top_cells = [cell for cell in report.each_cell() if not any(True for _ in cell.each_reference())]
if len(top_cells) > 1:
    fail("%d top cells in %s" % (len(top_cells), args.report))


# Place an item of a subcell, such as an SRAM, at each of its instances
def placements(cell_id):
    cell = report.cell_by_id(cell_id)
    references = list(cell.each_reference())
    if not references:
        return [db.DCplxTrans()]
    return [parent * reference.trans for reference in references
            for parent in placements(reference.parent_cell_id)]


if not any(category.name().startswith("Ant.b_") for category in categories.values()):
    fail("no Ant.b rule in " + args.report)
print("antenna strict: %d rules, %d items in %s" % (len(categories), report.num_items(), args.report))

rule_items = collections.Counter()
rule_limit = {}
for category in categories.values():
    match = re.search(r"[:=]\s*([0-9.]+?)\.?\s*$", category.description)
    rule_limit[category.name()] = float(match.group(1)) if match else None
    rule_items[category.name()] = 0

# Judge each violation
# An item whose gate, pin or ratio can't be found fails, as does any rule without a ratio (diode size and wells).
worst = {}
problems = []
for item in report.each_item():
    rule = categories[item.category_id()].name()
    rule_items[rule] += 1
    shape = None
    values = {}
    for value in item.each_value():
        if value.is_polygon():
            shape = value.polygon()
        elif value.is_box():
            shape = db.DPolygon(value.box())
        elif value.is_float():
            tag = report.tag_name(value.tag_id)
            values[tag.lstrip("#")] = value.float()
    if shape is None:
        problems.append("%s: item without a shape" % rule)
        continue
    step = rule.split("_", 1)[1] if "_" in rule else None
    ratio = values.get(STEPS.get(step, ""))
    limit = rule_limit.get(rule)
    for trans in placements(item.cell_id()):
        center = trans * shape.bbox().center()
        if ratio is None or limit is None:
            problems.append("%s at (%.2f, %.2f): no ratio or limit" % (rule, center.x, center.y))
            continue
        name = cell_at(center.x, center.y)
        if name is None:
            problems.append("%s at (%.2f, %.2f): no cell" % (rule, center.x, center.y))
            continue
        if cells[name]["block"]:
            key = ("%s gate at (%.2f, %.2f)" % (name, center.x, center.y), "inside the macro")
            kind = "sram_input"
        else:
            pin = pin_at(name, center.x, center.y)
            if pin is None or pin not in cells[name]["pins"]:
                problems.append("%s at (%.2f, %.2f): no pin of %s (%s)" % (rule, center.x, center.y, name,
                                                                            cells[name]["master"]))
                continue
            key = (cells[name]["pins"][pin], "%s/%s" % (name, pin))
            kind = net_class[key[0]]
        family = rule.split("_")[0]
        entry = worst.setdefault((family, key[0]), {"ratio": 0.0, "limit": limit, "class": kind, "where": key[1],
                                                    "rule": rule, "pins": set()})
        entry["pins"].add(key[1])
        if ratio > entry["ratio"]:
            entry.update(ratio=ratio, rule=rule, where=key[1])

# Summarize by rule and by class
lines = ["rule              items"]
for rule in sorted(rule_items):
    if rule_items[rule]:
        lines.append("%-17s %5d" % (rule, rule_items[rule]))
lines.append("rules with items: %d of %d" % (sum(1 for count in rule_items.values() if count), len(rule_items)))
lines.append("")
lines.append("%-28s %5s %7s %7s %9s  %s" % ("class", "nets", "listed", "failed", "worst", "worst net"))
for kind, title in CLASSES:
    entries = [(net, entry) for (family, net), entry in worst.items() if entry["class"] == kind]
    listed = [entry for _, entry in entries if entry["ratio"] <= entry["limit"] * args.margin]
    failed = [entry for _, entry in entries if entry["ratio"] > entry["limit"] * args.margin]
    top = max(entries, key=lambda pair: pair[1]["ratio"] / pair[1]["limit"], default=None)
    lines.append("%-28s %5d %7d %7d %9s  %s" % (
        title, len(entries), len(listed), len(failed),
        "%.1f" % top[1]["ratio"] if top else "-",
        "%s (%s, %s)" % (top[0], top[1]["where"], top[1]["rule"]) if top else "-"))
lines.append("")
lines.append("%-9s %-9s %-12s %-16s %s" % ("ratio", "limit", "class", "rule", "net and gate"))
for (family, net), entry in sorted(worst.items(), key=lambda pair: -pair[1]["ratio"] / pair[1]["limit"]):
    lines.append("%-9.1f %-9.1f %-12s %-16s %s %s (%d pins)" % (
        entry["ratio"], entry["limit"], entry["class"], entry["rule"], net, entry["where"], len(entry["pins"])))
for problem in problems:
    lines.append("unresolved: " + problem)

with open(args.summary, "w") as summary:
    summary.write("\n".join(lines) + "\n")
print("\n".join(lines[:40]))
if len(lines) > 40:
    print("antenna strict: %d more lines in %s" % (len(lines) - 40, args.summary))

failed = [entry for entry in worst.values() if entry["ratio"] > entry["limit"] * args.margin]
if problems:
    fail("%d items not resolved" % len(problems))
if failed:
    fail("%d nets above %.0f%% of their limit" % (len(failed), 100 * args.margin))
print("antenna strict: PASS, %d nets listed up to %.0f%% of their limit" % (len(worst), 100 * args.margin))
