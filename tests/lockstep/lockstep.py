#!/usr/bin/env python3
# Lockstep of the head's RTL against release 1.1

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
RELEASE_COMMIT = "dc0e5e3"
THREADS = 4

# Runs added to the bench's list, with other seeds for the random cases
EXTRA_RUNS = [
    "+test=stalls +seed=2",
    "+test=stalls +seed=3",
    "+test=corner_cases +seed=2",
    "+test=resets +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
    "+test=resets +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
    "+test=resets +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
    "+test=resets +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
]

FLIP_FLOPS = {"$dff", "$adff", "$aldff", "$dffe", "$adffe", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr",
              "$dffsre", "$dlatch", "$adlatch", "$dlatchsr"}

parser = argparse.ArgumentParser()
parser.add_argument("--out", default=str(ROOT / "build/lockstep"))
parser.add_argument("--head-rtl", help="folder that holds the head's rtl/, by default the working tree")
parser.add_argument("--plant", help="patch applied to a copy of the head's RTL; every run given must then stop on a "
                                    "mismatch of the lockstep")
parser.add_argument("--runs", nargs="*", help="plusargs of the runs, by default those of design.json and the extra seeds")
parser.add_argument("--random-start", action="store_true",
                    help="leave each copy at its own random start state, to show what the copy of the start state does")
parser.add_argument("--timeout", type=int, default=600, help="wall-clock limit of one run, seconds")
arguments = parser.parse_args()


class CannotRun(Exception):
    pass


def say(message):
    print(f"lockstep: {message}", flush=True)


def run(command, log, timeout, cwd=ROOT):
    with open(log, "w") as stream:
        try:
            result = subprocess.run([str(part) for part in command], cwd=cwd, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            return None, Path(log).read_text(errors="replace")
    return result.returncode, Path(log).read_text(errors="replace")


def git(*command):
    result = subprocess.run(["git", *command], cwd=ROOT, capture_output=True)
    if result.returncode != 0:
        raise CannotRun(f"git {' '.join(command)} failed: {result.stderr.decode(errors='replace').strip()}")
    return result.stdout


# Collect the sources of one copy: the working tree's, or those of the release commit
def head_sources(out):
    design = json.loads((ROOT / "design.json").read_text())
    base = Path(arguments.head_rtl).resolve() if arguments.head_rtl else ROOT
    folder = out / "head_source"
    for name in design["files"]:
        source = base / name
        if not source.exists():
            raise CannotRun(f"no file {source}")
        target = folder / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(source, target)
    if arguments.plant:
        patch = Path(arguments.plant).resolve()
        if not patch.exists():
            raise CannotRun(f"no patch {patch}")
        # Take no fuzz, so that a patch which the head has outgrown fails instead of landing elsewhere
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "--fuzz=0", "-i", str(patch)],
                                cwd=folder, capture_output=True, text=True)
        if result.returncode != 0:
            raise CannotRun(f"the plant {patch.name} does not apply to the head's RTL: {result.stdout.strip()}")
        say(f"planted {patch.name} in the copy of the head's RTL")
    return folder, design["files"], design.get("defines") or []


def release_sources(out):
    design = json.loads(git("show", f"{RELEASE_COMMIT}:design.json"))
    folder = out / "release_source"
    for name in design["files"]:
        target = folder / name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_bytes(git("show", f"{RELEASE_COMMIT}:{name}"))
    return folder, design["files"], design.get("defines") or []


# Copy a design with every module name prefixed, so that both copies can stand in one simulation
def prefixed_copy(folder, files, prefix, out):
    texts = {name: (folder / name).read_text() for name in files}
    modules = set()
    for text in texts.values():
        modules |= set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    if "fde" not in modules:
        raise CannotRun(f"{folder} holds no module fde")
    out.mkdir(parents=True, exist_ok=True)
    copies = []
    renamed = 0
    for name, text in texts.items():
        lines = []
        for line in text.splitlines(keepends=True):
            # Rename declarations and instances only, which begin a line with the module's name
            if re.match(r"^\s*module\s+\w+", line) or re.match(r"^\s*\w+\s*(#|\w+\s*\()", line) or \
                    re.match(r"^\s*\w+\s*$", line):
                head = re.match(r"^(\s*(?:module\s+)?)(\w+)(.*)$", line, re.S)
                if head and head.group(2) in modules:
                    line = head.group(1) + prefix + head.group(2) + head.group(3)
                    renamed += 1
            lines.append(line)
        copy = out / f"{prefix}{Path(name).name}"
        copy.write_text("".join(lines))
        copies.append(copy)
    # An instance left unrenamed names a module that the build lacks, so Verilator stops on it
    return copies, modules, renamed


