#!/usr/bin/env python3
# Force targets of the state registers

import argparse
import re
import sys
from pathlib import Path

# Bit meanings of the one-hot phase registers, as Yosys numbers them in the 1.0 netlist
UNITS = {
    "scaler": {
        "instance": "u_scaler",
        "module": "fde_scaler",
        "bits": 9,
        "names": ["IDLE", "DONE", "LAST_WORD", "DIVIDE_WIDTH", "LINE", "LEVEL", "DIVIDE_HEIGHT", "SUBTRACT", "BEATS"],
        "required": list(range(1, 9)),
    },
    "gradient": {
        "instance": "u_gradient",
        "module": "fde_gradient",
        "bits": 3,
        "names": ["SETUP", "DRAIN", "COLUMNS"],
        "required": [0, 1, 2],
    },
}

# Binary counts and flags that the run forces, and registers that it only reads to find its moments
# Each is one plain flip-flop a bit in the netlists, named register[i]$_DFF... after the RTL.
REGISTERS = {
    "scaler.credit": ("u_scaler", "fde_scaler", "credit", 4),
    "scaler.queue_count": ("u_scaler", "fde_scaler", "queue_count", 4),
    "scaler.line": ("u_scaler", "fde_scaler", "line", 8),
    "scaler.beat": ("u_scaler", "fde_scaler", "beat", 8),
    "scaler.level": ("u_scaler", "fde_scaler", "level", 4),
    "gradient.credit": ("u_gradient", "fde_gradient", "credit", 5),
    "gradient.queue_count": ("u_gradient", "fde_gradient", "queue_count", 5),
    "columns.ahead_received": ("u_columns", "fde_column_store", "ahead_received", 4),
    "cascade.outstanding": ("u_cascade", "fde_cascade", "outstanding", 3),
    "cascade.offset": ("u_cascade", "fde_cascade", "offset", 2),
    "cascade.levels_done": ("u_cascade", "fde_cascade", "levels_done", 4),
    "regs.weight_pending": ("u_regs", "fde_regs", "weight_pending", 1),
}
# The unit tags are numbered from 1, so their bit 0 has no flip-flop.
WATCHED = {
    "regs.busy_state": ("u_regs", "fde_regs", "busy_state", 1),
    "regs.frame_abort_pulse": ("u_regs", "fde_regs", "frame_abort_pulse", 1),
    "cascade.state": ("u_cascade", "fde_cascade", "state", 3),
    "cascade.tag_valid": ("u_cascade", "fde_cascade", "tag_valid", 5, 1),
    "cascade.tag_last": ("u_cascade", "fde_cascade", "tag_last", 5, 1),
    "cascade.pending_level_last": ("u_cascade", "fde_cascade", "pending_level_last", 1),
    "cascade.decision_pulse": ("u_cascade", "fde_cascade", "decision_pulse", 1),
    "columns.level_active": ("u_columns", "fde_column_store", "level_active", 1),
}

# Flip-flop cells of the kit that clear to 0 on RESET_B
CLEARING_FLOPS = re.compile(r"^sg13g2_s?dfrbpq?_\d+$")


class CannotRun(Exception):
    pass


# Find the flip-flops of one register of a unit in a netlist
# A hierarchical netlist keeps a large unit as a module with instances \\phase[N]$..., flattens a small one into the
# top with instances \\u_unit.phase[N]$..., and a flat netlist names them \\u_unit/phase[N]$.... Yosys names each flop
# after its internal cell type, so $_DFF_PN1_ says that the bit resets to 1. Mapped to a flop that clears to 0, such a
# bit is stored inverted.
def netlist_flops(text, instance, register):
    top = re.search(r"^module fde\s*\(.*?^endmodule", text, re.M | re.S)
    if top is None:
        raise CannotRun("the netlist has no module fde")
    kept = re.search(rf"^\s*(\w+)\s+{instance}\s*\(", top.group(0), re.M)
    module = re.search(rf"^module {kept.group(1)}\s*\(.*?^endmodule", text, re.M | re.S) if kept else None
    if module is not None:
        body, prefix, path = module.group(0), "", f"dut.{instance}."
    else:
        body, prefix, path = top.group(0), rf"{instance}[./]", "dut."
    flops = {}
    pattern = rf"^\s*(sg13g2_\w+)\s+\\({prefix}{re.escape(register)}(?:\[(\d+)\])?\$(\S+))\s*\((.*?)\);"
    for match in re.finditer(pattern, body, re.M | re.S):
        cell, name, bit, suffix, pins = match.groups()
        bit = int(bit) if bit is not None else 0
        if not CLEARING_FLOPS.match(cell):
            raise CannotRun(f"{instance}.{register}[{bit}] is a {cell}, not a flip-flop that clears to 0")
        kind = re.match(r"_(?:DFF|DFFE|SDFF|SDFFE|SDFFCE)_[PN]([PN][01])?", suffix)
        if kind is None:
            raise CannotRun(f"cannot tell the reset value of {name} from its name")
        output = re.search(r"\.Q\(([^()]*?)\s*\)", pins)
        if output is None:
            raise CannotRun(f"{name} has no Q connection")
        inverted = bool(kind.group(1)) and kind.group(1).endswith("1")
        net = output.group(1).strip()
        if inverted and net.endswith(f"{register}[{bit}]"):
            raise CannotRun(f"{name} resets to 1 in a flop that clears to 0, but its Q net is {net}")
        flops.setdefault(bit, []).append({"cell": cell, "name": name, "inverted": inverted, "net": net,
                                          "path": f"{path}\\{name} .IQ"})
    return flops, module is not None


