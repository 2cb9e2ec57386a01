#!/usr/bin/env python3
# Cascade fault recovery on the synthesized netlist

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from own_check import ROOT, CannotRun, Check, run_main

THREADS = 4
TESTS = ("fault", "workload")
STATE_BITS = 3

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", default=str(ROOT / "build/flow/results/ihp-sg13g2/fde/base/1_2_yosys.v"))
parser.add_argument("--out", default=str(ROOT / "build/netlist-fault"))
parser.add_argument("--seed", type=int, default=1, help="seed of the random initial state")
parser.add_argument("--break", dest="broken", choices=("regs-fault", "state-names"),
                    help="simulate a damaged copy of the netlist, this run must fail")
arguments = parser.parse_args()
check = Check("netlist-fault", ["netlist_fault"])


def run(command, log, timeout):
    check.say(f"running {Path(command[0]).name}, log {log}")
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
    return result.returncode, Path(log).read_text(errors="replace")


# Damage a copy of the netlist
# The register block is a module of its own in the hierarchical netlist, so its fault input can be tied off at the
# instance. Renaming the state nets removes the testbench's force target.
def damage(text, out):
    if arguments.broken == "regs-fault":
        instance = re.search(r"^  fde_regs u_regs \(.*?^  \);", text, re.M | re.S)
        if instance is None or instance.group(0).count(".fault(fault)") != 1:
            raise CannotRun("found no .fault(fault) connection of u_regs to tie off")
        tied = instance.group(0).replace(".fault(fault)", ".fault(1'b0)")
        text = text[:instance.start()] + tied + text[instance.end():]
        check.say("tied the fault input of u_regs to 0 on purpose, this run must fail")
    else:
        names = len(re.findall(r"\\u_cascade\.state\[\d\] ", text))
        text = re.sub(r"\\u_cascade\.state\[(\d)\] ", r"\\u_cascade.state_q[\1] ", text)
        check.say(f"renamed {names} uses of the state nets on purpose, this run must fail")
    copy = out / "netlist_broken.v"
    copy.write_text(text)
    return copy


# Find the flip-flops that drive the state nets
def state_flops(text):
    flops = {}
    for match in re.finditer(r"^  (sg13g2_\w+) (\S+)\s+\((.*?)\);", text, re.M | re.S):
        cell, name, pins = match.groups()
        output = re.search(r"\.Q\(\\u_cascade\.state\[(\d+)\] \)", pins)
        if output:
            flops.setdefault(int(output.group(1)), []).append((cell, name))
    return flops


def body():
    netlist = Path(arguments.netlist).resolve()
    out = Path(arguments.out).resolve() / (f"broken-{arguments.broken}" if arguments.broken else "netlist")
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
    cell_library = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    sram_models = [kit / f"sg13g2_sram/verilog/RM_IHPSG13_1P_{size}_c2_bm_bist.v" for size in ("256x16", "512x64", "64x64")]
    sram_models.append(kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    bench = ROOT / "tb/fde_tb.sv"
    clock_gate = ROOT / "tests/scan/sg13g2_slgcp_1.v"
    if not netlist.exists():
        raise CannotRun(f"no netlist {netlist}, run make synth first")
    for path in [cell_library, *sram_models, bench, clock_gate]:
        if not path.exists():
            raise CannotRun(f"no file {path}")
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            raise CannotRun(f"{tool} is not on PATH")
    period = json.loads((ROOT / "design.json").read_text())["clocks"][0]["period_ns"]
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    check.say(f"netlist {netlist}")

    text = netlist.read_text()
    if arguments.broken:
        netlist = damage(text, out)
        text = netlist.read_text()

    # Check the state register in the netlist
    flops = state_flops(text)
    found = sorted(flops)
    for bit in found:
        for cell, name in flops[bit]:
            check.say(f"u_cascade.state[{bit}] is the Q output of {cell} {name}")
    cells = [cell for bit in found for cell, name in flops[bit]]
    single = len(cells) == STATE_BITS and all(re.match(r"sg13g2_s?df", cell) for cell in cells)
    check.item(found == list(range(STATE_BITS)) and single,
               f"state register u_cascade.state[2:0] is {STATE_BITS} flip-flops, found bits {found}", "netlist_fault")

    # Refuse latch cells
    # Cells run without delay, so a latch that opens on a clock edge would pass its new value to the flip-flops of
    # that edge. The clock gate's latch opens while the clock is low and is safe.
    latches = sorted(set(re.findall(r"^  (sg13g2_dl[hl]\w*) ", text, re.M)))
    if latches:
        raise CannotRun(f"the netlist holds latch cells {', '.join(latches)}, which zero-delay simulation may get wrong")

    # Build cell models from Liberty
    # read_liberty gives no model for the clock gate, whose function is a statetable, so tests/scan has one.
    status, log = run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {cell_library}; write_verilog -noattr {out}/cells.v"],
                      out / "cells.log", 300)
    if status != 0:
        raise CannotRun(f"yosys exited with {status}, see {out}/cells.log")
    if "module sg13g2_slgcp_1" in (out / "cells.v").read_text():
        raise CannotRun("read_liberty now models sg13g2_slgcp_1: drop the own model")

    # Compile the bench with the netlist
    # The C++ is built without optimization because the build takes far longer than the runs.
    sources = [bench, netlist, out / "cells.v", clock_gate, *sram_models]
    check.say(f"compiling with Verilator on {THREADS} threads")
    status, log = run(["verilator", "--binary", "--timing", "-j", str(THREADS), "--timescale", "1ns/1ps",
                       "--top-module", "fde_tb", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
                       "-Wno-TIMESCALEMOD", "-Wno-DEFOVERRIDE", "--x-initial", "unique", "--x-assign", "unique",
                       "-DFUNCTIONAL", "-DFDE_FAULT_INJECTION", "-DFDE_NETLIST", "-Mdir", str(out / "obj"), "-o", "bench",
                       "-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O0",
                       *map(str, sources)], out / "compile.log", 1200)
    if status != 0:
        for line in log.splitlines():
            if line.startswith("%Error"):
                check.say(line)
        raise CannotRun(f"verilator exited with {status}, see {out}/compile.log")

    # Run the tests from a random initial state
    for test in TESTS:
        plusargs = ["+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}", f"+test={test}", f"+period_ns={period}"]
        check.say(f"running +test={test}")
        status, log = run([str(out / "obj/bench"), *plusargs], out / f"run.test={test}.log", 300)
        lines = [line for line in log.splitlines() if line.strip() and not line.startswith("- ")]
        for line in lines:
            if line.startswith(("fde_tb: ", "ERROR")) or "FAIL" in line or "Error" in line:
                print(f"  {line}", flush=True)
        errors = [line for line in lines if line.startswith(("ERROR", "BENCH FAIL", "%Error")) or "Assertion failed" in line]
        passed = status == 0 and not errors and bool(lines) and lines[-1] == "BENCH PASS"
        last = lines[-1] if lines else "no output"
        check.item(passed, f"+test={test} exits {status} and ends with '{last}'", "netlist_fault")
        if test == "fault":
            forced = sum(bool(re.search(r"forced to 7\b", line)) for line in lines)
            check.item(forced > 0, f"+test=fault forced the state register to 7 in {forced} frames", "netlist_fault")


run_main(check, body)
