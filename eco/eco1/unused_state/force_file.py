#!/usr/bin/env python3
# Force targets of the phase registers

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
def check_flops(flops, unit):
    spec = UNITS[unit]
    found = sorted(flops)
    for bit in found:
        if bit >= spec["bits"]:
            raise CannotRun(f"{unit} phase[{bit}] lies outside the {spec['bits']} bits of its one-hot register")
        if len(flops[bit]) != 1:
            raise CannotRun(f"{unit} phase[{bit}] is held by {len(flops[bit])} flip-flops")
    missing = [bit for bit in spec["required"] if bit not in flops]
    if missing:
        raise CannotRun(f"found no flip-flop for {unit} phase{missing}, found bits {found}")


# Find the declaration of a unit's phase register in the RTL
def rtl_range(files, unit):
    spec = UNITS[unit]
    for path in files:
        text = Path(path).read_text(errors="replace")
        module = re.search(rf"^\s*module\s+{spec['module']}\b.*?^\s*endmodule", text, re.M | re.S)
        if module is None:
            continue
        declaration = re.search(r"^\s*(?:\(\*.*?\*\)\s*)?(?:reg|logic)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*phase\s*;",
                                module.group(0), re.M)
        if declaration is None:
            raise CannotRun(f"{path}: module {spec['module']} declares no phase register as reg [N:M] phase")
        return int(declaration.group(1)), int(declaration.group(2)), path
    raise CannotRun(f"no file of the list holds module {spec['module']}")


# Force one more register for the inventory, or nothing
def probe_lines(text, probe):
    if probe is None:
        return ["  localparam int UNUSED_PROBE_WIDTH = 1;", "  localparam logic [0:0] UNUSED_PROBE_PRESENT = 1'b0;",
                "  logic [0:0] unused_probe_value = '0;", "",
                "  function automatic logic [0:0] unused_probe_phase();", "    return 1'b0;", "  endfunction", "",
                "  task automatic unused_probe_force();", "  endtask", "",
                "  task automatic unused_probe_release();", "  endtask", ""], []
    instance, register = probe
    flops, hierarchical = netlist_flops(text, instance, register)
    if not flops:
        raise CannotRun(f"found no flip-flop of {instance}.{register}")
    width = max(flops) + 1
    if width > 9 or any(len(flops[bit]) != 1 for bit in flops):
        raise CannotRun(f"{instance}.{register} is wider than 9 bits or has a bit in several flops")
    value = "unused_probe_value"
    read_terms, force_lines, release_lines, retain_lines, report = [], [], [], [], []
    for bit in reversed(range(width)):
        if bit not in flops:
            read_terms.append("1'b0")
            continue
        flop = flops[bit][0]
        stored = f"~{value}[{bit}]" if flop["inverted"] else f"{value}[{bit}]"
        read_terms.append(f"~{flop['path']}" if flop["inverted"] else flop["path"])
        force_lines.append(f"    force {flop['path']} = {stored};")
        release_lines.append(f"    release {flop['path']};")
        retain_lines.append(f"    {flop['path']} = {stored};")
        report.append(f"probe {instance}.{register}[{bit}] is {flop['cell']} \\{flop['name']}, stored "
                      f"{'inverted' if flop['inverted'] else 'as is'}")
    lines = [f"  localparam int UNUSED_PROBE_WIDTH = {width};",
             f"  localparam logic [{width - 1}:0] UNUSED_PROBE_PRESENT = {bits_literal(width, sorted(flops))};",
             f"  logic [{width - 1}:0] {value} = '0;", "",
             f"  function automatic logic [{width - 1}:0] unused_probe_phase();",
             "    return {" + ", ".join(read_terms) + "};", "  endfunction", "",
             "  task automatic unused_probe_force();", *force_lines, "  endtask", "",
             "  task automatic unused_probe_release();", *release_lines, *retain_lines, "  endtask", ""]
    return lines, report


def bits_literal(width, bits):
    return f"{width}'b" + "".join("1" if bit in bits else "0" for bit in reversed(range(width)))


