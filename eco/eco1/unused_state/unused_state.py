#!/usr/bin/env python3
# Forced unused phase codes of the scaler and the gradient

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(HERE))
sys.dont_write_bytecode = True
from force_file import UNITS, CannotRun, write_netlist, write_rtl

THREADS = 4
# The scaler's idle phase is the code with no bit set, so that case between frames is legal on either release.
LEGAL = {"scaler_no_bit_between_frames"}
CASES = [
    ("scaler_no_bit_mid_frame", "scaler", "none", "mid"),
    ("scaler_two_bits_mid_frame", "scaler", "two", "mid"),
    ("scaler_no_bit_between_frames", "scaler", "none", "between"),
    ("scaler_two_bits_between_frames", "scaler", "two", "between"),
    ("gradient_no_bit_mid_frame", "gradient", "none", "mid"),
    ("gradient_two_bits_mid_frame", "gradient", "two", "mid"),
    ("gradient_no_bit_between_frames", "gradient", "none", "between"),
    ("gradient_two_bits_between_frames", "gradient", "two", "between"),
]

parser = argparse.ArgumentParser()
parser.add_argument("--source", choices=("netlist", "rtl"), default="netlist")
parser.add_argument("--netlist", default=str(ROOT / "build/flow/results/ihp-sg13g2/fde/base/1_2_yosys.v"))
parser.add_argument("--filelist", default=str(ROOT / "rtl/fde.f"), help="source list of the RTL, in the form of rtl/fde.f")
parser.add_argument("--rtl-root", help="folder that relative paths of the source list start from, by default the "
                                       "parent of the list's folder")
parser.add_argument("--bench", default=str(ROOT / "tb/fde_tb.sv"))
parser.add_argument("--cases", default=str(ROOT / "tests/cases"))
parser.add_argument("--out", default=str(ROOT / "build/unused-state/run"))
parser.add_argument("--expect", choices=("pass", "known-miss"), default="pass",
                    help="known-miss: every case must fail, as on release 1.0")
parser.add_argument("--break", dest="broken", choices=("flop-names",),
                    help="rename the phase flip-flops in a copy of the netlist, the run must then be unable to run")
parser.add_argument("--only", nargs="*", help="run only these cases")
parser.add_argument("--probe", nargs="*", metavar="UNIT.REGISTER=BITS@MOMENT",
                    help="instead of the cases, force another register of a netlist to a value in mid-frame (mid) or "
                         "between frames (between), for the inventory of state registers")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--timeout", type=int, default=900, help="wall-clock limit of one simulation, seconds")
arguments = parser.parse_args()


def say(message):
    print(f"unused-state: {message}", flush=True)