# Check that every bit is one flop and that no bit is unexpected
def check_flops(flops, what, width, required):
    found = sorted(flops)
    for bit in found:
        if bit >= width:
            raise CannotRun(f"{what}[{bit}] lies outside the {width} bits of the register")
        if len(flops[bit]) != 1:
            raise CannotRun(f"{what}[{bit}] is held by {len(flops[bit])} flip-flops")
    missing = [bit for bit in required if bit not in flops]
    if missing:
        raise CannotRun(f"found no flip-flop for {what}{missing}, found bits {found}")


# Find the declaration of a register in the RTL
def rtl_range(files, module_name, register):
    for path in files:
        text = Path(path).read_text(errors="replace")
        module = re.search(rf"^\s*module\s+{module_name}\b.*?^\s*endmodule", text, re.M | re.S)
        if module is None:
            continue
        declaration = re.search(rf"^\s*(?:\(\*.*?\*\)\s*)?(?:reg|logic)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*"
                                rf"{re.escape(register)}\s*;", module.group(0), re.M)
        if declaration is None:
            raise CannotRun(f"{path}: module {module_name} declares no register {register} as reg [N:M] {register}")
        if declaration.group(1) is None:
            return 0, 0, path
        return int(declaration.group(1)), int(declaration.group(2)), path
    raise CannotRun(f"no file of the list holds module {module_name}")


def bits_literal(width, bits):
    return f"{width}'b" + "".join("1" if bit in bits else "0" for bit in reversed(range(width)))


# Write the read, force and release branches of one target
# Verilator gives a released variable back the value that its own process wrote during the force, so the release
# writes the forced value once more. The stored value then keeps the pattern until the flop's next clock edge, as the
# language defines a release and as after an upset, also while the unit's clock is stopped.
class Branches:
    def __init__(self):
        self.read, self.present, self.width, self.force, self.release = [], [], [], [], []

    def add(self, target, width, present, read_expression, force_lines, release_lines, forced=True):
        self.read.append((target, read_expression))
        self.present.append((target, bits_literal(9, present)))
        self.width.append((target, str(width)))
        if forced:
            self.force.append((target, force_lines))
            self.release.append((target, release_lines))

    def lines(self):
        text = ["  logic [8:0] unused_force_value = '0;", ""]
        text += ["  function automatic logic [8:0] unused_read(input string target);", "    logic [8:0] value;",
                 "    value = '0;"]
        for index, (target, expression) in enumerate(self.read):
            text.append(f"    {'if' if index == 0 else 'else if'} (target == \"{target}\") {expression}")
        text += ["    return value;", "  endfunction", ""]
        for name, items, kind in (("unused_present", self.present, "logic [8:0]"), ("unused_width", self.width, "int")):
            text.append(f"  function automatic {kind} {name}(input string target);")
            for target, value in items:
                text.append(f"    if (target == \"{target}\") return {value};")
            text += ["    return 0;", "  endfunction", ""]
        for name, items in (("unused_target_force", self.force), ("unused_target_release", self.release)):
            text.append(f"  task automatic {name}(input string target);")
            for index, (target, body) in enumerate(items):
                text.append(f"    {'if' if index == 0 else 'else if'} (target == \"{target}\") begin")
                text += [f"      {line}" for line in body]
                text.append("    end")
            text += ["  endtask", ""]
        text += ["  function automatic bit unused_forcible(input string target);"]
        for target, body in self.force:
            text.append(f"    if (target == \"{target}\") return 1'b1;")
        text += ["    return 1'b0;", "  endfunction", ""]
        return text


