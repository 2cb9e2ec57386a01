#!/usr/bin/env python3
# Early power estimate of a layout database

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
THREADS = 4
UNANNOTATED_LIMIT = 0.05
TREE_CELL = re.compile(r"sg13g2_(buf|inv|clkbuf|clkinv)_\d+$")
GATE_CELL = re.compile(r"sg13g2_slgcp_\d+$")

parser = argparse.ArgumentParser()
parser.add_argument("--odb", default=str(ROOT / "build/flow/results/ihp-sg13g2/fde/base/4_cts.odb"))
parser.add_argument("--out", help="results folder, build/power-estimate/<stage> by default")
parser.add_argument("--max-mw", type=float, help="fail if the total is above this")
parser.add_argument("--test", default="workload")
arguments = parser.parse_args()


class CannotRun(Exception):
    pass


def say(message):
    print(f"power_estimate: {message}", flush=True)


def run(command, log, timeout, **options):
    say(f"running {Path(command[0]).name}, log {log}")
    started = time.time()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT,
                                    **options)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise CannotRun(f"{Path(command[0]).name} exited with {result.returncode}, see {log}")
    say(f"{Path(command[0]).name} done in {time.time() - started:.0f} s")
    return Path(log).read_text(errors="replace")


# Find the typical views that the flow names
def typical_libraries(environment):
    rule = "typical:\n\t@echo $(TYP_LIB_FILES)\n"
    result = subprocess.run(["make", "--no-print-directory", "-s", "-f", str(ROOT / "flow/config.mk"), "-f", "-",
                             f"FDE_ROOT={ROOT}", "typical"], input=rule, capture_output=True, text=True, env=environment, cwd=ROOT)
    libraries = [Path(word) for word in result.stdout.split()]
    if result.returncode != 0 or not libraries:
        raise CannotRun(f"could not read TYP_LIB_FILES from flow/config.mk: {result.stderr.strip()}")
    return libraries


# Sum the toggle counts of the netlist's nets
# Verilator writes one point for each edge of each bit. Names that are not plain identifiers come encoded as __0XX.
def read_toggles(coverage, netlist):
    toggles = defaultdict(int)
    points = 0
    for line in coverage.read_text(errors="replace").splitlines():
        if not line.startswith("C '"):
            continue
        quote = line.rindex("'")
        fields = dict(field.split("\x02", 1) for field in line[3:quote].split("\x01")[1:])
        if fields.get("t") != "toggle":
            raise CannotRun(f"unexpected coverage point {line[:120]!r}")
        if fields["f"] != str(netlist):
            continue
        if fields["h"] != "fde_tb.dut":
            raise CannotRun(f"netlist point outside fde_tb.dut: {fields['h']}")
        name, edge = fields["o"].rsplit(":", 1)
        if edge not in ("0->1", "1->0"):
            raise CannotRun(f"coverage point without an edge: {fields['o']}")
        name = re.sub(r"__0([0-9a-fA-F]{2})", lambda match: chr(int(match.group(1), 16)), name)
        toggles[name] += int(line[quote + 1:])
        points += 1
    if not toggles:
        raise CannotRun(f"no toggle point of {netlist} in {coverage}")
    say(f"{points} toggle points on {len(toggles)} nets")
    return toggles