def run(command, log, timeout, cwd=ROOT):
    with open(log, "w") as stream:
        try:
            result = subprocess.run([str(part) for part in command], cwd=cwd, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            return None, Path(log).read_text(errors="replace")
    return result.returncode, Path(log).read_text(errors="replace")


# Read a source list: +define+ lines, comments and paths with environment variables
def read_filelist(path, base):
    defines = []
    files = []
    for raw in Path(path).read_text().splitlines():
        line = raw.split("//")[0].strip()
        if not line:
            continue
        if line.startswith("+define+"):
            defines += [f"-D{item}" for item in line[len("+define+"):].split("+") if item]
            continue
        if line.startswith(("+", "-")):
            raise CannotRun(f"{path}: cannot read the option {line}")
        expanded = os.path.expandvars(line.replace("${PDK_ROOT}", os.environ.get("PDK_ROOT", "/opt/pdk")))
        if "$" in expanded:
            raise CannotRun(f"{path}: unset variable in {line}")
        file = Path(expanded)
        if not file.is_absolute():
            file = base / file
        if not file.exists():
            raise CannotRun(f"{path}: no file {file}")
        files.append(file)
    if not files:
        raise CannotRun(f"{path} lists no file")
    return defines, files


# Copy the bench with the test included and selectable as +test=unused_state
def derive_bench(bench, out):
    text = Path(bench).read_text()
    anchors = {
        "  // Watchdog\n": '`include "unused_state_test.svh"\n\n  // Watchdog\n',
        '      "fault": test_fault();\n': '      "fault": test_fault();\n      "unused_state": test_unused_state();\n',
    }
    for anchor, replacement in anchors.items():
        count = text.count(anchor)
        if count != 1:
            raise CannotRun(f"{bench}: found {count} places for {anchor.strip()!r}, expected one")
        text = text.replace(anchor, replacement)
    copy = out / "fde_tb_unused_state.sv"
    copy.write_text(f"// Generated by eco/eco1/unused_state/unused_state.py from {bench}, do not edit\n" + text)
    return copy


# Rename the phase flip-flops in a copy of the netlist
def damage(netlist, out):
    text = Path(netlist).read_text()
    text, count = re.subn(r"\\((?:u_scaler/|u_gradient/)?)phase\[(\d+)\]\$", r"\\\1phase_state[\2]$", text)
    say(f"renamed {count} phase flip-flops in a copy of the netlist on purpose, this run must be unable to run")
    copy = out / "netlist_renamed.v"
    copy.write_text(text)
    return copy


def kit_paths():
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
    srams = [kit / f"sg13g2_sram/verilog/RM_IHPSG13_1P_{size}_c2_bm_bist.v" for size in ("256x16", "512x64", "64x64")]
    srams.append(kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    return kit, srams


VERILATOR = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--timescale", "1ns/1ps", "--top-module", "fde_tb",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD", "-Wno-DEFOVERRIDE"]


# Build the bench on the netlist, with cell models from Liberty as tests/netlist does
def build_netlist(out, bench_dir):
    netlist = Path(arguments.netlist).resolve()
    kit, srams = kit_paths()
    library = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    clock_gate = ROOT / "tests/scan/sg13g2_slgcp_1.v"
    for path in [netlist, library, clock_gate, *srams]:
        if not path.exists():
            raise CannotRun(f"no file {path}")
    if shutil.which("yosys") is None:
        raise CannotRun("yosys is not on PATH")
    if arguments.broken:
        netlist = damage(netlist, out)
    say(f"netlist {netlist}")
    text = netlist.read_text(errors="replace")
    latches = sorted(set(re.findall(r"^\s*(sg13g2_dl[hl]\w*) ", text, re.M)))
    if latches:
        raise CannotRun(f"the netlist holds latch cells {', '.join(latches)}, which zero-delay simulation may get wrong")
    probe = None
    if arguments.probe:
        probe = tuple(re.match(r"(\w+)\.(\w+)=", arguments.probe[0]).groups())
        if any(not item.startswith(f"{probe[0]}.{probe[1]}=") for item in arguments.probe):
            raise CannotRun("the probes of one run must force the same register")
    for line in write_netlist(netlist, bench_dir / "unused_state_force.svh", probe):
        say(line)
    status, _ = run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {library}; write_verilog -noattr {out}/cells.v"],
                    out / "cells.log", 300)
    if status != 0:
        raise CannotRun(f"yosys could not write the cell models, see {out}/cells.log")
    sources = [netlist, out / "cells.v", clock_gate, *srams]
    return ["--x-initial", "unique", "--x-assign", "unique", "-DFUNCTIONAL", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O0",
            *sources]


