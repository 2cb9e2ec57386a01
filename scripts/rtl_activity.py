#!/usr/bin/env python3
# Register and clock gate activity on the RTL

import argparse
import json
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
GATE_MODULE = "fde_clock_gate"
GATE_CELL = "sg13g2_slgcp_1"
REGISTER_TYPES = {"$dff", "$adff", "$aldff", "$dffe", "$adffe", "$aldffe", "$sdff", "$sdffe", "$sdffce",
                  "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr"}
SRAM_PINS = ("A_CLK", "A_MEN", "A_WEN", "A_REN")

# Behaviour of the kit's clock gate from its Liberty function: the latch is open while CLK is low.
CELL_MODEL = f"""module {GATE_CELL}(output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic open_latch;
  always_latch if (!CLK) open_latch = GATE | SCE;
  assign GCLK = CLK & open_latch;
endmodule
"""


class Failure(Exception):
    pass


def step(message):
    print(f"rtl-activity: {message}", flush=True)


def run(command, log, cwd=ROOT):
    with open(log, "w") as out:
        result = subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise Failure(f"{command[0]} failed with code {result.returncode}, see {log}")


def strip_index(name):
    return re.sub(r"\[[^\]]*\]", "", name)


# Find the simulation models of the macros
def macro_models(design):
    platform = design["platform"]
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    pdk_root = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    folders = [flow_home / "platforms" / platform / "verilog",
               pdk_root / platform / "libs.ref" / "sg13g2_sram" / "verilog"]
    defined = {}
    for folder in reversed(folders):
        for path in sorted(folder.glob("*.v")):
            for name in re.findall(r"^\s*module\s+(\w+)", path.read_text(errors="replace"), re.M):
                defined[name] = path
    models = []
    for macro in design.get("macros") or []:
        if macro not in defined:
            raise Failure(f"no simulation model of macro {macro} in {', '.join(map(str, folders))}")
        models.append(defined[macro])
    for path in list(models):
        text = path.read_text(errors="replace")
        for name, other in defined.items():
            if other not in models and re.search(rf"^\s*{name}\s", text, re.M):
                models.append(other)
    return models


# Read registers, memories, gates and macros from the elaborated RTL
def structure(design, models, out):
    files = [str(ROOT / f) for f in design["files"]]
    boxes = [GATE_MODULE] + list(design.get("macros") or [])
    options = " ".join(f"--blackboxed-module {name}" for name in boxes)
    defines = " ".join(f"-D{d}" for d in design.get("defines") or [])
    includes = " ".join(f"-I{ROOT / i}" for i in design.get("inc") or [])
    netlist = out / "netlist.json"
    script = (f"read_slang --top {design['top']} {defines} {includes} {options} "
              f"{' '.join(map(str, models))} {out / 'cells.sv'} {' '.join(files)}; "
              f"hierarchy -top {design['top']}; proc; flatten; memory -nomap; opt_clean; write_json {netlist}")
    run(["yosys", "-q", "-l", str(out / "yosys.log"), "-p", script], out / "yosys.out")
    module = json.loads(netlist.read_text())["modules"][design["top"]]

    names = defaultdict(list)
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names[bit].append((name, index))

    def net_name(bit):
        if not isinstance(bit, int) or not names[bit]:
            raise Failure(f"unnamed net bit {bit} in the elaborated RTL")
        return min(names[bit], key=lambda item: (item[0].count("."), len(item[0])))[0]

    gates = {}
    macros = {}
    registers = {}
    macro_types = set(design.get("macros") or [])
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        pins = cell["connections"]
        if kind == GATE_MODULE:
            gates[cell_name] = {"clk": pins["clk"][0], "gated": pins["gated_clk"][0]}
        elif kind in macro_types:
            macros[cell_name] = {"type": kind}
        elif kind in REGISTER_TYPES:
            if cell_name.startswith("$driver$"):
                group = strip_index(cell_name[len("$driver$"):])
            else:
                group = strip_index(net_name(pins["Q"][0]))
            # Keep each clock's flops of a vector apart, since gates may cover parts of it
            register = registers.setdefault((group, pins["CLK"][0]), {"name": group, "bits": 0, "clock": pins["CLK"][0],
                                                                     "mask": {}, "parts": defaultdict(set)})
            register["bits"] += len(pins["Q"])
            for bit in pins["Q"]:
                for name, index in names.get(bit, []):
                    if name == group:
                        register["mask"][index] = True
                    if strip_index(name) == group:
                        register["parts"][name].add(index)
        elif kind == "$mem_v2":
            if int(cell["parameters"]["WR_PORTS"], 2) == 0:
                continue
            group = cell["parameters"]["MEMID"].lstrip("\\")
            clocks = set(pins["WR_CLK"])
            if len(clocks) != 1:
                raise Failure(f"memory {group} is written on {len(clocks)} clocks")
            registers[(group, pins["WR_CLK"][0])] = {
                "name": group, "bits": int(cell["parameters"]["SIZE"], 2) * int(cell["parameters"]["WIDTH"], 2),
                "clock": pins["WR_CLK"][0], "mask": None, "parts": {}}
        elif kind.startswith("$") and ("dff" in kind or "latch" in kind or "mem" in kind):
            raise Failure(f"unhandled storage cell {cell_name} of type {kind}")

    # Trace every clock through the gates to its port
    roots = {c["port"] for c in design["clocks"]}
    by_output = {g["gated"]: name for name, g in gates.items()}

    def chain(bit):
        path = []
        while bit in by_output:
            path.append(by_output[bit])
            bit = gates[by_output[bit]]["clk"]
        root = net_name(bit)
        if root not in roots:
            raise Failure(f"clock net {root} is neither a clock port nor a gate output")
        return root, path

    for name, gate in gates.items():
        gate["root"], gate["chain"] = chain(gate["clk"])
    for register in registers.values():
        register["root"], register["chain"] = chain(register["clock"])
        register["gate"] = register["chain"][0] if register["chain"] else ""

    # Name a vector's part by its gate where the vector spans several clocks
    parts = defaultdict(int)
    for group, clock in registers:
        parts[group] += 1
    named = {}
    for (group, clock), register in registers.items():
        key = group if parts[group] == 1 else f"{group}@{register['gate'] or register['root']}"
        if key in named:
            raise Failure(f"register {group} has two parts on {key}")
        named[key] = register
    return gates, named, macros, roots