# List the state of one copy as Yosys elaborates it: flip-flops and memories by variable, kit macros by instance
def state_of(folder, files, defines, out, label):
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
    libraries = [kit / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
    libraries += [kit / f"sg13g2_sram/lib/RM_IHPSG13_1P_{size}_c2_bm_bist_typ_1p20V_25C.lib"
                  for size in ("256x16", "512x64", "64x64")]
    for library in libraries:
        if not library.exists():
            raise CannotRun(f"no file {library}")
    json_file = out / f"{label}_state.json"
    define_options = " ".join(f"-D{item}" for item in defines)
    script = "".join(f"read_liberty -lib {library}; " for library in libraries)
    script += f"read_slang {define_options} {' '.join(files)} --top fde; proc; flatten; write_json {json_file}"
    status, _ = run(["yosys", "-q", "-p", script], out / f"{label}_state.log", 600, cwd=folder)
    if status != 0:
        raise CannotRun(f"Yosys could not elaborate the {label} copy, see {out}/{label}_state.log")
    top = json.loads(json_file.read_text())["modules"]["fde"]

    # Find the bits that some cell or output port reads
    read = set()
    for cell in top["cells"].values():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) != "output":
                read.update(bit for bit in bits if isinstance(bit, int))
    for port in top["ports"].values():
        if port["direction"] == "output":
            read.update(bit for bit in port["bits"] if isinstance(bit, int))

    # Name the functions and tasks, whose locals hold no state from one call to the next
    routines = set()
    for name in files:
        routines |= set(re.findall(r"^\s*(?:function|task)\b(?:\s+automatic)?(?:\s*\[[^]]*\])?\s+(\w+)\s*[;(]",
                                   (folder / name).read_text(), re.M))

    # Skip flip-flops that nothing reads, such as the locals of a function called in a clocked block
    variables = {}
    unread = 0
    for cell_name, cell in top["cells"].items():
        kind = cell["type"]
        if kind in FLIP_FLOPS and not read.intersection(cell["connections"]["Q"]):
            unread += 1
        elif kind in FLIP_FLOPS:
            if not cell_name.startswith("$driver$"):
                raise CannotRun(f"{label}: cannot name the variable of flip-flop {cell_name}")
            # A flip-flop of part of a variable is named with its bits
            name = re.sub(r"\[\d+(:\d+)?\]$", "", cell_name[len("$driver$"):]) \
                if cell_name[len("$driver$"):] not in top["netnames"] else cell_name[len("$driver$"):]
            if name not in top["netnames"] and set(name.split(".")[:-1]) & routines:
                continue
            if name not in top["netnames"]:
                raise CannotRun(f"{label}: flip-flop {cell_name} drives no named variable")
            variables[name] = ("register", len(top["netnames"][name]["bits"]))
        elif kind.startswith("RM_IHPSG13_1P_"):
            variables[f"{cell_name}.i_SRAM_1P_behavioral_bm_bist.memory"] = ("sram", kind)
            variables[f"{cell_name}.i_SRAM_1P_behavioral_bm_bist.dr_r"] = ("sram", kind)
        elif kind == "sg13g2_slgcp_1":
            variables[f"{cell_name}.enable"] = ("latch", kind)
        elif kind.startswith("$mem") and kind not in ("$memrd", "$memrd_v2", "$memwr", "$memwr_v2", "$meminit",
                                                       "$meminit_v2"):
            raise CannotRun(f"{label}: unexpected memory cell {cell_name} of type {kind}")
        elif not kind.startswith("$"):
            raise CannotRun(f"{label}: unexpected cell {cell_name} of type {kind}, neither RTL nor a known kit model")
    for name, memory in top.get("memories", {}).items():
        if name.startswith("$"):
            continue
        variables[name] = ("memory", (memory["width"], memory["size"]))
    # Leave out the locals of functions and tasks, which hold no state from one call to the next
    locals_ = [name for name in variables if set(name.split(".")[:-1]) & routines]
    for name in locals_:
        del variables[name]
    say(f"{label}: {len(variables)} state variables; left out {unread} flip-flops that nothing reads and "
        f"{len(locals_)} locals of functions")
    for name in variables:
        if not re.fullmatch(r"[A-Za-z_][\w]*(\[\d+\])?(\.[A-Za-z_][\w]*(\[\d+\])?)*", name):
            raise CannotRun(f"{label}: cannot reference the variable {name} by hierarchical name")
    return variables


