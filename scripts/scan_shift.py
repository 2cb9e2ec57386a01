#!/usr/bin/env python3
# Scan shift simulation of the layout's netlist

import argparse
import os
import shutil
import subprocess
from pathlib import Path

from own_check import ROOT, CannotRun, Check, run_main

RESULTS = ROOT / "build/flow/results/ihp-sg13g2/fde/base"
THREADS = 4
CHAINS = 16

parser = argparse.ArgumentParser()
parser.add_argument("--odb", default=str(RESULTS / "6_final.odb"))
parser.add_argument("--out", default=str(ROOT / "build/own/scan"))
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--break-chain", type=int, help="move one flop's scan enable in this chain to a low input")
arguments = parser.parse_args()
check = Check("scan", ["scan_shift"])


def run(command, log, timeout, **options):
    check.say(f"running {Path(command[0]).name}, log {log}")
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, **options)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise CannotRun(f"{Path(command[0]).name} exited with {result.returncode}, see {log}")
    return Path(log).read_text()


def body():
    odb = Path(arguments.odb).resolve()
    out = Path(arguments.out).resolve()
    if not odb.exists():
        raise CannotRun(f"no database {odb}")
    for tool in ("openroad", "yosys", "verilator"):
        if shutil.which(tool) is None:
            raise CannotRun(f"{tool} is not on PATH")
    cell_library = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    sram_kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    sram_libraries = [sram_kit / f"RM_IHPSG13_1P_{size}_c2_bm_bist_typ_1p20V_25C.lib" for size in ("256x16", "512x64", "64x64")]
    for library in [cell_library, *sram_libraries]:
        if not library.exists():
            raise CannotRun(f"no Liberty file {library}")
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # Write the netlist and trace the chains
    environment = dict(os.environ, SCAN_ODB=str(odb), SCAN_OUT=str(out))
    if arguments.break_chain is not None:
        check.say(f"breaking chain {arguments.break_chain} on purpose, this run must fail")
        environment["SCAN_BREAK"] = str(arguments.break_chain)
    log = run(["openroad", "-no_init", "-threads", str(THREADS), "-exit", str(ROOT / "scripts/scan_chains.tcl")],
              out / "trace.log", 900, env=environment)
    for line in log.splitlines():
        if line.startswith("scan: "):
            print(line, flush=True)
    chains = {}
    for line in (out / "chains.tsv").read_text().splitlines():
        index, length, inverted = (int(field) for field in line.split("\t"))
        chains[index] = (length, inverted)
    if sorted(chains) != list(range(CHAINS)):
        raise CannotRun(f"the trace gave chains {sorted(chains)}, not 0 to {CHAINS - 1}")

    # Build cell models from Liberty
    # read_liberty gives no model for the clock gate, whose function is a statetable, so tests/scan has one.
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {cell_library}; write_verilog -noattr {out}/cells.v"],
        out / "cells.log", 300)
    sram_reads = "; ".join(f"read_liberty -lib {library}" for library in sram_libraries)
    run(["yosys", "-q", "-p", f"{sram_reads}; write_verilog -noattr -blackboxes {out}/srams.v"], out / "srams.log", 300)
    if "module sg13g2_slgcp_1" in (out / "cells.v").read_text():
        raise CannotRun("read_liberty now models sg13g2_slgcp_1: drop the own model")

    # Compile the bench with Verilator
    sources = [ROOT / "tests/scan/fde_scan_tb.sv", ROOT / "tests/scan/sg13g2_slgcp_1.v", out / "cells.v", out / "srams.v",
               out / "fde.v"]
    run(["verilator", "--binary", "--timing", "-j", str(THREADS), "--top-module", "fde_scan_tb", "-Wno-fatal",
         "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique", "-Mdir", str(out / "obj"),
         "-o", "scan_sim", *map(str, sources)], out / "compile.log", 3600)

    # Shift the patterns
    plusargs = [f"+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}", f"+seed={arguments.seed}"]
    for index, (length, inverted) in chains.items():
        plusargs += [f"+length{index}={length}", f"+inverted{index}={inverted}"]
    log = run([str(out / "obj/scan_sim"), *plusargs], out / "sim.log", 1800)

    # Judge each chain from the bench's lines
    verdicts = {}
    for line in log.splitlines():
        words = line.split()
        if len(words) >= 4 and words[0] == "scan:" and words[1] == "chain" and words[3] in ("pass,", "FAIL,"):
            verdicts[int(words[2])] = words[3] == "pass,", line.split(" ", 4)[4]
        elif line.startswith("scan: ") and words[1] not in ("PASS", "FAIL"):
            print(line, flush=True)
    if sorted(verdicts) != list(range(CHAINS)):
        raise CannotRun(f"the bench judged chains {sorted(verdicts)}, not 0 to {CHAINS - 1}, see {out}/sim.log")
    for index in range(CHAINS):
        ok, text = verdicts[index]
        check.item(ok, f"chain {index} ({chains[index][0]} flops): {text}", "scan_shift")
    check.say("chain lengths " + ", ".join(str(chains[index][0]) for index in range(CHAINS)))


run_main(check, body)
