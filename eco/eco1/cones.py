#!/usr/bin/env python3
# Netlist modules for the ECO plan

import re

SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[hl]|s?lgcp|sighold)")
TIES = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}


class CannotRun(Exception):
    pass


def register_name(cell):
    return cell.split("$", 1)[0]


class Module:
    def __init__(self, name, body, modules):
        self.name = name
        self.cells = body["cells"]
        self.ports = body["ports"]
        self.modules = modules
        self.driver = {}
        self.loads = {}
        for port, info in self.ports.items():
            if info["direction"] == "input":
                for index, bit in enumerate(info["bits"]):
                    self.driver[bit] = ("port", port, index)
        for cell, info in self.cells.items():
            for pin, bits in info["connections"].items():
                direction = info["port_directions"].get(pin)
                if direction is None:
                    raise CannotRun(f"{name}: no direction for {cell}/{pin} ({info['type']})")
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if direction == "output":
                        self.driver[bit] = ("cell", cell, pin, index)
                    else:
                        self.loads.setdefault(bit, []).append((cell, pin, index))
        self.memo = {}

    # Tell boundary cells from logic
    def is_boundary(self, cell):
        kind = self.cells[cell]["type"]
        return kind in self.modules or kind.startswith("RM_") or bool(SEQUENTIAL.match(kind))

    def is_tie(self, cell):
        return self.cells[cell]["type"] in TIES

    # Name the leaf that drives a bit
    def leaf(self, bit):
        if isinstance(bit, str):
            return "const:" + bit
        source = self.driver.get(bit)
        if source is None:
            return "undriven"
        if source[0] == "port":
            return f"port:{source[1]}[{source[2]}]"
        _, cell, pin, index = source
        if self.is_tie(cell):
            return "const:" + TIES[self.cells[cell]["type"]]
        if self.is_boundary(cell):
            kind = self.cells[cell]["type"]
            if SEQUENTIAL.match(kind):
                return f"reg:{register_name(cell)}:{pin}"
            return f"inst:{cell}:{pin}[{index}]"
        return None

    # Give every cone root
    def roots(self):
        found = {}
        for cell, info in self.cells.items():
            if not self.is_boundary(cell):
                continue
            kind = info["type"]
            key = f"reg:{register_name(cell)}" if SEQUENTIAL.match(kind) else f"inst:{cell}"
            for pin, bits in info["connections"].items():
                if info["port_directions"][pin] != "input":
                    continue
                for index, bit in enumerate(bits):
                    found[f"{key}:{pin}[{index}]"] = (cell, pin, index, bit)
        for port, info in self.ports.items():
            if info["direction"] == "output":
                for index, bit in enumerate(info["bits"]):
                    found[f"port:{port}[{index}]"] = (None, port, index, bit)
        return found
