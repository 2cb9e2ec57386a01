#!/usr/bin/env python3
# Current density in the power grid against the technology LEF's DC limits

import argparse
import collections
import csv
import math
import os
import re
import shutil
import subprocess
from pathlib import Path

from own_check import ROOT, CannotRun, Check, run_main

RESULTS = ROOT / "build/flow/results/ihp-sg13g2/fde/base"
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                  "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
BIN_UM = 20.0
EDGE_UM = 0.0005

# The solver merges nodes closer than about a track pitch, so a via's nodes can sit beside its cuts.
VIA_REACH_UM = 2.0

parser = argparse.ArgumentParser()
parser.add_argument("--odb", default=str(RESULTS / "6_final.odb"))
parser.add_argument("--ir", default=str(ROOT / "build/signoff-full/ir"), help="the sign-off run's ir folder")
parser.add_argument("--lef", default=None, help="technology LEF; default the platform's")
parser.add_argument("--out", default=str(ROOT / "build/own/power_grid_em"))
arguments = parser.parse_args()
check = Check("power_grid_em", ["grid_current_density"])


def read_limits(lef):
    """{layer: (type, limit, cut width)}, with limits in mA per um of width or per cut."""
    limits = {}
    layer = None
    for number, line in enumerate(lef.read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer = {"name": words[1], "type": None, "limit": None, "width": None}
        elif layer and words[0] == "END" and len(words) == 2 and words[1] == layer["name"]:
            limits[layer["name"]] = layer
            layer = None
        elif layer and words[0] == "TYPE":
            layer["type"] = words[1]
        elif layer and words[0] == "WIDTH" and layer["width"] is None and len(words) >= 2:
            layer["width"] = float(words[1])
        elif layer and words[0] == "DCCURRENTDENSITY":
            if not re.fullmatch(r"DCCURRENTDENSITY AVERAGE [0-9.eE+-]+ ;", " ".join(words)):
                raise CannotRun(f"{lef}:{number}: only a single DCCURRENTDENSITY AVERAGE value is read: {line.strip()}")
            layer["limit"] = float(words[2])
    return {name: layer for name, layer in limits.items() if layer["type"] in ("ROUTING", "CUT")}


class Bins:
    """Rectangles of one layer, binned for lookup by point or segment."""

    def __init__(self):
        self.bins = collections.defaultdict(list)

    def keys(self, x0, y0, x1, y1):
        for bx in range(math.floor(x0 / BIN_UM), math.floor(x1 / BIN_UM) + 1):
            for by in range(math.floor(y0 / BIN_UM), math.floor(y1 / BIN_UM) + 1):
                yield bx, by

    def add(self, box, value):
        for key in self.keys(*box):
            self.bins[key].append((box, value))

    def near(self, x0, y0, x1, y1):
        seen = set()
        for key in self.keys(x0, y0, x1, y1):
            for box, value in self.bins.get(key, ()):
                if id(box) not in seen:
                    seen.add(id(box))
                    yield box, value


def crossing_width(bins, horizontal, fixed, low, high):
    """The narrowest cross-section along a straight segment, from the widest shape over each piece of it.

    Shapes that only abut side by side are not added up, so the width can only come out too small. None where a
    piece of the segment lies on no shape."""
    if horizontal:
        found = [(box[0], box[2], box[3] - box[1]) for box, _ in bins.near(low, fixed, high, fixed)
                 if box[1] - EDGE_UM <= fixed <= box[3] + EDGE_UM and box[0] < high and box[2] > low]
    else:
        found = [(box[1], box[3], box[2] - box[0]) for box, _ in bins.near(fixed, low, fixed, high)
                 if box[0] - EDGE_UM <= fixed <= box[2] + EDGE_UM and box[1] < high and box[3] > low]
    points = sorted({low, high, *(start for start, _, _ in found if low < start < high),
                     *(end for _, end, _ in found if low < end < high)})
    narrowest = math.inf
    for start, end in zip(points, points[1:]):
        middle = (start + end) / 2
        widths = [width for first, last, width in found if first - EDGE_UM <= middle <= last + EDGE_UM]
        if not widths:
            return None
        narrowest = min(narrowest, max(widths))
    return narrowest if narrowest < math.inf else None


def dump_grid(out):
    table = out / "grid.tsv"
    log = out / "grid.log"
    environment = dict(os.environ, GRID_ODB=str(Path(arguments.odb).resolve()), GRID_OUT=str(table))
    check.say(f"writing the supply shapes of {arguments.odb}, log {log}")
    with open(log, "w") as stream:
        try:
            result = subprocess.run(["openroad", "-no_init", "-threads", "4", "-exit", str(ROOT / "scripts/power_grid_em.tcl")],
                                    stdout=stream, stderr=subprocess.STDOUT, env=environment, timeout=1800)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"the shape dump timed out, see {log}")
    if result.returncode != 0 or not table.exists():
        raise CannotRun(f"the shape dump failed (exit {result.returncode}), see {log}")
    nets = {}
    for number, line in enumerate(table.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "net" and len(fields) == 3:
            nets[fields[1]] = {"shapes": collections.defaultdict(Bins), "cuts": collections.defaultdict(list)}
        elif fields[0] == "shape" and len(fields) == 7:
            nets[fields[1]]["shapes"][fields[2]].add(tuple(map(float, fields[3:])), None)
        elif fields[0] == "cut" and len(fields) == 8:
            nets[fields[1]]["cuts"][int(fields[2])].append((fields[3], tuple(map(float, fields[4:]))))
        else:
            raise CannotRun(f"{table}:{number} is not a shape row: {line!r}")
    return nets


def via_groups(net, limits):
    """Bins of each via's cuts by cut layer: (bounding box, cut count, via index)."""
    groups = collections.defaultdict(Bins)
    # A layer without WIDTH in the LEF takes its smallest cut as the size of one cut.
    sizes = collections.defaultdict(list)
    for cuts in net["cuts"].values():
        for layer, box in cuts:
            sizes[layer].append(max(box[2] - box[0], box[3] - box[1]))
    for index, cuts in net["cuts"].items():
        by_layer = collections.defaultdict(list)
        for layer, box in cuts:
            width = limits.get(layer, {}).get("width") or min(sizes[layer])
            if max(box[2] - box[0], box[3] - box[1]) > 1.01 * width:
                raise CannotRun(f"a {layer} cut of {box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um is larger than one cut")
            by_layer[layer].append(box)
        for layer, boxes in by_layer.items():
            outline = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
            groups[layer].add(outline, (len(boxes), (index, layer)))
    return groups


def judge_net(name, net, limits, cut_between, current_file, voltage_file):
    check.say(f"{name}: reading {current_file}")
    groups = via_groups(net, limits)
    worst = {}
    via_current = collections.defaultdict(float)
    via_cuts = {}
    counts = collections.Counter()
    unplaced = []
    with open(current_file, newline="") as stream:
        rows = csv.reader(stream)
        if next(rows, None) != CURRENT_HEADER:
            raise CannotRun(f"{current_file} does not start with the header {','.join(CURRENT_HEADER)}")
        for number, row in enumerate(rows, 2):
            try:
                layer0, x0, y0, layer1, x1, y1, amperes = row
                x0, y0, x1, y1, amperes = map(float, (x0, y0, x1, y1, amperes))
            except ValueError:
                raise CannotRun(f"{current_file}:{number} is not a segment row: {row}")
            milliamperes = abs(amperes) * 1e3
            if layer0 != layer1:
                # Via between adjacent layers: add its current to the nearest via of that cut layer
                cut = cut_between.get((layer0, layer1)) or cut_between.get((layer1, layer0))
                if cut is None:
                    raise CannotRun(f"{current_file}:{number} joins {layer0} and {layer1}, which no cut layer joins")
                x, y = (x0 + x1) / 2, (y0 + y1) / 2
                nearest = None
                for box, (cuts, key) in groups[cut].near(x - VIA_REACH_UM, y - VIA_REACH_UM, x + VIA_REACH_UM, y + VIA_REACH_UM):
                    distance = math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))
                    if distance <= VIA_REACH_UM and (nearest is None or distance < nearest[0]):
                        nearest = (distance, cuts, key)
                if nearest is None:
                    unplaced.append(f"{cut} at ({x:.2f}, {y:.2f})")
                    continue
                via_current[nearest[2]] += milliamperes
                via_cuts[nearest[2]] = (nearest[1], x, y)
                counts["via rows"] += 1
            elif x0 == x1 and y0 == y1:
                counts["zero-length rows"] += 1
            elif x0 != x1 and y0 != y1:
                # A slanted row joins a cell's pin node to the grid, and is no wire
                counts["pin connections"] += 1
            else:
                horizontal = y0 == y1
                fixed = y0 if horizontal else x0
                low, high = sorted((x0, x1) if horizontal else (y0, y1))
                width = crossing_width(net["shapes"][layer0], horizontal, fixed, low, high)
                if width is None:
                    unplaced.append(f"{layer0} from ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})")
                    continue
                density = milliamperes / width
                counts["wire rows"] += 1
                if density > worst.get(layer0, (-1,))[0]:
                    worst[layer0] = (density, f"{milliamperes:.4g} mA over {width:.3f} um at ({x0:.2f}, {y0:.2f})")
    for key, total in via_current.items():
        cuts, x, y = via_cuts[key]
        per_cut = total / cuts
        layer = key[1]
        if per_cut > worst.get(layer, (-1,))[0]:
            worst[layer] = (per_cut, f"{total:.4g} mA over {cuts} cuts at ({x:.2f}, {y:.2f})")
    check.say(f"{name}: {', '.join(f'{count} {kind}' for kind, count in sorted(counts.items()))}")
    check.item(not unplaced, f"{name}: every wire and via row lies on the layout's shapes "
               f"({len(unplaced)} do not{': ' + '; '.join(unplaced[:5]) if unplaced else ''})")
    if not worst:
        raise CannotRun(f"{current_file} holds no wire or via row")
    for layer in sorted(worst, key=lambda layer: list(limits).index(layer)):
        value, where = worst[layer]
        limit = limits[layer]["limit"]
        if limit is None:
            check.item(False, f"{name}/{layer}: the LEF gives no DCCURRENTDENSITY ({value:.4g} found)")
            continue
        unit = "mA/um" if limits[layer]["type"] == "ROUTING" else "mA per cut"
        check.item(value <= limit, f"{name}/{layer}: {value:.4g} {unit}, {100 * value / limit:.1f}% of {limit:g}, {where}",
                   "grid_current_density")

    # Note the drop at the pins, which the sign-off run itself judges
    with open(voltage_file, newline="") as stream:
        rows = csv.reader(stream)
        if next(rows, None) != VOLTAGE_HEADER:
            raise CannotRun(f"{voltage_file} does not start with the header {','.join(VOLTAGE_HEADER)}")
        volts = [float(row[5]) for row in rows]
    if not volts:
        raise CannotRun(f"{voltage_file} holds no pin")
    check.say(f"{name}: pin voltages {min(volts):.4f} to {max(volts):.4f} V over {len(volts)} pins "
              "(the drop itself is judged by the sign-off run's ir check)")