# Write the start-state copy from the 1.1 copy into the head
def write_start_state(head, release, out):
    shared = sorted(name for name in release if name in head and head[name] == release[name])
    changed = sorted(name for name in release if name in head and head[name] != release[name])
    release_only = sorted(name for name in release if name not in head)
    head_only = sorted(name for name in head if name not in release)
    # Copy twice: a reset synchronizer that the first copy changes gives the head an edge of its own reset, which the
    # second copy undoes, 1 ps later and before the first clock edge. Then check that every copied variable agrees.
    lines = ["// Generated by tests/lockstep/lockstep.py from both copies' elaboration, do not edit", "",
             "task automatic copy_start_state;"]
    if not arguments.random_start:
        lines += [f"    u_head.{name} = u_ref.{name};" for name in shared]
    lines += ["endtask", "", "initial begin", "    copy_start_state();", "    #0.001;", "    copy_start_state();",
              "    #0.001;"]
    if not arguments.random_start:
        lines += [f"    if (u_head.{name} != u_ref.{name}) $fatal(1, \"lockstep: start state of {name} differs\");"
                  for name in shared]
    lines += [f"    $display(\"lockstep: start state of {len(shared)} variables equal in both copies at %0.3f ns\", "
              "$realtime);", "end", ""]
    (out / "lockstep_start_state.svh").write_text("\n".join(lines))
    kinds = {}
    for name in shared:
        kinds[release[name][0]] = kinds.get(release[name][0], 0) + 1
    bits = sum(release[name][1] for name in shared if release[name][0] == "register")
    if arguments.random_start:
        say(f"start state: {len(shared)} variables left at each copy's own random value on request")
        shared = []
    say(f"start state: {len(shared)} variables copied from 1.1 into the head "
        f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}, {bits} register bits)")
    report = []
    for title, names in (("changed in width or kind, left at random", changed),
                         ("only in 1.1, not copied", release_only),
                         ("only in the head, left at random", head_only)):
        say(f"start state: {len(names)} variables {title}{': ' + ', '.join(names) if names else ''}")
        report += [f"{title}: {name}" for name in names]
    (out / "start_state.txt").write_text("\n".join([f"copied: {name}" for name in shared] + report) + "\n")