# Write the include file of force, release and read for every unit
# Verilator gives a released variable back the value that its own process wrote during the force, so the release
# task writes the forced value once more. The stored value then keeps the pattern until the flop's next clock edge,
# as the language defines a release and as after an upset, also while the unit's clock is stopped.
def write_rtl(files, out):
    lines = ["// Generated by eco/eco1/unused_state/force_file.py from the RTL, do not edit", ""]
    report = []
    for unit, spec in UNITS.items():
        top, bottom, path = rtl_range(files, unit)
        width = spec["bits"]

        # Accept the bits of the netlist, where the scaler's idle may be the pattern with no bit set
        if top != width - 1 or bottom not in (0, min(spec["required"])):
            raise CannotRun(f"{path}: {spec['instance']}.phase is [{top}:{bottom}], the run needs the one-hot "
                            f"{spec['instance']}.phase[{width - 1}:0]" + (" or [8:1]" if unit == "scaler" else ""))
        target = f"dut.{spec['instance']}.phase"
        part = f"unused_{unit}_value[{top}:{bottom}]"
        lines += [f"  localparam logic [{width - 1}:0] UNUSED_{unit.upper()}_PRESENT = "
                  f"{bits_literal(width, range(bottom, top + 1))};",
                  f"  logic [{width - 1}:0] unused_{unit}_value = '0;", "",
                  f"  function automatic logic [{width - 1}:0] unused_{unit}_phase();",
                  f"    logic [{width - 1}:0] value;", "    value = '0;", f"    value[{top}:{bottom}] = {target};",
                  "    return value;", "  endfunction", "",
                  f"  task automatic unused_{unit}_force();",
                  f"    force {target} = {part};", "  endtask", "",
                  f"  task automatic unused_{unit}_release();",
                  f"    release {target};", f"    {target} = {part};", "  endtask", ""]
        report.append(f"{unit}: {target}[{top}:{bottom}] in {path}")
    lines += probe_lines("", None)[0]
    Path(out).write_text("\n".join(lines))
    return report


def write_netlist(netlist, out, probe=None):
    text = Path(netlist).read_text(errors="replace")
    lines = ["// Generated by eco/eco1/unused_state/force_file.py from " + str(netlist) + ", do not edit", ""]
    report = []
    for unit, spec in UNITS.items():
        flops, hierarchical = netlist_flops(text, spec["instance"], "phase")
        check_flops(flops, unit)
        width = spec["bits"]
        present = sorted(flops)
        read_terms = []
        force_lines = []
        release_lines = []
        retain_lines = []
        for bit in reversed(range(width)):
            if bit not in flops:
                read_terms.append("1'b0")
                continue
            flop = flops[bit][0]
            stored = f"~unused_{unit}_value[{bit}]" if flop["inverted"] else f"unused_{unit}_value[{bit}]"
            read_terms.append(f"~{flop['path']}" if flop["inverted"] else flop["path"])
            force_lines.append(f"    force {flop['path']} = {stored};")
            release_lines.append(f"    release {flop['path']};")
            retain_lines.append(f"    {flop['path']} = {stored};")
            report.append(f"{unit} phase[{bit}] ({spec['names'][bit]}) is {flop['cell']} \\{flop['name']} with Q net "
                          f"{flop['net']}, stored {'inverted' if flop['inverted'] else 'as is'}")
        for bit in range(width):
            if bit not in flops:
                report.append(f"{unit} phase[{bit}] ({spec['names'][bit]}) has no flip-flop in this netlist")
        lines += [f"  localparam logic [{width - 1}:0] UNUSED_{unit.upper()}_PRESENT = {bits_literal(width, present)};",
                  f"  logic [{width - 1}:0] unused_{unit}_value = '0;", "",
                  f"  function automatic logic [{width - 1}:0] unused_{unit}_phase();",
                  "    return {" + ", ".join(read_terms) + "};", "  endfunction", "",
                  f"  task automatic unused_{unit}_force();", *force_lines, "  endtask", "",
                  f"  task automatic unused_{unit}_release();", *release_lines, *retain_lines, "  endtask", ""]
        report.append(f"{unit}: {'hierarchical' if hierarchical else 'flat'} netlist, bits {present} present")
    extra, probe_report = probe_lines(text, probe)
    lines += extra
    report += probe_report
    Path(out).write_text("\n".join(lines))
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