# Build the locked bench on the RTL with a dump of the design
def simulate(design, models, out, plusargs, jobs):
    vcd = out / "activity.vcd"
    dut = f"{design['bench']['top']}.dut"
    (out / "dump.sv").write_text(
        "module rtl_activity_dump;\n"
        f"  initial begin\n    $dumpfile(\"{vcd}\");\n    $dumpvars(0, {dut});\n  end\nendmodule\n"
        f"bind {design['bench']['top']} rtl_activity_dump u_rtl_activity_dump();\n")
    bench = design["bench"]
    sources = [str(m) for m in models] + [str(out / "cells.sv")]
    sources += [str(ROOT / f) for f in design["files"] + bench["files"]] + [str(out / "dump.sv")]
    includes = [f"-I{ROOT / i}" for i in (design.get("inc") or []) + (bench.get("inc") or [])]
    defines = [f"-D{d}" for d in (design.get("defines") or []) + (bench.get("defines") or [])]
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--trace", "--trace-max-array", "1000000",
               "--trace-max-width", "1000000", "--Mdir", str(out / "obj"),
               "--top-module", bench["top"], "-o", "bench", "-j", str(jobs)]
    command += includes + defines + sources
    started = time.time()
    run(command, out / "build.log")
    step(f"bench built in {time.time() - started:.0f} s")

    period = design["clocks"][0]["period_ns"]
    started = time.time()
    if vcd.exists():
        vcd.unlink()
    log = out / "run.log"
    run([str(out / "obj" / "bench")] + plusargs.split() + [f"+period_ns={period}"], log)
    lines = log.read_text().splitlines()
    ends = [line for line in lines if line.startswith("BENCH ")]
    if not ends or ends[-1] != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
        raise Failure(f"bench run {plusargs} did not pass, see {log}")
    if not vcd.exists():
        raise Failure(f"bench run wrote no dump {vcd}")
    step(f"bench run {plusargs} passed in {time.time() - started:.0f} s, dump {vcd.stat().st_size >> 20} MiB")
    return vcd


def value_of(text):
    return int(text.translate(str.maketrans("xXzZ", "0000")), 2)