def kit_models():
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    models = [kit / f"RM_IHPSG13_1P_{size}_c2_bm_bist.v" for size in ("256x16", "512x64", "64x64")]
    models += [kit / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", ROOT / "tests/scan/sg13g2_slgcp_1.v"]
    for model in models:
        if not model.exists():
            raise CannotRun(f"no file {model}")
    return models


def bench_runs():
    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    if bench["files"] != ["tb/fde_tb.sv"] or bench["top"] != "fde_tb":
        raise CannotRun(f"design.json names another bench ({bench['top']}, {bench['files']})")
    period = design["clocks"][0]["period_ns"]
    runs = arguments.runs if arguments.runs else bench["plusargs"] + EXTRA_RUNS
    return runs, period, bench.get("timescale") or "1ns/1ps", bench.get("defines") or []


def simulate(binary, plusargs, period, out):
    name = ",".join(item.lstrip("+") for item in plusargs.split())
    command = [binary, "+verilator+seed+1", *plusargs.split(), f"+period_ns={period}"]
    started = time.time()
    status, log = run(command, out / f"run.{name}.log", arguments.timeout)
    return name, status, log, time.time() - started


# Judge one run: the bench's verdict and the lockstep's own lines
def judge(status, log):
    lines = [line for line in log.splitlines() if line.strip()]
    mismatch = next((line for line in lines if "lockstep: MISMATCH" in line), None)
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    edges = next((line for line in lines if re.match(r"lockstep: \d+ clk edges and \d+ pclk edges compared", line)), None)
    errors = [line for line in lines if line.startswith(("ERROR", "%Error", "%Fatal")) or "$error" in line]
    if mismatch:
        return "mismatch", mismatch[mismatch.find("lockstep: "):]
    if status is None:
        return "FAIL", f"no end within {arguments.timeout} s of wall time"
    if status != 0 or errors or not verdicts or verdicts[-1] != "BENCH PASS" or "BENCH FAIL" in verdicts:
        first = errors[0] if errors else (verdicts[-1] if verdicts else f"exit status {status}, no bench verdict")
        return "FAIL", f"bench failed: {first}"
    if edges is None:
        return "FAIL", "the lockstep printed no count of compared edges"
    if not any(re.match(r"lockstep: start state of \d+ variables equal", line) for line in lines):
        return "FAIL", "the lockstep printed no check of the start state"
    counts = re.findall(r"\d+", edges)
    if int(counts[0]) == 0 or int(counts[1]) == 0:
        return "FAIL", f"compared nothing: {edges}"
    return "PASS", f"BENCH PASS, {counts[0]} clk and {counts[1]} pclk edges equal"


def body():
    wall = time.time()
    out = Path(arguments.out).resolve()
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for tool in ("verilator", "yosys", "git", "patch"):
        if shutil.which(tool) is None:
            raise CannotRun(f"{tool} is not on PATH")
    runs, period, timescale, bench_defines = bench_runs()

    # Copy both designs with prefixed module names
    head_folder, head_files, head_defines = head_sources(out)
    release_folder, release_files, release_defines = release_sources(out)
    say(f"head: {len(head_files)} files from {arguments.head_rtl or 'the working tree'}; release 1.1: "
        f"{len(release_files)} files of commit {RELEASE_COMMIT}")
    copies = []
    for folder, files, prefix in ((head_folder, head_files, "head_"), (release_folder, release_files, "ref_")):
        copied, modules, renamed = prefixed_copy(folder, files, prefix, out / prefix.rstrip("_"))
        say(f"copy {prefix}: {len(modules)} modules, {renamed} declarations and instances renamed")
        copies += copied
    if head_defines != release_defines:
        raise CannotRun(f"the head's defines {head_defines} differ from 1.1's {release_defines}")

    # Give both copies one start state
    head_state = state_of(head_folder, head_files, head_defines, out, "head")
    release_state = state_of(release_folder, release_files, release_defines, out, "release")
    write_start_state(head_state, release_state, out)

    # Build the bench around the lockstep, as sign-off builds its bench
    say(f"building the bench with Verilator on {THREADS} threads")
    started = time.time()
    models = kit_models()
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--timescale", timescale, "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN", "-DFUNCTIONAL", *[f"-D{item}" for item in head_defines],
               *[f"-D{item}" for item in bench_defines], "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "fde_tb", "-Mdir", out / "obj", "-o", "lockstep", "-I" + str(out),
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", *models, *copies, HERE / "fde_lockstep.sv",
               ROOT / "tb/fde_tb.sv"]
    (out / "build.cmd").write_text(shlex.join(str(part) for part in command) + "\n")
    status, log = run(command, out / "build.log", 1800)
    if status != 0:
        for line in [line for line in log.splitlines() if line.startswith("%Error")][:5]:
            say(line)
        raise CannotRun(f"the bench did not build, see {out}/build.log")
    say(f"built in {time.time() - started:.0f} s")

    # Run every entry, four at a time
    say(f"running {len(runs)} runs at clk period {period} ns")
    results = {}
    with ThreadPoolExecutor(max_workers=THREADS) as pool:
        jobs = [pool.submit(simulate, out / "obj/lockstep", plusargs, period, out) for plusargs in runs]
        for job in jobs:
            name, status, log, seconds = job.result()
            verdict, text = judge(status, log)
            results[name] = verdict
            say(f"{name}: {verdict} ({seconds:.0f} s) {text}")
    say(f"wall time {time.time() - wall:.0f} s")

    # Sum up: with a plant every run must stop on a mismatch, without one every run must pass
    if arguments.plant:
        caught = [name for name, verdict in results.items() if verdict == "mismatch"]
        say(f"{len(caught)} of {len(results)} runs stop on a mismatch of the planted copy")
        return len(caught) == len(results)
    passed = [name for name, verdict in results.items() if verdict == "PASS"]
    say(f"{len(passed)} of {len(results)} runs pass in lockstep")
    return len(passed) == len(results)


def main():
    try:
        good = body()
    except CannotRun as error:
        say(f"cannot run: {error}")
        say("FAIL")
        sys.exit(2)
    say("PASS" if good else "FAIL")
    sys.exit(0 if good else 1)


if __name__ == "__main__":
    main()
