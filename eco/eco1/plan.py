#!/usr/bin/env python3
# Functional patch from two synthesized netlists

import argparse
import hashlib
import json
import random
import re
import sys

from cones import CannotRun, Module, SEQUENTIAL, TIES, register_name

WIDTH = 4096
MASK = (1 << WIDTH) - 1

parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True, help="JSON of the netlist that the layout was built from")
parser.add_argument("--new", required=True, help="JSON of the patched RTL's netlist")
parser.add_argument("--layout", required=True, help="Verilog netlist of the layout")
parser.add_argument("--liberty", required=True, help="Liberty file for the cell functions")
parser.add_argument("--tcl", required=True, help="edit script to write")
parser.add_argument("--report", required=True, help="plan to write, as JSON")
parser.add_argument("--seed", type=int, default=1)
arguments = parser.parse_args()


def say(text):
    print(f"eco1 plan: {text}", flush=True)


# Read the cell functions
def read_functions(path):
    text = open(path).read()
    functions = {}
    cells = list(re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text))
    for number, match in enumerate(cells):
        end = cells[number + 1].start() if number + 1 < len(cells) else len(text)
        body = text[match.end():end]
        pins = list(re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body))
        for index, pin in enumerate(pins):
            stop = pins[index + 1].start() if index + 1 < len(pins) else len(body)
            section = body[pin.end():stop]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", section)
            found = re.search(r"function\s*:\s*\"([^\"]*)\"", section)
            if direction and direction.group(1) == "output" and found:
                python = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                python = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", python)
                functions.setdefault(match.group(1), {})[pin.group(1)] = python
    return functions


FUNCTIONS = read_functions(arguments.liberty)


# Simulate a module from random leaves
# Each leaf gets a value from its name, so that the two netlists see the same values on the same leaves.
class Simulated(Module):
    def leaf_value(self, leaf):
        if leaf == "const:0":
            return 0
        if leaf == "const:1":
            return MASK
        seed = int(hashlib.sha1(f"{arguments.seed}:{leaf}".encode()).hexdigest(), 16)
        return random.Random(seed).getrandbits(WIDTH)

    def value(self, bit):
        if not hasattr(self, "values"):
            self.values = {}
        leaf = self.leaf(bit)
        if leaf is not None:
            return self.leaf_value(leaf)
        if bit in self.values:
            return self.values[bit]
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            _, cell, pin, _ = self.driver[top]
            info = self.cells[cell]
            pending = [b for name, bits in info["connections"].items()
                       if info["port_directions"][name] == "input"
                       for b in bits if self.leaf(b) is None and b not in self.values]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            function = FUNCTIONS.get(info["type"], {}).get(pin)
            if function is None:
                raise CannotRun(f"{self.name}: no function for {info['type']}/{pin}")
            inputs = {name: (self.leaf_value(self.leaf(bits[0])) if self.leaf(bits[0]) is not None
                             else self.values[bits[0]])
                      for name, bits in info["connections"].items()
                      if info["port_directions"][name] == "input"}
            self.values[top] = eval(function, {}, {"v": inputs}) & MASK
        return self.values[bit]

    # Give the leaves that a bit's cone reads
    def support(self, bit):
        if not hasattr(self, "supports"):
            self.supports = {}
        leaf = self.leaf(bit)
        if leaf is not None:
            return frozenset([leaf])
        if bit in self.supports:
            return self.supports[bit]
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.supports:
                stack.pop()
                continue
            _, cell, _, _ = self.driver[top]
            info = self.cells[cell]
            inputs = [b for name, bits in info["connections"].items()
                      if info["port_directions"][name] == "input" for b in bits]
            pending = [b for b in inputs if self.leaf(b) is None and b not in self.supports]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            found = set()
            for b in inputs:
                leaf = self.leaf(b)
                found |= {leaf} if leaf is not None else self.supports[b]
            self.supports[top] = frozenset(found)
        return self.supports[bit]