# Add one register of a netlist, found by its flop names
def netlist_target(branches, text, target, instance, register, width, required, names=None, forced=True):
    flops, hierarchical = netlist_flops(text, instance, register)
    check_flops(flops, f"{instance}.{register}", width, required)
    terms, force_lines, release_lines, retain_lines, report = [], [], [], [], []
    for bit in reversed(range(width)):
        if bit not in flops:
            terms.append("1'b0")
            continue
        flop = flops[bit][0]
        stored = f"~unused_force_value[{bit}]" if flop["inverted"] else f"unused_force_value[{bit}]"
        terms.append(f"~{flop['path']}" if flop["inverted"] else flop["path"])
        force_lines.append(f"force {flop['path']} = {stored};")
        release_lines.append(f"release {flop['path']};")
        retain_lines.append(f"{flop['path']} = {stored};")
        meaning = f" ({names[bit]})" if names else ""
        report.append(f"{target}[{bit}]{meaning} is {flop['cell']} \\{flop['name']} with Q net {flop['net']}, stored "
                      f"{'inverted' if flop['inverted'] else 'as is'}")
    for bit in range(width):
        if bit not in flops:
            meaning = f" ({names[bit]})" if names else ""
            report.append(f"{target}[{bit}]{meaning} has no flip-flop in this netlist")
    read = "value[{}:0] = {{{}}};".format(width - 1, ", ".join(terms))
    branches.add(target, width, sorted(flops), read, force_lines, release_lines + retain_lines, forced)
    report.append(f"{target}: {'hierarchical' if hierarchical else 'flat'} netlist, bits {sorted(flops)} present")
    return report


# Add one register of the RTL, forced as a whole
def rtl_target(branches, files, target, module_name, instance, register, width, bottoms, forced=True):
    top, bottom, path = rtl_range(files, module_name, register)
    if top != width - 1 or bottom not in bottoms:
        wanted = " or ".join(f"[{width - 1}:{low}]" for low in bottoms)
        raise CannotRun(f"{path}: {instance}.{register} is [{top}:{bottom}], the run needs {instance}.{register}{wanted}")
    reference = f"dut.{instance}.{register}"
    part = f"unused_force_value[{top}:{bottom}]"
    read = f"value[{top}:{bottom}] = {reference};"
    branches.add(target, width, range(bottom, top + 1), read, [f"force {reference} = {part};"],
                 [f"release {reference};", f"{reference} = {part};"], forced)
    return [f"{target}: {reference}[{top}:{bottom}] in {path}"]


# Write the include file for a source list
def write_rtl(files, out):
    branches = Branches()
    report = []
    for unit, spec in UNITS.items():
        bottoms = (0, min(spec["required"]))
        report += rtl_target(branches, files, f"{unit}.phase", spec["module"], spec["instance"], "phase", spec["bits"],
                             bottoms)
    for target, (instance, module_name, register, width) in REGISTERS.items():
        report += rtl_target(branches, files, target, module_name, instance, register, width, (0,))
    for target, (instance, module_name, register, width, *low) in WATCHED.items():
        report += rtl_target(branches, files, target, module_name, instance, register, width, tuple(low) or (0,),
                             forced=False)
    lines = ["// Generated by tests/unused_state/force_file.py from the RTL, do not edit", ""] + branches.lines()
    Path(out).write_text("\n".join(lines))
    return report


# Write the include file for a netlist, with one more register as a probe if asked
def write_netlist(netlist, out, probe=None):
    text = Path(netlist).read_text(errors="replace")
    branches = Branches()
    report = []
    for unit, spec in UNITS.items():
        report += netlist_target(branches, text, f"{unit}.phase", spec["instance"], "phase", spec["bits"],
                                 spec["required"], spec["names"])
    for target, (instance, module_name, register, width) in REGISTERS.items():
        report += netlist_target(branches, text, target, instance, register, width, range(width))
    for target, (instance, module_name, register, width, *low) in WATCHED.items():
        report += netlist_target(branches, text, target, instance, register, width, range(*low, width), forced=False)
    if probe is not None:
        instance, register = probe
        flops, hierarchical = netlist_flops(text, instance, register)
        if not flops:
            raise CannotRun(f"found no flip-flop of {instance}.{register}")
        width = max(flops) + 1
        if width > 9:
            raise CannotRun(f"{instance}.{register} is wider than 9 bits")
        report += netlist_target(branches, text, "probe", instance, register, width, [])
    lines = ["// Generated by tests/unused_state/force_file.py from " + str(netlist) + ", do not edit", ""]
    Path(out).write_text("\n".join(lines + branches.lines()))
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist")
    parser.add_argument("--rtl", nargs="*")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        report = write_netlist(arguments.netlist, arguments.out) if arguments.netlist else write_rtl(arguments.rtl, arguments.out)
    except CannotRun as error:
        print(f"force_file: cannot run: {error}")
        sys.exit(2)
    for line in report:
        print(f"force_file: {line}")


if __name__ == "__main__":
    main()