# Connections of the written netlist
def read_netlist(netlist, outputs):
    drivers = {}
    loads = defaultdict(list)
    cells = {}
    text = netlist.read_text()
    for match in re.finditer(r"^ (sg13g2_\w+|RM_\w+) (\\\S+ |\S+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, pins = match.groups()
        name = name.strip().lstrip("\\")
        cells[name] = cell
        for pin, connection in re.findall(r"\.(\w+)\(([^()]*)\)", pins):
            for net in connection.strip().strip("{}").split(","):
                net = net.strip().lstrip("\\")
                if not net:
                    continue
                if pin in outputs.get(cell, ()):
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    return cells, drivers, loads


# Output pins of the cell models
def read_outputs(models):
    outputs = defaultdict(set)
    module = None
    for line in models.read_text().splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["module"]:
            module = words[1].split("(")[0]
        elif words[:1] == ["output"] and module:
            outputs[module].add(words[-1])
    return outputs


# Nets of the clock network
def clock_nets(roots, cells, drivers, loads):
    outputs_of = defaultdict(list)
    for net, (name, pin) in drivers.items():
        outputs_of[name].append(net)
    nets = list(roots)
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in loads.get(net, ()):
            if TREE_CELL.match(cells[load]) or (GATE_CELL.match(cells[load]) and pin == "CLK"):
                nets.extend(outputs_of[load])
    return seen


# Sampler of the signal levels
# Toggle counts give no duty, and the SRAM and flip-flop power tables depend on their pin states, so every net off
# the clock network is sampled at each falling edge of the core clock, when the core's nets are settled.
def write_sampler(path, netlist, names, clock, levels):
    vectors = set(re.findall(r"^ (?:input|output|inout|wire) \[\d+:\d+\] (\w+);", netlist.read_text(), re.M))
    references = []
    for name in names:
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        if match and match.group(1) in vectors:
            references.append(name)
        elif re.match(r"^[A-Za-z_]\w*$", name):
            references.append(name)
        else:
            references.append(f"\\{name} ")
    count = len(references)
    with open(path, "w") as stream:
        stream.write("// Level sampler for the power estimate\n\nmodule power_sampler;\n\n")
        stream.write(f"  wire [{count - 1}:0] levels = {{\n")
        stream.write(",\n".join(f"    fde_tb.dut.{reference}" for reference in reversed(references)))
        stream.write("\n  };\n\n")
        stream.write(f"  int unsigned samples = 0;\n  int unsigned high [0:{count - 1}];\n\n")
        stream.write(f"  initial for (int index = 0; index < {count}; index++) high[index] = 0;\n\n")
        stream.write(f"  always @(negedge fde_tb.{clock}) begin\n    samples = samples + 1;\n")
        stream.write(f"    for (int index = 0; index < {count}; index++) high[index] = high[index] + levels[index];\n")
        stream.write("  end\n\n  final begin\n    int stream;\n")
        stream.write(f'    stream = $fopen("{levels}", "w");\n')
        stream.write('    $fwrite(stream, "samples\\t%0d\\n", samples);\n')
        stream.write(f"    for (int index = 0; index < {count}; index++)\n")
        stream.write('      $fwrite(stream, "%0d\\t%0d\\n", index, high[index]);\n')
        stream.write("    $fclose(stream);\n  end\n\nendmodule\n\nbind fde_tb power_sampler u_power_sampler ();\n")


# Split the clock network into branches at the clock gates
def clock_branches(roots, cells, drivers, loads, power, toggles):
    outputs_of = defaultdict(list)
    for net, (name, pin) in drivers.items():
        outputs_of[name].append(net)
    branches = []
    pending = [(root, "", root, root) for root in roots]
    while pending:
        name, parent, root, start = pending.pop(0)
        branch = {"name": name, "parent": parent, "root": root, "tree": 0, "tree_w": 0.0, "sinks": 0,
                  "sinks_w": 0.0, "gate_w": power.get(name, 0.0), "toggles": toggles.get(start, 0)}
        nets = [start]
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in loads.get(net, ()):
                cell = cells[load]
                if TREE_CELL.match(cell):
                    branch["tree"] += 1
                    branch["tree_w"] += power.get(load, 0.0)
                    nets.extend(outputs_of[load])
                elif GATE_CELL.match(cell) and pin == "CLK":
                    pending.append((load, name, root, outputs_of[load][0]))
                else:
                    branch["sinks"] += 1
                    branch["sinks_w"] += power.get(load, 0.0)
        branch["ratio"] = branch["toggles"] / (toggles.get(root, 0) or 1)
        branch["total_w"] = branch["gate_w"] + branch["tree_w"] + branch["sinks_w"]
        branches.append(branch)
    return branches


def body():
    started = time.time()
    odb = Path(arguments.odb).resolve()
    stage = odb.stem
    out = Path(arguments.out).resolve() if arguments.out else ROOT / "build/power-estimate" / stage
    environment = dict(os.environ)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    environment.setdefault("PDK_ROOT", "/opt/pdk")
    kit = Path(environment["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    design = json.loads((ROOT / "design.json").read_text())
    period = design["clocks"][0]["period_ns"]

    # Check the inputs and tools
    say(f"database {odb}")
    sdc = odb.with_suffix(".sdc")
    libraries = typical_libraries(environment)
    sizes = [re.search(r"RM_IHPSG13_1P_(\w+?)_c2", macro).group(1) for macro in design["macros"]]
    sram_models = [kit / f"RM_IHPSG13_1P_{size}_c2_bm_bist.v" for size in sizes]
    sram_models.append(kit / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    bench = [ROOT / path for path in design["bench"]["files"]]
    clock_gate = ROOT / "tests/scan/sg13g2_slgcp_1.v"
    window = ROOT / "scripts/power_window.sv"
    setrc = ROOT / "flow/setrc.tcl"
    for path in [odb, sdc, *libraries, *sram_models, *bench, clock_gate, window, setrc]:
        if not path.exists():
            raise CannotRun(f"no file {path}")
    for tool in ("openroad", "yosys", "verilator", "make"):
        if shutil.which(tool) is None:
            raise CannotRun(f"{tool} is not on PATH")
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    say(f"results in {out}")

    # Write the netlist
    log = run(["openroad", "-no_init", "-threads", str(THREADS), "-exit", str(ROOT / "scripts/power_netlist.tcl")],
              out / "netlist.log", 900, env=dict(environment, POWER_ODB=str(odb), POWER_OUT=str(out)))
    for line in log.splitlines():
        if line.startswith("power_netlist: "):
            print(line, flush=True)
    netlist = out / "fde.v"
    if not netlist.exists():
        raise CannotRun(f"openroad wrote no {netlist}")

    # Build cell models from Liberty
    # read_liberty gives no model for the clock gate, whose function is a statetable, so tests/scan has one.
    cell_library = next((library for library in libraries if "stdcell" in library.name), None)
    if cell_library is None:
        raise CannotRun("TYP_LIB_FILES names no standard cell Liberty")
    models = out / "cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {cell_library}; write_verilog -noattr {models}"],
        out / "cells.log", 300)
    if "module sg13g2_slgcp_1" in models.read_text():
        raise CannotRun("read_liberty now models sg13g2_slgcp_1: drop the own model")

    # Sample the levels off the clock network
    outputs = read_outputs(models)
    outputs.update(read_outputs(clock_gate))
    cells, drivers, loads = read_netlist(netlist, outputs)
    roots = [clock["port"] for clock in design["clocks"]]
    clocked = clock_nets(roots, cells, drivers, loads)
    sampled = sorted(net for net in set(drivers) | set(loads) if net not in clocked and not re.match(r"\d+'", net))
    sampler = out / "power_sampler.sv"
    levels = out / "levels.tsv"
    write_sampler(sampler, netlist, sampled, roots[0], levels)
    say(f"{len(clocked)} clock nets, {len(sampled)} nets sampled for their duty")

    # Count toggles on the netlist only
    # Verilator leaves names with a leading underscore out of toggle coverage unless told, and most of the
    # synthesized nets have one.
    config = out / "coverage.vlt"
    config.write_text("`verilator_config\n" + "".join(
        f'coverage_off -file "{path}"\n' for path in [*bench, clock_gate, models, window, sampler, *sram_models]))
    sources = [config, *bench, window, sampler, netlist, models, clock_gate, *sram_models]
    say(f"compiling with Verilator on {THREADS} threads")
    log = run(["verilator", "--binary", "--timing", "-j", str(THREADS), "--timescale", design["bench"]["timescale"],
               "--top-module", design["bench"]["top"], "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
               "-Wno-TIMESCALEMOD", "-Wno-DEFOVERRIDE", "--x-initial", "unique", "--x-assign", "unique",
               "-DFUNCTIONAL", "--coverage-toggle", "--coverage-underscore", "-Mdir", str(out / "obj"), "-o", "bench",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O0", *map(str, sources)], out / "compile.log", 1800)

    # Run the workload
    coverage = out / "coverage.dat"
    log = run([str(out / "obj/bench"), f"+test={arguments.test}", f"+verilator+coverage+file+{coverage}"],
              out / f"run.test={arguments.test}.log", 1200)
    lines = [line for line in log.splitlines() if line.strip() and not line.startswith("- ")]
    if "BENCH PASS" not in lines:
        raise CannotRun(f"the bench did not pass +test={arguments.test}, see {out}/run.test={arguments.test}.log")
    ends = [float(match.group(1)) for match in re.finditer(r"^power_window: end at ([\d.]+) ns", log, re.M)]
    if len(ends) != 1 or ends[0] <= 0:
        raise CannotRun("the bench printed no end of the run")
    window_ns = ends[0]
    say(f"+test={arguments.test} passed, {window_ns:.3f} ns simulated")

    # Turn counts into densities
    toggles = read_toggles(coverage, netlist)
    clock_toggles = toggles.get(design["clocks"][0]["port"], 0)
    expected = 2 * window_ns / period
    say(f"{design['clocks'][0]['port']} toggled {clock_toggles} times, {expected:.0f} expected from the period")
    if abs(clock_toggles - expected) > 4:
        raise CannotRun("the clock toggle count does not match the simulated time")
    rows = levels.read_text().split("\n")
    samples = int(rows[0].split("\t")[1])
    high = {sampled[int(index)]: int(count) for index, count in (row.split("\t") for row in rows[1:] if row)}
    if samples == 0 or len(high) != len(sampled):
        raise CannotRun(f"{levels} holds {len(high)} of {len(sampled)} nets over {samples} samples")
    activity = out / "activity.tsv"
    with open(activity, "w") as stream:
        for name, count in sorted(toggles.items()):
            duty = high[name] / samples if name in high else 0.5
            stream.write(f"{name}\t{count / window_ns:.9g}\t{duty:.6f}\t{count}\n")

    # Estimate power in OpenROAD
    log = run(["openroad", "-no_init", "-threads", str(THREADS), "-exit", str(ROOT / "scripts/power_estimate.tcl")],
              out / "power.log", 1800,
              env=dict(environment, POWER_ODB=str(odb), POWER_SDC=str(sdc), POWER_OUT=str(out),
                       POWER_LIBS=" ".join(map(str, libraries)), POWER_SETRC=str(setrc),
                       POWER_ACTIVITY=str(activity)))
    for line in log.splitlines():
        if line.startswith("power_estimate: "):
            print(line, flush=True)
    match = re.search(r"^power_estimate: annotated (\d+) of (\d+) pins, (\d+) unannotated", log, re.M)
    if match is None:
        raise CannotRun(f"no annotation count in {out}/power.log")
    annotated, pins, unannotated = map(int, match.groups())
    if pins == 0 or annotated + unannotated != pins:
        raise CannotRun(f"the annotation count does not add up in {out}/power.log")

    # Read the groups
    report = json.loads((out / "power.json").read_text())
    groups = {}
    for group in ("clock", "sequential", "combinational", "macro", "pad", "total"):
        entry = next((value for key, value in report.items() if key.lower() == group), None)
        if entry is None or "total" not in entry:
            raise CannotRun(f"no group {group} in {out}/power.json")
        groups[group] = entry["total"] * 1e3

    # Check the instance table against the total
    power = {}
    for line in (out / "instances.tsv").read_text().splitlines()[1:]:
        fields = line.split("\t")
        power[fields[0]] = float(fields[5])
    instances_mw = sum(power.values()) * 1e3
    if abs(instances_mw - groups["total"]) > 0.001 * groups["total"]:
        raise CannotRun(f"the instances add up to {instances_mw:.3f} mW, the report to {groups['total']:.3f} mW")

    # Sum the clock gate branches
    unknown = [name for name in cells if name not in power]
    if unknown:
        raise CannotRun(f"{len(unknown)} netlist cells are missing from instances.tsv, e.g. {unknown[0]}")
    branches = clock_branches(roots, cells, drivers, loads, power, toggles)
    with open(out / "branches.tsv", "w") as stream:
        stream.write("branch\tparent\tgate_mw\ttree_cells\ttree_mw\tsinks\tsinks_mw\ttotal_mw\tclock_toggles\t"
                     "open_ratio\n")
        for branch in branches:
            stream.write(f"{branch['name']}\t{branch['parent']}\t{branch['gate_w'] * 1e3:.4f}\t{branch['tree']}\t"
                         f"{branch['tree_w'] * 1e3:.4f}\t{branch['sinks']}\t{branch['sinks_w'] * 1e3:.4f}\t"
                         f"{branch['total_w'] * 1e3:.4f}\t{branch['toggles']}\t{branch['ratio']:.4f}\n")
    say(f"{'branch':<40} {'open':>6} {'tree':>5} {'sinks':>6} {'mW':>8}")
    for branch in branches:
        say(f"{branch['name']:<40} {branch['ratio']:>6.3f} {branch['tree']:>5} {branch['sinks']:>6} "
            f"{branch['total_w'] * 1e3:>8.3f}")

    # Note a database without a tree
    # Before the tree is built the clock nets are ideal, so the clock group holds the gates alone and the flip-flops
    # see ideal clock edges. The figure then leaves out the tree and part of the flip-flops' clock power.
    if not any(branch["tree"] for branch in branches):
        say("no clock tree in this database: the clock group holds the gates only and the clock edges are ideal, so "
            "the tree and part of the flip-flops' clock power are left out")

    # Give the figures
    share = unannotated / pins
    summary = {"odb": str(odb), "test": arguments.test, "window_ns": window_ns, "pins": pins,
               "unannotated_pins": unannotated, "groups_mw": groups, "seconds": round(time.time() - started)}
    (out / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    say(f"{unannotated} of {pins} pins unannotated ({100 * share:.2f} %, at most {100 * UNANNOTATED_LIMIT:.0f} %)")
    say(f"total {groups['total']:.2f} mW (clock {groups['clock']:.2f}, sequential {groups['sequential']:.2f}, "
        f"combinational {groups['combinational']:.2f}, macro {groups['macro']:.2f})")
    say(f"done in {time.time() - started:.0f} s")
    failed = False
    if share > UNANNOTATED_LIMIT:
        say(f"FAIL: {100 * share:.2f} % of the pins are unannotated, see {out}/unannotated.txt")
        failed = True
    if arguments.max_mw is not None and groups["total"] > arguments.max_mw:
        say(f"FAIL: {groups['total']:.2f} mW is above the limit of {arguments.max_mw:g} mW")
        failed = True
    return failed


def main():
    try:
        failed = body()
    except CannotRun as error:
        say(f"cannot run: {error}")
        failed = True
    except Exception as error:
        say(f"cannot run: {type(error).__name__}: {error}")
        failed = True
    say("FAIL" if failed else "PASS")
    sys.exit(1 if failed else 0)


main()