# Build the bench on the RTL of a source list
def build_rtl(out, bench_dir):
    filelist = Path(arguments.filelist).resolve()
    if not filelist.exists():
        raise CannotRun(f"no source list {filelist}")
    base = Path(arguments.rtl_root).resolve() if arguments.rtl_root else filelist.parent.parent
    defines, files = read_filelist(filelist, base)
    say(f"source list {filelist}, {len(files)} files from {base}")
    for line in write_rtl([file for file in files if file.suffix in (".v", ".sv")], bench_dir / "unused_state_force.svh"):
        say(line)
    kit, _ = kit_paths()
    cells = [kit / "sg13g2_stdcell/verilog/sg13g2_udp.v", kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"]
    for path in cells:
        if not path.exists():
            raise CannotRun(f"no file {path}")
    return ["-O1", *defines, *files, *cells]


# Check the bit mapping against the phase sequence of a normal frame
def decode(unit, bits):
    names = UNITS[unit]["names"]
    width = UNITS[unit]["bits"]
    ones = [width - 1 - index for index, char in enumerate(bits) if char == "1"]
    if len(ones) == 1:
        return names[ones[0]]
    if not ones and bits.endswith("-"):
        return names[0]
    return "none" if not ones else "+".join(names[bit] for bit in sorted(ones))


def check_mapping(log):
    released = re.search(r"^UNUSED_STATE watch released cycle=(\d+)", log, re.M)
    if released is None:
        return [], ["the watch run printed no release of the reset"]
    release = int(released.group(1))
    height, levels = case_geometry("workload")
    findings = []
    problems = []
    for unit in UNITS:
        changes = [(int(cycle), decode(unit, bits)) for cycle, bits in
                   re.findall(rf"^UNUSED_STATE watch {unit} cycle=(\d+) phase=(\S+)", log, re.M)]
        before = [name for cycle, name in changes if cycle <= release]
        after = [(cycle, name) for cycle, name in changes if cycle > release]
        reset_state = before[-1] if before else "unknown"
        sequence = [name for cycle, name in after]
        dwell = [after[i + 1][0] - after[i][0] for i in range(len(after) - 1)]
        if unit == "scaler":
            expected = []
            for level in range(levels):
                expected += ["LEVEL", "DIVIDE_WIDTH", "SUBTRACT", "LAST_WORD", "DIVIDE_HEIGHT"] + ["LINE", "BEATS"] * height
            expected.append("DONE")
            divides = [dwell[i] for i, name in enumerate(sequence[:-1]) if name.startswith("DIVIDE")]
            good = reset_state == "IDLE" and sequence == expected and divides and all(length == 9 for length in divides)
            findings.append(f"scaler: reset state {reset_state}, then {len(sequence)} changes "
                            f"({', '.join(sequence[:7])}, then LINE and BEATS {sequence.count('BEATS')} times, then {sequence[-1] if sequence else 'nothing'}), "
                            f"each divide {sorted(set(divides))} cycles")
            if not good:
                problems.append(f"scaler sequence differs from LEVEL, DIVIDE_WIDTH, SUBTRACT, LAST_WORD, DIVIDE_HEIGHT, "
                                f"{height} x (LINE, BEATS), DONE after IDLE: {sequence[:12]}")
        else:
            allowed = {("SETUP", "COLUMNS"), ("COLUMNS", "DRAIN"), ("DRAIN", "SETUP"), ("COLUMNS", "SETUP")}
            pairs = list(zip([reset_state] + sequence, sequence))
            wrong = sorted(set(pair for pair in pairs if pair not in allowed))
            drains = [dwell[i] for i, name in enumerate(sequence[:-1]) if name == "DRAIN"]
            setups = [dwell[i] for i, name in enumerate(sequence[:-1]) if name == "SETUP"]
            good = (reset_state == "SETUP" and not wrong and len(drains) >= height and min(drains, default=0) >= 3
                    and set(setups) == {1})
            findings.append(f"gradient: reset state {reset_state}, then {len(sequence)} changes, {len(drains)} rows "
                            f"drained in {sorted(set(drains))} cycles, SETUP held {sorted(set(setups))} cycles, "
                            f"changes outside SETUP to COLUMNS to DRAIN to SETUP: {wrong or 'none'}")
            if not good:
                problems.append(f"gradient sequence does not follow SETUP, COLUMNS, DRAIN from SETUP: {sequence[:12]}")
    return findings, problems


def case_geometry(name):
    words = [line.strip() for line in (Path(arguments.cases) / f"{name}_expect.hex").read_text().splitlines()
             if line.strip() and not line.startswith("//")]
    return int(words[7], 16), int(words[8], 16)


def fields(line):
    return dict(re.findall(r"(\w+)=(\S+)", line))


# Judge one case from its log
def judge(status, log, legal=False):
    lines = [line for line in log.splitlines() if line.strip()]
    ours = [line[len("UNUSED_STATE "):] for line in lines if line.startswith("UNUSED_STATE ")]
    errors = [line for line in lines if line.startswith("ERROR")]
    verdict = next((line for line in reversed(lines) if line.startswith("BENCH ")), None)
    find = lambda key: next((fields(line) for line in ours if line.startswith(key + " ")), None)
    blocked = next((line for line in ours if line.startswith("cannot-run")), None)
    if status is None:
        return "cannot run", f"no end within {arguments.timeout} s of wall time"
    if blocked:
        return "cannot run", blocked[len("cannot-run "):]
    if verdict is None:
        return "cannot run", f"the simulation exited with {status} without a bench verdict"
    forced = find("forced")
    if forced is None:
        first = errors[0] if errors else verdict
        return "cannot run", f"stopped before the force: {first}"

    # Describe what was seen
    contract = find("contract")
    cleared = find("cleared")
    started = find("start")
    watchdog = find("watchdog")
    following = find("next")
    seen = [f"forced {forced['from']} to {forced['to']} at beat {forced['beat']}"]
    good = True
    if contract:
        busy_low = int(contract["busy_low_cycles"])
        if busy_low < 0:
            seen.append(f"busy still high {contract['observed_us']} us after the force")
        else:
            seen.append(f"busy low in the STATUS read answered {busy_low} cycles after the force")
        irq_text = "as enabled" if contract["irq"] == contract["irq_expected"] else f"expected {contract['irq_expected']}"
        seen.append(f"fault {contract['fault']}, frame_done {contract['frame_done']}, irq {contract['irq']} ({irq_text})")
        seen.append(f"pix_tready high in {contract['ready_high']} cycles, {contract['beats_late']} beats and "
                    f"{contract['records_late']} records taken after cycle 8, phase {contract['phase']}")
        first = int(contract["first_status"], 16)
        flagged = bool(first & 0x20) != legal
        good &= bool(not first & 1 and flagged and not first & 2 and contract["frame_done"] == "0"
                     and contract["irq"] == contract["irq_expected"] and contract["ready_high"] == "0"
                     and contract["beats_late"] == "0" and contract["records_late"] == "0")
    else:
        good = False
    next_start = find("next_start")
    if started:
        seen.append("busy still high after the recovery steps, a start refused ("
                    + ("access_error" if started["access_error"] == "1" else "not refused") + ")")
        good = False
    damaged = find("damaged")
    if damaged:
        right = "every record right" if damaged["mismatches"] == "0" and damaged["records"] == damaged["expected"] else \
            f"{damaged['records']} records against {damaged['expected']}, {damaged['mismatches']} differing"
        seen.append(f"the forced frame ran on and ended {damaged['frame_ended_us']} us after the force, STATUS "
                    f"{damaged['status']}, {right}")
    if next_start:
        good &= next_start["refused"] == "0" and next_start["busy"] == "1"
    if cleared:
        good &= cleared["fault"] == "0"
    if watchdog:
        frame = f"the {watchdog['frame']} frame"
        seen.append(f"hang: watchdog after {watchdog['after_us']} us without a beat or record in {frame}, "
                    f"{watchdog['since_force_us']} us after the force, STATUS {watchdog['status']}, "
                    f"pix_tready {watchdog['pix_tready']}, phase {watchdog['phase']}")
        good = False
    if following:
        equal = "all equal to the model" if following["errors"] == "0" else f"{following['errors']} errors"
        seen.append(f"next frame {following['records']} of {following['expected']} records, {equal}")
        good &= following["records"] == following["expected"] and following["errors"] == "0"
    else:
        good = False
    good &= status == 0 and verdict == "BENCH PASS" and not errors
    if not good and errors and not watchdog:
        seen.append(f"first error: {errors[0]}")
    return ("PASS" if good else "FAIL"), "; ".join(seen)


def simulate(obj, name, plusargs, out):
    command = [obj / "bench", "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}", "+test=unused_state",
               f"+seed={arguments.seed}", f"+cases={arguments.cases}", *plusargs]
    started = time.time()
    status, log = run(command, out / f"run.{name}.log", arguments.timeout)
    return status, log, time.time() - started


def body():
    out = Path(arguments.out).resolve()
    if out.exists():
        shutil.rmtree(out)
    bench_dir = out / "bench"
    bench_dir.mkdir(parents=True)
    if shutil.which("verilator") is None:
        raise CannotRun("verilator is not on PATH")
    test = HERE / "unused_state_test.svh"
    if not test.exists() or not Path(arguments.bench).exists():
        raise CannotRun(f"no file {test} or {arguments.bench}")
    for name in ("workload", "regfile"):
        for kind in ("expect", "beats", "boxes", "regs", "weights"):
            if not (Path(arguments.cases) / f"{name}_{kind}.hex").exists():
                raise CannotRun(f"no case file {name}_{kind}.hex in {arguments.cases}")

    # Build the bench with the force compiled in
    started = time.time()
    bench = derive_bench(arguments.bench, bench_dir)
    design = build_netlist(out, bench_dir) if arguments.source == "netlist" else build_rtl(out, bench_dir)
    say(f"compiling the bench with Verilator on {THREADS} threads")
    status, log = run([*VERILATOR, f"-I{bench_dir}", f"-I{HERE}", "-Mdir", out / "obj", "-o", "bench", bench, *design],
                      out / "compile.log", 1800)
    if status != 0:
        for line in [line for line in log.splitlines() if line.startswith("%Error")][:5]:
            say(line)
        raise CannotRun(f"the bench did not build, see {out}/compile.log")
    say(f"built in {time.time() - started:.0f} s")

    # Confirm the bit mapping on a normal frame
    say("running a normal frame and watching the phase flops")
    status, log, seconds = simulate(out / "obj", "watch", ["+unused_unit=watch"], out)
    done = re.search(r"^UNUSED_STATE watch done (.*)$", log, re.M)
    if status is None:
        raise CannotRun(f"the normal frame had no end within {arguments.timeout} s of wall time, see {out}/run.watch.log")
    if status != 0 or done is None or "BENCH PASS" not in log:
        raise CannotRun(f"the normal frame did not pass on this build, see {out}/run.watch.log")
    findings, problems = check_mapping(log)
    for line in findings:
        say(f"mapping {line}")
    if problems:
        raise CannotRun("the bit mapping is not the one assumed: " + "; ".join(problems))
    say(f"mapping confirmed, normal frame {done.group(1)} in {seconds:.0f} s")

    # Run the cases, four at a time
    cases = [case for case in CASES if not arguments.only or case[0] in arguments.only]
    if arguments.probe:
        if arguments.source != "netlist":
            raise CannotRun("probes run on a netlist only")
        cases = []
        for item in arguments.probe:
            match = re.fullmatch(r"(\w+)\.(\w+)=([01]+)@(mid|between)", item)
            if match is None:
                raise CannotRun(f"cannot read the probe {item}")
            cases.append((f"probe_{match.group(2)}_{match.group(3)}_{match.group(4)}", "probe", match.group(3), match.group(4)))
    if arguments.only and len(cases) != len(arguments.only):
        raise CannotRun(f"unknown case in {arguments.only}")
    say(f"running {len(cases)} cases")
    with ThreadPoolExecutor(max_workers=THREADS) as pool:
        jobs = {case[0]: pool.submit(simulate, out / "obj", case[0],
                                     [f"+unused_unit={case[1]}", f"+unused_code={case[2]}", f"+unused_moment={case[3]}",
                                      f"+unused_value={case[2]}"], out)
                for case in cases}
        results = {}
        for name, unit, code, moment in cases:
            status, log, seconds = jobs[name].result()
            results[name] = judge(status, log, name in LEGAL)
            say(f"{name}: {results[name][0]} ({seconds:.0f} s) {results[name][1]}")

    # Sum up against the expectation
    blocked = [name for name, (verdict, text) in results.items() if verdict == "cannot run"]
    passed = [name for name, (verdict, text) in results.items() if verdict == "PASS"]
    failed = [name for name, (verdict, text) in results.items() if verdict == "FAIL"]
    if blocked:
        raise CannotRun(f"{len(blocked)} cases could not run: {', '.join(blocked)}")
    if arguments.probe:
        say("probes describe the netlist and have no expected outcome")
        return True
    if arguments.expect == "known-miss":
        for name in failed:
            say(f"{name}: 1.0's known miss, no defined exit from this code, fixed in 1.1")
        for name in passed:
            if name in LEGAL:
                say(f"{name}: passes, the code is legal in 1.0 too")
            else:
                say(f"{name}: FAIL, passes although release 1.0 has no defined exit from this code")
        wrong = [name for name in passed if name not in LEGAL] + [name for name in failed if name in LEGAL]
        say(f"{len(failed)} of {len(results)} cases fail, as expected of release 1.0 (known miss of 1.0)")
        return not wrong
    say(f"{len(passed)} of {len(results)} cases pass")
    return not failed


def main():
    try:
        good = body()
    except CannotRun as error:
        say(f"cannot run: {error}")
        say("FAIL")
        sys.exit(2)
    expected = " (every case with an unused code fails, as expected)" if arguments.expect == "known-miss" else ""
    say(f"PASS{expected}" if good else "FAIL")
    sys.exit(0 if good else 1)


if __name__ == "__main__":
    main()
