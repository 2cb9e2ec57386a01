#!/usr/bin/env python3
# Inventory of the RTL's state registers

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
CLASSES = {"forced", "fault-run", "via-outstanding", "unchecked", "records", "none"}
FLIP_FLOPS = {"$dff", "$adff", "$aldff", "$dffe", "$adffe", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr",
              "$dffsre", "$dlatch", "$adlatch", "$dlatchsr"}


class InventoryError(Exception):
    pass


# Read the inventory: instance.register to class
def read_inventory(path):
    text = Path(path).read_text().replace("\\\n", " ")
    classes = {}
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        instance, kind, *registers = line.split()
        if kind not in CLASSES or not registers:
            raise InventoryError(f"{path}: cannot read the line {raw.strip()!r}")
        for register in registers:
            name = f"{instance}.{register}"
            if name in classes:
                raise InventoryError(f"{path}: {name} stands twice")
            classes[name] = kind
    return classes


# List the flip-flop variables and memories of the RTL as Yosys elaborates it
def rtl_registers(files, out):
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
    libraries = [kit / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
    libraries += [kit / f"sg13g2_sram/lib/RM_IHPSG13_1P_{size}_c2_bm_bist_typ_1p20V_25C.lib"
                  for size in ("256x16", "512x64", "64x64")]
    for path in [*libraries, *files]:
        if not Path(path).exists():
            raise InventoryError(f"no file {path}")
    Path(out).mkdir(parents=True, exist_ok=True)
    json_file = Path(out) / "rtl_state.json"
    script = "".join(f"read_liberty -lib {library}; " for library in libraries)
    script += f"read_slang {' '.join(str(file) for file in files)} --top fde; proc; flatten; write_json {json_file}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise InventoryError(f"Yosys could not elaborate the RTL: {(result.stdout + result.stderr).strip()[-400:]}")
    top = json.loads(json_file.read_text())["modules"]["fde"]

    # Leave out the locals of functions, which a clocked block that calls them turns into flip-flops
    routines = set()
    for file in files:
        routines |= set(re.findall(r"^\s*(?:function|task)\b(?:\s+automatic)?(?:\s*\[[^]]*\])?\s+(\w+)\s*[;(]",
                                   Path(file).read_text(), re.M))

    # Name each flip-flop by the variable that it drives, without its bits
    registers = set()
    for cell_name, cell in top["cells"].items():
        if cell["type"] not in FLIP_FLOPS:
            continue
        if not cell_name.startswith("$driver$"):
            raise InventoryError(f"cannot name the variable of flip-flop {cell_name}")
        name = cell_name[len("$driver$"):]
        if name not in top["netnames"]:
            name = re.sub(r"\[\d+(:\d+)?\]$", "", name)
        if set(name.split(".")[:-1]) & routines:
            continue
        registers.add(name)
    registers |= {name for name in top.get("memories", {}) if not name.startswith("$")}

    # Leave out loop variables that nothing reads
    read = set()
    for cell in top["cells"].values():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) != "output":
                read.update(bit for bit in bits if isinstance(bit, int))
    unread = {name for name in registers if name in top["netnames"]
              and not read.intersection(top["netnames"][name]["bits"])}
    return registers - unread, unread


# Compare the RTL with the inventory, and the forced class with the targets of the run
def check(files, inventory, targets, out):
    classes = read_inventory(inventory)
    registers, unread = rtl_registers(files, out)
    missing = sorted(registers - set(classes))
    gone = sorted(set(classes) - registers)
    forced = {name for name, kind in classes.items() if kind == "forced"}
    problems = []
    if missing:
        problems.append(f"registers of the RTL missing from {Path(inventory).name}: {', '.join(missing)}")
    if gone:
        problems.append(f"registers of {Path(inventory).name} that the RTL no longer holds: {', '.join(gone)}")
    if forced != set(targets):
        problems.append(f"forced in the inventory but not by the run: {sorted(forced - set(targets)) or 'none'}; "
                        f"forced by the run but not so listed: {sorted(set(targets) - forced) or 'none'}")
    if problems:
        raise InventoryError("; ".join(problems))
    counts = {}
    for name in registers:
        counts[classes[name]] = counts.get(classes[name], 0) + 1
    summary = ", ".join(f"{counts.get(kind, 0)} {kind}" for kind in sorted(CLASSES))
    lines = [f"inventory: {len(registers)} registers of the RTL, each listed once ({summary})"]
    if unread:
        lines.append(f"inventory: left out {len(unread)} variables that nothing reads: {', '.join(sorted(unread))}")
    for kind in ("forced", "fault-run", "via-outstanding", "unchecked"):
        names = sorted(name for name in registers if classes[name] == kind)
        lines.append(f"inventory: {kind}: {', '.join(names)}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--inventory", default=str(HERE / "inventory.txt"))
    parser.add_argument("--out", default=str(ROOT / "build/unused-state/inventory"))
    parser.add_argument("files", nargs="*", help="RTL files, by default those of design.json")
    arguments = parser.parse_args()
    sys.path.insert(0, str(HERE))
    sys.dont_write_bytecode = True
    from force_file import REGISTERS, UNITS
    targets = {f"{spec['instance']}.phase" for spec in UNITS.values()}
    targets |= {f"{instance}.{register}" for instance, module, register, width in REGISTERS.values()}
    files = arguments.files or [ROOT / name for name in json.loads((ROOT / "design.json").read_text())["files"]]
    try:
        lines = check(files, arguments.inventory, targets, arguments.out)
    except InventoryError as error:
        print(f"inventory: cannot run: {error}")
        sys.exit(2)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