# Count clock edges, enables and loads in the dump
def count(vcd, design, gates, registers, macros, roots):
    dut = f"{design['bench']['top']}.dut"
    scope = []
    variables = defaultdict(list)
    signals = defaultdict(list)
    with open(vcd) as stream:
        for line in iter(stream.readline, ""):
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                path = ".".join(scope)
                if path == dut or path.startswith(dut + "."):
                    local = path[len(dut) + 1:]
                    name = words[4] if not local else f"{local}.{words[4]}"
                    variables[strip_index(name)].append((words[3], int(words[2]), name))
                    signals[name].append((words[3], int(words[2])))
            elif words[0] == "$enddefinitions":
                break
        body = stream.tell()

    # Look up a one-bit signal by its full name, generate indices included
    def single(name):
        found = signals.get(name)
        if not found or len(found) != 1 or found[0][1] != 1:
            raise Failure(f"no one-bit signal {name} in the dump")
        return found[0][0]

    # Roles of the signals
    clock_id = {root: single(root) for root in roots}
    enable_id = {name: single(f"{name}.enable") for name in gates}
    test_id = {name: single(f"{name}.test_enable") for name in gates}
    gated_id = {name: single(f"{name}.gated_clk") for name in gates}
    pin_id = {name: {pin: single(f"{name}.{pin}") for pin in SRAM_PINS} for name in macros}
    watched = defaultdict(list)
    for group, register in registers.items():
        found = variables.get(register["name"])
        if not found:
            raise Failure(f"register {register['name']} is not in the dump")
        register["loads"] = 0
        register["last"] = -1
        register["toggles"] = 0
        register["bit_counts"] = {}
        if group != register["name"]:
            # Watch only this part's bits of each vector that it shares with other clocks
            for name, indices in sorted(register["parts"].items()):
                matches = signals.get(name)
                if not matches or len(matches) != 1:
                    raise Failure(f"register {group}: no single signal {name} in the dump")
                code, width = matches[0]
                watched[code].append((group, sum(1 << i for i in indices if i < width), name))
            if not register["parts"]:
                raise Failure(f"register {group} names no bits of its vector")
            continue
        mask = register["mask"]
        exact = mask is not None and len(found) == 1 and found[0][2] == register["name"]
        for code, width, name in found:
            bits = (1 << width) - 1
            if exact:
                bits = sum(1 << i for i in mask if i < width)
            watched[code].append((group, bits, name))
    samples = set(clock_id.values()) | set(enable_id.values()) | set(test_id.values()) | set(gated_id.values())
    for pins in pin_id.values():
        samples |= set(pins.values())
    interest = set(watched) | samples

    value = {code: 0 for code in interest}
    before = {}
    changed = set()
    cycles = {root: 0 for root in roots}
    enabled = {name: 0 for name in gates}
    pulses = {name: 0 for name in gates}
    access = {name: {"men": 0, "reads": 0, "writes": 0, "cycles": 0} for name in macros}
    men_high_ps = {name: 0 for name in macros}
    last_time = 0
    end_time = 0

    def close_block():
        rose = {code for code in before if before[code] == 0 and value[code] == 1}
        for root, code in clock_id.items():
            if code in rose:
                cycles[root] += 1
        for name in gates:
            if clock_id[gates[name]["root"]] in rose:
                enable = before.get(enable_id[name], value[enable_id[name]])
                enabled[name] += enable
            if gated_id[name] in rose:
                pulses[name] += 1
        for name, pins in pin_id.items():
            if pins["A_CLK"] in rose:
                pre = {pin: before.get(code, value[code]) for pin, code in pins.items()}
                access[name]["cycles"] += 1
                if pre["A_MEN"]:
                    access[name]["men"] += 1
                    access[name]["reads"] += pre["A_REN"]
                    access[name]["writes"] += pre["A_WEN"]
        for group in changed:
            register = registers[group]
            now = cycles[register["root"]]
            if register["last"] != now:
                register["last"] = now
                register["loads"] += 1
        before.clear()
        changed.clear()

    with open(vcd) as stream:
        stream.seek(body)
        for line in stream:
            head = line[0]
            if head == "#":
                close_block()
                end_time = int(line[1:])
                for name, pins in pin_id.items():
                    if value[pins["A_MEN"]]:
                        men_high_ps[name] += end_time - last_time
                last_time = end_time
                continue
            if head == "b":
                text, code = line[1:].split()
                if code not in interest:
                    continue
                new = value_of(text)
            elif head in "01xzXZ":
                code = line[1:].strip()
                if code not in interest:
                    continue
                new = 1 if head == "1" else 0
            else:
                continue
            old = value[code]
            if old == new:
                continue
            if code in samples and code not in before:
                before[code] = old
            value[code] = new
            for group, bits, name in watched.get(code, ()):
                flipped = (old ^ new) & bits
                if not flipped:
                    continue
                register = registers[group]
                changed.add(group)
                register["toggles"] += flipped.bit_count()
                counts = register["bit_counts"]
                while flipped:
                    low = flipped & -flipped
                    key = (name, low.bit_length())
                    counts[key] = counts.get(key, 0) + 1
                    flipped ^= low
        close_block()
    for name in macros:
        access[name]["men_duty"] = men_high_ps[name] / end_time if end_time else 0.0
    return cycles, enabled, pulses, access, end_time