# Read the layout's instances
layout_cells = {}
for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\(", open(arguments.layout).read(), re.M):
    layout_cells[match.group(2).lstrip("\\")] = match.group(1)
layout_registers = {name.split("$", 1)[0] for name in layout_cells if "$" in name}
say(f"read {len(layout_cells)} instances of the layout {arguments.layout}")


# Name the patch's flops as 1.0's netlist does
# Synthesis merges equal registers and keeps either name, so a flop is matched to 1.0's by any name that its output
# net carries in both netlists.
def flop_names(body):
    aliases = {}
    for net, info in body["netnames"].items():
        for position, bit in enumerate(info["bits"]):
            name = net if len(info["bits"]) == 1 else f"{net}[{position + info.get('offset', 0)}]"
            aliases.setdefault(bit, []).append(name)
    names = {}
    for cell, info in body["cells"].items():
        if SEQUENTIAL.match(info["type"]) and "$" in cell:
            outputs = [bit for pin in ("Q", "Q_N") for bit in info["connections"].get(pin, [])]
            names[cell] = [register_name(cell)] + [name for bit in outputs for name in aliases.get(bit, [])]
    return names


def rename_flops(old_design, new_design):
    renamed = 0
    for module, body in new_design["modules"].items():
        if module not in old_design["modules"] or not body.get("cells"):
            continue
        known = {}
        for cell, names in flop_names(old_design["modules"][module]).items():
            for name in names:
                known.setdefault(name, register_name(cell))
        candidates = flop_names(body)
        cells = {}
        for cell, info in body["cells"].items():
            if cell in candidates and register_name(cell) not in known:
                for name in candidates[cell][1:]:
                    if name in known:
                        cell = known[name] + "$" + cell.split("$", 1)[1]
                        renamed += 1
                        break
            cells[cell] = info
        body["cells"] = cells
    return renamed


old_design = json.load(open(arguments.old))
new_design = json.load(open(arguments.new))
names_of = lambda design: {name for name, body in design["modules"].items() if body.get("cells")
                           and not name.startswith(("sg13g2_", "RM_"))}
old_names = names_of(old_design)
new_names = names_of(new_design)

# Find each module's instance paths
top = "fde"
paths = {top: [""]}
order = [top]
for name in order:
    for cell, info in new_design["modules"][name]["cells"].items():
        if info["type"] in new_names:
            for prefix in paths[name]:
                paths.setdefault(info["type"], []).append(prefix + cell + "/")
            if info["type"] not in order:
                order.append(info["type"])

say(f"renamed {rename_flops(old_design, new_design)} flops of the patch to the names of 1.0")
new = {name: Simulated(name, new_design["modules"][name], new_names) for name in new_names}
old = {name: Simulated(name, old_design["modules"][name], old_names) for name in old_names}
say(f"read {len(old)} modules of {arguments.old} and {len(new)} of {arguments.new}")

module_at = {}
for name in new:
    if name not in paths:
        raise CannotRun(f"module {name} has no instance under {top}")
    for path in paths[name]:
        module_at[path] = name
path_of = {name: paths[name][0] for name in new if len(paths[name]) == 1}


def parent_of(path):
    inner = path[:-1]
    split = inner.rfind("/")
    parent = inner[:split + 1]
    return parent, inner[split + 1:]


def layout_flop(path, register):
    prefix = path + register + "$"
    # Skip the tie cells that the flow names after the flop
    found = [name for name in layout_cells if name.startswith(prefix) and SEQUENTIAL.match(layout_cells[name])]
    if len(found) != 1:
        raise CannotRun(f"found {len(found)} layout flops for {path}{register}")
    return found[0]


# Resolve a leaf or a bit of the 1.0 netlist to a net of the layout
# A net is named by an instance pin of the layout that sits on it, or by a top-level port.
def resolve_leaf(module, path, leaf, copied):
    kind, rest = leaf.split(":", 1)
    if kind == "const":
        return ("tie", path, rest)
    if kind == "reg":
        register, pin = rest.rsplit(":", 1)
        return ("pin", layout_flop(path, register), pin)
    if kind == "port":
        port, index = re.match(r"(.+)\[(\d+)\]$", rest).groups()
        if path == "":
            return ("port", port if len(old[module].ports[port]["bits"]) == 1 else f"{port}[{index}]")
        parent_path, instance = parent_of(path)
        parent = module_at[parent_path]
        # Copy the driver of a unit input that 1.0 lacks from the patched parent
        if port not in old[parent].cells[instance]["connections"]:
            return copy_bit(parent, new[parent].cells[instance]["connections"][port][int(index)])
        bit = old[parent].cells[instance]["connections"][port][int(index)]
        return resolve_old(parent, parent_path, bit, copied)
    if kind == "inst":
        cell, pin = rest.rsplit(":", 1)
        port, index = re.match(r"(.+)\[(\d+)\]$", pin).groups()
        kind_of_cell = new[module].cells[cell]["type"]
        if kind_of_cell in new:
            child_path = path + cell + "/"
            key = (kind_of_cell, f"port:{port}[{index}]")
            if key in copied:
                return copied[key]
            child = old[kind_of_cell]
            return resolve_old(kind_of_cell, child_path, child.ports[port]["bits"][int(index)], copied)
        width = len(new[module].cells[cell]["connections"][port])
        return ("pin", path + cell, port if width == 1 else f"{port}[{index}]")
    raise CannotRun(f"unknown leaf {leaf}")


def resolve_old(module, path, bit, copied):
    netlist = old[module]
    leaf = netlist.leaf(bit)
    if leaf is not None:
        if leaf.startswith("inst:"):
            cell = leaf.split(":")[1]
            kind_of_cell = netlist.cells[cell]["type"]
            if kind_of_cell in old:
                port, index = re.match(r"inst:[^:]+:(.+)\[(\d+)\]$", leaf).groups()
                key = (kind_of_cell, f"port:{port}[{index}]")
                if key in copied:
                    return copied[key]
                return resolve_old(kind_of_cell, path + cell + "/", old[kind_of_cell].ports[port]["bits"][int(index)],
                                   copied)
        return resolve_leaf(module, path, leaf, copied)
    _, cell, pin, _ = netlist.driver[bit]
    name = path + cell
    if name in layout_cells:
        return ("pin", name, pin)
    info = netlist.cells[cell]
    if info["type"].startswith("sg13g2_buf_"):
        return resolve_old(module, path, info["connections"]["A"][0], copied)
    raise CannotRun(f"{name} of the 1.0 netlist is not in the layout")


# Find the changed roots
# A root is a flop, gate, macro or unit input, or a unit output. It changed when its value on the random leaves or
# the leaves of its cone differ from 1.0's.
changed = {}
for module in order:
    if module not in path_of:
        continue
    before = old[module].roots() if module in old else {}
    after = new[module].roots()
    for key, (cell, pin, index, bit) in after.items():
        if key not in before:
            if key.startswith("reg:"):
                raise CannotRun(f"{module}: new register {key}; this plan adds no flop")
            changed[(module, key)] = (cell, pin, index, bit)
        elif (new[module].value(bit) != old[module].value(before[key][3])
              or new[module].support(bit) != old[module].support(before[key][3])):
            changed[(module, key)] = (cell, pin, index, bit)
    gone = [key for key in before if key not in after]
    if gone:
        raise CannotRun(f"{module}: roots of 1.0 gone in the patch: {gone[:5]}")
say(f"{len(changed)} roots changed: " + ", ".join(f"{path_of[m]}{k}" for m, k in changed))

# Index 1.0's nets by value for the cut points
index = {}
for module in path_of:
    netlist = old[module]
    table = {}
    for cell, info in netlist.cells.items():
        if netlist.is_boundary(cell) or netlist.is_tie(cell):
            continue
        if path_of[module] + cell not in layout_cells:
            continue
        for pin, bits in info["connections"].items():
            if info["port_directions"][pin] == "output":
                value = netlist.value(bits[0])
                if value not in (0, MASK):
                    table.setdefault(value, []).append((("pin", path_of[module] + cell, pin), bits[0]))
    index[module] = table

# Copy the changed cones
# A cone is copied back to the leaves, or to a net of 1.0 that the layout already holds, or to an inverter of one.
# Sign-off's equivalence check proves the result.
cells = {}
nets = {}
copied = {}


def new_net(module, bit):
    key = (module, bit)
    if key not in nets:
        nets[key] = f"eco1_net_{len(nets)}"
    return ("new", nets[key])


# Find a net of 1.0 to cut a cone at
# A match needs the same value on every random leaf and the same leaves in its cone, so that a net which differs only
# in a case that the random values never hit, such as a wide compare, is not taken for the patch's net.
def cut_point(module, value, support):
    for reference, bit in index[module].get(value, []):
        if old[module].support(bit) == support:
            return reference
    return None


def copy_bit(module, bit):
    netlist = new[module]
    leaf = netlist.leaf(bit)
    if leaf is not None:
        return resolve_leaf(module, path_of[module], leaf, copied)
    value = netlist.value(bit)
    support = netlist.support(bit)
    same = cut_point(module, value, support)
    if same is not None:
        return same
    key = (module, bit)
    if key in nets:
        return ("new", nets[key])
    opposite = cut_point(module, value ^ MASK, support)
    if opposite is not None:
        reference = new_net(module, bit)
        name = f"{path_of[module]}eco1_{len(cells)}"
        cells[name] = {"master": "sg13g2_inv_1", "pins": {"Y": reference, "A": opposite}}
        return reference
    # Pass through a buffer of synthesis, since the stage buffers the new nets by their own load
    _, cell, pin, _ = netlist.driver[bit]
    info = netlist.cells[cell]
    if info["type"].startswith("sg13g2_buf_"):
        return copy_bit(module, info["connections"]["A"][0])
    reference = new_net(module, bit)
    name = f"{path_of[module]}eco1_{len(cells)}"
    cells[name] = {"master": info["type"], "pins": {pin: reference}}
    for input_pin, bits in info["connections"].items():
        if info["port_directions"][input_pin] == "input":
            cells[name]["pins"][input_pin] = copy_bit(module, bits[0])
    return reference


edits = []
for module in reversed(order):
    if module not in path_of:
        continue
    for (owner, key), (cell, pin, position, bit) in changed.items():
        if owner != module or not key.startswith("port:"):
            continue
        copied[(module, key)] = copy_bit(module, bit)

# Move the outside loads of a changed unit output that 1.0 has already
# Its readers of 1.0 outside the unit keep their cones, since their random values do not change with it.
for (module, key), (cell, pin, position, bit) in changed.items():
    if not key.startswith("port:") or path_of[module] == "":
        continue
    port, number = re.match(r"port:(.+)\[(\d+)\]$", key).groups()
    if port not in old[module].ports:
        continue
    previous = resolve_old(module, path_of[module], old[module].ports[port]["bits"][int(number)], {})
    edits.append({"kind": "outside", "inside": path_of[module], "previous": previous, "port": key[5:],
                  "net": copied[(module, key)]})

for (module, key), (cell, pin, position, bit) in changed.items():
    if key.startswith("port:"):
        continue
    source = copy_bit(module, bit)
    netlist = new[module]
    kind = netlist.cells[cell]["type"]
    path = path_of[module]
    if SEQUENTIAL.match(kind):
        target = layout_flop(path, register_name(cell)) if "$" in cell else path + cell
        edits.append({"kind": "pin", "instance": target, "pin": pin, "net": source})
    elif kind in new:
        port = pin if len(netlist.cells[cell]["connections"][pin]) == 1 else f"{pin}[{position}]"
        previous = (resolve_old(kind, path + cell + "/", old[kind].ports[pin]["bits"][position], {})
                    if pin in old[kind].ports else None)
        edits.append({"kind": "loads", "inside": path + cell + "/", "previous": previous, "port": port,
                      "net": source})
    else:
        width = len(netlist.cells[cell]["connections"][pin])
        edits.append({"kind": "pin", "instance": path + cell, "pin": pin if width == 1 else f"{pin}[{position}]",
                      "net": source})

say(f"{len(cells)} cells to add, {len(nets)} new nets, {len(edits)} edits")
for edit in edits:
    say(f"edit {edit}")

# Write the edit script
ties = sorted({reference[1:] for cell in cells.values() for reference in cell["pins"].values()
               if reference[0] == "tie"} | {edit["net"][1:] for edit in edits if edit["net"][0] == "tie"})


def tcl_net(reference):
    kind = reference[0]
    if kind == "new":
        return f"$eco1_nets({reference[1]})"
    if kind == "pin":
        return f"[eco1_pin_net {{{reference[1]}}} {reference[2]}]"
    if kind == "port":
        return f"[eco1_port_net {{{reference[1]}}}]"
    if kind == "tie":
        return f"$eco1_ties({reference[1]}{reference[2]})"
    raise CannotRun(f"unknown net reference {reference}")


lines = ["# Edits of ECO 1, written by eco/eco1/plan.py", ""]
lines.append("# Find the nets of the layout before any edit")
lookups = {}
for cell in cells.values():
    for reference in cell["pins"].values():
        if reference[0] in ("pin", "port"):
            lookups[reference] = None
for edit in edits:
    if edit["net"][0] in ("pin", "port"):
        lookups[edit["net"]] = None
    if edit["kind"] in ("loads", "outside") and edit["previous"] is not None:
        lookups[edit["previous"]] = None
for number, reference in enumerate(lookups):
    lookups[reference] = f"eco1_found({number})"
    lines.append(f"set eco1_found({number}) {tcl_net(reference)}")


def tcl_ref(reference):
    if reference in lookups:
        return f"${lookups[reference]}"
    return tcl_net(reference)


lines += ["", "# Create the new nets and cells"]
for name in sorted(set(nets.values()), key=lambda text: int(text.rsplit("_", 1)[1])):
    lines.append(f"set eco1_nets({name}) [odb::dbNet_create $block {name}]")
for tie in ties:
    lines.append(f"eco1_tie {{{tie[0]}}} {tie[1]}")
for name, cell in cells.items():
    pins = " ".join(f"{pin} {tcl_ref(reference)}" for pin, reference in sorted(cell["pins"].items()))
    lines.append(f"eco1_cell {{{name}}} {cell['master']} [list {pins}]")
lines += ["", "# Move the changed roots onto the new logic"]
for edit in edits:
    if edit["kind"] == "pin":
        lines.append(f"eco1_move_pin {{{edit['instance']}}} {edit['pin']} {tcl_ref(edit['net'])}")
    elif edit["kind"] == "outside":
        lines.append(f"eco1_move_outside_loads {tcl_ref(edit['previous'])} {{{edit['inside']}}} {tcl_ref(edit['net'])}")
    else:
        # Skip a unit input that 1.0 lacks, since its only loads are new cells already on the net
        if edit["previous"] is None:
            say(f"new unit input {edit['inside']}{edit['port']}: loads are new cells")
            continue
        lines.append(f"eco1_move_loads {tcl_ref(edit['previous'])} {{{edit['inside']}}} {tcl_ref(edit['net'])}")
open(arguments.tcl, "w").write("\n".join(lines) + "\n")

json.dump({"changed": [path_of[m] + k for m, k in changed], "cells": cells,
           "edits": edits, "ties": ties}, open(arguments.report, "w"), indent=1, default=str)
say(f"wrote {arguments.tcl} and {arguments.report}")