def body():
    odb = Path(arguments.odb)
    ir = Path(arguments.ir)
    lef = Path(arguments.lef) if arguments.lef else \
        Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
    for path in (odb, ir, lef):
        if not path.exists():
            raise CannotRun(f"no {path}")
    if shutil.which("openroad") is None:
        raise CannotRun("openroad is not on PATH")
    out = Path(arguments.out).resolve()
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # Read the limits and the grid
    limits = read_limits(lef)
    check.say("limits from " + str(lef) + ": " + ", ".join(f"{name} {layer['limit']:g}" for name, layer in limits.items()
                                                           if layer["limit"] is not None))
    names = list(limits)
    cut_between = {}
    for index, name in enumerate(names):
        if limits[name]["type"] == "CUT" and 0 < index < len(names) - 1:
            cut_between[(names[index - 1], names[index + 1])] = name
    nets = dump_grid(out)
    if not nets:
        raise CannotRun(f"{odb} has no supply net")

    # Judge each supply net's segments and vias
    for name, net in nets.items():
        stem = re.sub(r"[^\w.!-]", "_", name)
        current_file = ir / f"{stem}.current.csv"
        voltage_file = ir / f"{stem}.voltage.csv"
        for path in (current_file, voltage_file):
            if not path.exists():
                raise CannotRun(f"no {path}; the sign-off run's ir check must run on {name}")
        judge_net(name, net, limits, cut_between, current_file, voltage_file)


run_main(check, body)