def share(part, whole):
    return part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser(description="Register and clock gate activity of the RTL on a bench run")
    parser.add_argument("--out", default="build/rtl-activity")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--plusargs", default="+test=workload")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--top", type=int, default=15, help="register groups listed on stdout")
    args = parser.parse_args()
    started = time.time()
    out = (ROOT / args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    try:
        design = json.loads((ROOT / args.design).read_text())
        models = macro_models(design)
        (out / "cells.sv").write_text(CELL_MODEL)

        step("reading the RTL's registers and clock gates with yosys")
        gates, registers, macros, roots = structure(design, models, out)
        step(f"{len(registers)} register groups, {sum(r['bits'] for r in registers.values())} flops, "
             f"{len(gates)} clock gates, {len(macros)} macros")

        vcd = simulate(design, models, out, args.plusargs, args.jobs)
        step("counting loads and enables in the dump")
        cycles, enabled, pulses, access, end_time = count(vcd, design, gates, registers, macros, roots)
    except (Failure, OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"rtl-activity: FAIL {error}", file=sys.stderr)
        return 1
    if not all(cycles.values()) and cycles.get(design["clocks"][0]["port"], 0) == 0:
        print("rtl-activity: FAIL the first clock never rose", file=sys.stderr)
        return 1

    # Write the tables
    with open(out / "gates.tsv", "w") as table:
        table.write("gate\tclock\tcycles\tenable_share\tpulse_share\tflops\tgroups\n")
        for name in sorted(gates):
            gate = gates[name]
            behind = [r for r in registers.values() if name in r["chain"]]
            total = cycles[gate["root"]]
            table.write(f"{name}\t{gate['root']}\t{total}\t{share(enabled[name], total):.6f}\t"
                        f"{share(pulses[name], total):.6f}\t{sum(r['bits'] for r in behind)}\t{len(behind)}\n")
    with open(out / "registers.tsv", "w") as table:
        table.write("register\tgate\tclock\tflops\tcycles\tclock_share\tload_share\tmean_bit_share\tmax_bit_share\n")
        for name in sorted(registers):
            register = registers[name]
            total = cycles[register["root"]]
            clock_share = share(pulses[register["gate"]], total) if register["gate"] else 1.0
            peak = max(register["bit_counts"].values(), default=0)
            table.write(f"{name}\t{register['gate'] or '-'}\t{register['root']}\t{register['bits']}\t{total}\t"
                        f"{clock_share:.6f}\t{share(register['loads'], total):.6f}\t"
                        f"{share(register['toggles'], total * register['bits']):.6f}\t{share(peak, total):.6f}\n")
    with open(out / "srams.tsv", "w") as table:
        table.write("macro\ttype\tcycles\tmen_cycles\treads\twrites\tmen_duty\n")
        for name in sorted(macros):
            a = access[name]
            table.write(f"{name}\t{macros[name]['type']}\t{a['cycles']}\t{a['men']}\t{a['reads']}\t{a['writes']}\t"
                        f"{a['men_duty']:.6f}\n")

    # Summarize
    clock = design["clocks"][0]["port"]
    print(f"run {args.plusargs}: {end_time / 1000:.0f} ns, {cycles[clock]} {clock} cycles "
          + " ".join(f"{root} {n}" for root, n in sorted(cycles.items()) if root != clock))
    print(f"{'gate':34} {'enable':>7} {'flops':>6}")
    for name in sorted(gates):
        behind = sum(r["bits"] for r in registers.values() if name in r["chain"])
        print(f"{name:34} {share(enabled[name], cycles[gates[name]['root']]):7.4f} {behind:6d}")
    free = [r for r in registers.values() if not r["gate"]]
    flops = sum(r["bits"] for r in registers.values())
    print(f"flops behind no gate: {sum(r['bits'] for r in free)} of {flops}")
    weighted = sum(r["bits"] * share(pulses[r["gate"]], cycles[r["root"]]) if r["gate"] else r["bits"]
                   for r in registers.values())
    print(f"clocked flop cycles: {share(weighted, flops):.4f} of all flop cycles")
    print(f"ungated groups by flops x (1 - load share), top {args.top}:")
    ranked = sorted(((r["bits"] * (1 - share(r["loads"], cycles[r["root"]])), n) for n, r in registers.items()
                     if not r["gate"]), reverse=True)
    for idle, name in ranked[:args.top]:
        register = registers[name]
        print(f"  {name:40} {register['bits']:5d} flops  loads {share(register['loads'], cycles[register['root']]):.4f}")
    for name in sorted(macros):
        a = access[name]
        print(f"{name:40} MEN {a['men']:6d} reads {a['reads']:6d} writes {a['writes']:6d}")
    print(f"tables in {out}: gates.tsv registers.tsv srams.tsv ({time.time() - started:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
