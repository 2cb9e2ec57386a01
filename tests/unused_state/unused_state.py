#!/usr/bin/env python3
# Forced unused codes of the state registers and counts

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(HERE))
sys.dont_write_bytecode = True
from force_file import REGISTERS, UNITS, CannotRun, write_netlist, write_rtl
from inventory import InventoryError, check as check_inventory

THREADS = 4
LEVEL_CASE = "stalls"
MOMENTS = ["beat:1", "beat:614", "lastbeat", "level:1"]

# Phase codes: name, register, pattern in mid-frame, pattern between frames
# Two bits set is the state that the unit is in plus one more: BEATS and LINE or COLUMNS and DRAIN in mid-frame,
# DONE and LEVEL or COLUMNS and SETUP between frames.
PHASES = [
    ("scaler_no_bit", "scaler.phase", 0, 0),
    ("scaler_two_bits", "scaler.phase", 0b1_0001_0000, 0b0_0010_0010),
    ("gradient_no_bit", "gradient.phase", 0, 0),
    ("gradient_two_bits", "gradient.phase", 0b110, 0b101),
]

# Unused codes of the counts: register, kinds with their values, and when the unit checks them
# A value may depend on the forced frame: its height is the first line past the level's last source line, its beats
# a line the first beat past the line's last, and its level count plus one the first level count past the last.
COUNTS = [
    ("scaler.credit", [("lowest", 9), ("highest", 15)], "always"),
    ("scaler.queue_count", [("lowest", 9), ("highest", 15)], "always"),
    ("scaler.line", [("lowest", "height"), ("highest", 255)], "running"),
    ("scaler.beat", [("lowest", "beats a line"), ("highest", 255)], "running"),
    ("scaler.level", [("lowest", "levels"), ("highest", 15)], "running"),
    ("gradient.credit", [("lowest", 17), ("highest", 31)], "always"),
    ("gradient.queue_count", [("lowest", 17), ("highest", 31)], "always"),
    ("columns.ahead_received", [("only", 15)], "running"),
    ("cascade.outstanding", [("lowest", 5), ("highest", 7)], "running"),
    ("cascade.offset", [("only", 3)], "running"),
    ("cascade.levels_done", [("lowest", "levels plus one"), ("highest", 15)], "running"),
    ("regs.weight_pending", [("set", 1)], "always"),
]


def count_value(value, frame):
    if isinstance(value, int):
        return value
    return {"height": frame["height"], "beats a line": frame["width"] // 2, "levels": frame["levels"],
            "levels plus one": frame["levels"] + 1}[value]


# Codes forced one or two cycles ahead of a window's decision: name, register, value
# A fault there must keep that decision from suppression, as the abort has cleared it. The window is the first one
# decided after beat 614, or the first level's last window, whose decision would start the flush of its last rows. Each
# code is checked at that moment, and one unit of each kind of check is chosen.
DECISION_MOMENTS = ["decide1:window", "decide2:window", "decide1:levelend", "decide2:levelend"]
DECISION_CASES = [
    ("scaler_two_bits", "scaler.phase", 0b1_0001_0000),
    ("gradient_two_bits", "gradient.phase", 0b110),
    ("scaler_credit_highest", "scaler.credit", 15),
    ("gradient_queue_count_highest", "gradient.queue_count", 31),
    ("cascade_outstanding_highest", "cascade.outstanding", 7),
    ("columns_ahead_received_only", "columns.ahead_received", 15),
]
DECISION_BEAT = 614

# Codes forced in the frame's last cycle: name, register, value, expected outcome
# A fault there must end the frame without frame_done. The cascade leaves its counts unchecked once it is done, and
# the control case forces the scaler's own code, so that both frames end as normal at that edge.
LAST_CYCLE = [
    ("scaler_two_bits_last_cycle", "scaler.phase", 0b0_0010_0010, "fault"),
    ("gradient_two_bits_last_cycle", "gradient.phase", 0b110, "fault"),
    ("scaler_credit_highest_last_cycle", "scaler.credit", 15, "fault"),
    ("gradient_queue_count_highest_last_cycle", "gradient.queue_count", 31, "fault"),
    ("regs_weight_pending_set_last_cycle", "regs.weight_pending", 1, "fault"),
    ("cascade_outstanding_highest_last_cycle", "cascade.outstanding", 7, "done"),
    ("scaler_same_code_last_cycle", "scaler.phase", "same", "done"),
]

parser = argparse.ArgumentParser()
parser.add_argument("--source", choices=("netlist", "rtl"), default="netlist")
parser.add_argument("--netlist", default=str(ROOT / "build/flow/results/ihp-sg13g2/fde/base/1_2_yosys.v"))
parser.add_argument("--filelist", default=str(ROOT / "rtl/fde.f"), help="source list of the RTL, in the form of rtl/fde.f")
parser.add_argument("--rtl-root", help="folder that relative paths of the source list start from, by default the "
                                       "parent of the list's folder")
parser.add_argument("--inventory", default=str(HERE / "inventory.txt"),
                    help="state registers of the RTL by class, which must name every register of the RTL")
parser.add_argument("--bench", default=str(ROOT / "tb/fde_tb.sv"))
parser.add_argument("--cases", default=str(ROOT / "tests/cases"))
parser.add_argument("--out", default=str(ROOT / "build/unused-state/run"))
parser.add_argument("--break", dest="broken", choices=("flop-names", "count-names"),
                    help="rename the phase flip-flops, or those of the counts, in a copy of the netlist, the run must "
                         "then be unable to run")
parser.add_argument("--only", nargs="*", help="run only these cases, by name with or without @moment")
parser.add_argument("--moments", nargs="*", default=MOMENTS,
                    help="moments of the mid-frame cases: beat:N, lastbeat or level:K (of the multi-level case)")
parser.add_argument("--decide-moments", nargs="*", default=DECISION_MOMENTS,
                    help="moments ahead of a decision: decideL:window or decideL:levelend, L cycles ahead")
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
    copy.write_text(f"// Generated by tests/unused_state/unused_state.py from {bench}, do not edit\n" + text)
    return copy


# Rename the phase flip-flops, or the flip-flops of the counts, in a copy of the netlist
def damage(netlist, out):
    text = Path(netlist).read_text()
    if arguments.broken == "flop-names":
        names = "phase"
    else:
        names = "|".join(sorted({register for instance, module, register, width in REGISTERS.values()}))
    text, count = re.subn(rf"\\((?:u_\w+/|u_\w+\.)?)({names})((?:\[\d+\])?)\$", r"\\\1\2_renamed\3$", text)
    say(f"renamed {count} flip-flops of {names} in a copy of the netlist on purpose, this run must be unable to run")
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
    height, levels = frame_geometry("workload")["height"], frame_geometry("workload")["levels"]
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


# Find the frame's last cycle in the watch run, counted in cycles from the last record
def end_offset(log):
    found = re.search(r"^UNUSED_STATE watch frame_end last_record_cycle=(-?\d+) busy_fall_cycle=(-?\d+)", log, re.M)
    if found is None:
        raise CannotRun("the watch run printed no frame end")
    last_record, busy_fall = int(found.group(1)), int(found.group(2))
    if last_record < 0 or busy_fall <= last_record:
        raise CannotRun(f"the watch run saw the last record in cycle {last_record} and busy fall in cycle {busy_fall}")
    return last_record, busy_fall, busy_fall - 1 - last_record


def frame_geometry(name):
    words = [line.strip() for line in (Path(arguments.cases) / f"{name}_expect.hex").read_text().splitlines()
             if line.strip() and not line.startswith("//")]
    return {"beats": int(words[0], 16), "width": int(words[6], 16), "height": int(words[7], 16),
            "levels": int(words[8], 16)}


# List the cases, each mid-frame case once for every moment
def label(moment):
    return moment.replace(":", "")


def make_cases():
    frames = {"workload": frame_geometry("workload"), LEVEL_CASE: frame_geometry(LEVEL_CASE)}

    # Check the moments against the two frames
    for moment in arguments.moments:
        if not re.fullmatch(r"beat:\d+|lastbeat|level:\d+", moment):
            raise CannotRun(f"cannot read the moment {moment}")
        if moment.startswith("level:") and not 0 < int(moment[6:]) < frames[LEVEL_CASE]["levels"]:
            raise CannotRun(f"case {LEVEL_CASE} has no level {moment[6:]} after its first")
        if moment.startswith("beat:") and not 0 < int(moment[5:]) <= frames["workload"]["beats"]:
            raise CannotRun(f"the workload has no beat {moment[5:]}")
    cases = []

    def add(name, target, value, moment, expect, irq, hold=False, cleared=False):
        frame = LEVEL_CASE if moment.startswith("level:") else "workload"
        cases.append({"name": name, "base": name.split("@")[0], "target": target, "value": value, "moment": moment,
                      "expect": expect, "frame": frame, "irq": irq, "hold": hold,
                      "cleared": cleared and expect == "fault"})

    # Add the phase cases
    # irq is enabled in half of them, and the scaler's idle code is legal between frames.
    for base, target, mid, between in PHASES:
        none = mid == 0
        for moment in arguments.moments:
            add(f"{base}_mid_frame@{label(moment)}", target, mid, moment, "fault", none)
        legal = target == "scaler.phase" and none
        add(f"{base}_between_frames", target, between, "between", "none" if legal else "fault", not none)

    # Add the count cases
    # A fault must leave every count at 0 after a few cycles but those of the cascade, which the next start clears.
    # The weight request flag is forced while a STATUS read waits at the port.
    for target, kinds, checked in COUNTS:
        name = target.replace(".", "_")
        hold = target == "regs.weight_pending"
        cleared = not target.startswith("cascade.")
        for kind_index, (kind, value) in enumerate(kinds):
            for moment_index, moment in enumerate(arguments.moments):
                frame = frames[LEVEL_CASE if moment.startswith("level:") else "workload"]
                add(f"{name}_{kind}_mid_frame@{label(moment)}", target, count_value(value, frame), moment, "fault",
                    (kind_index + moment_index) % 2 == 0, hold, cleared)
            add(f"{name}_{kind}_between_frames", target, count_value(value, frames["workload"]), "between",
                "fault" if checked == "always" else "none", (kind_index + len(arguments.moments)) % 2 == 0, hold,
                cleared)

    # Add the cases ahead of a decision, irq enabled in half of them
    for moment in arguments.decide_moments:
        if not re.fullmatch(r"decide[12]:(window|levelend)", moment):
            raise CannotRun(f"cannot read the moment {moment}")
    for case_index, (name, target, value) in enumerate(DECISION_CASES):
        for moment_index, moment in enumerate(arguments.decide_moments):
            add(f"{name}_{moment.replace(':', '_')}", target, value, moment, "fault", (case_index + moment_index) % 2 == 0)

    # Add the cases in the frame's last cycle, irq enabled
    for name, target, value, expect in LAST_CYCLE:
        add(name, target, value, "last", expect, True, False, target in REGISTERS and not target.startswith("cascade."))
    return cases


def fields(line):
    return dict(re.findall(r"(\w+)=(\S+)", line))


# Judge one case from its log
# The bench checks the contract itself, and the judge reads its report lines again, so that a line that is missing or
# wrong fails the case too.
def judge(status, log, case):
    lines = [line for line in log.splitlines() if line.strip()]
    ours = [line[len("UNUSED_STATE "):] for line in lines if line.startswith("UNUSED_STATE ")]
    errors = [line for line in lines if line.startswith("ERROR")]
    verdict = next((line for line in reversed(lines) if line.startswith("BENCH ")), None)
    find = lambda key: next((fields(line) for line in ours if line.startswith(key + " ")), None)
    blocked = next((line for line in ours if line.startswith("cannot-run")), None)
    if status is None:
        return "cannot run", f"no end within {arguments.timeout} s of wall time", False
    if blocked:
        return "cannot run", blocked[len("cannot-run "):], False
    if verdict is None:
        return "cannot run", f"the simulation exited with {status} without a bench verdict", False
    forced = find("forced")
    if forced is None:
        first = errors[0] if errors else verdict
        return "cannot run", f"stopped before the force: {first}", False

    # Describe what was seen
    expect = case["expect"]
    if case["moment"].startswith("decide"):
        unit = find("decide")
        following_unit = find("decide_next")
        if unit is None or following_unit is None or following_unit["unit"] != "1":
            return "cannot run", "the force did not meet a unit one cycle nearer its decision in the next cycle", False
    contract = find("contract")
    cleared = find("cleared")
    started = find("start")
    watchdog = find("watchdog")
    following = find("next")
    edge = find("edge")
    held = find("held")
    after = next((fields(line) for line in ours if line.startswith("after cycle=")), None)
    seen = [f"forced {forced['from']} to {forced['to']} at beat {forced['beat']} of {forced['beats']}"]
    good = True
    fault_seen = False
    if case["moment"] == "last":
        if edge is None:
            good = False
            seen.append("no report of the frame's last edge")
        else:
            seen.append(f"busy {edge['busy_before']} before the last edge and {edge['busy_after']} after it")
            good &= edge["busy_before"] == "1" and edge["busy_after"] == "0"
    if case["hold"]:
        if held is None:
            good = False
            seen.append("no report of the held access")
        else:
            seen.append("held access acknowledged" if held["acknowledged"] == "1" else "held access never acknowledged")
            good &= held["acknowledged"] == "1"
    if after is not None:
        seen.append(f"value {after['value']} {after['cycle']} cycles after the force")
        if case["cleared"]:
            good &= after["number"] == "0"
    elif case["cleared"]:
        good = False
    if contract:
        busy_low = int(contract["busy_low_cycles"])
        if contract["answered"] != "1":
            seen.append("the first STATUS read after the force was not answered")
        elif busy_low < 0:
            seen.append(f"busy still high {contract['observed_us']} us after the force")
        else:
            seen.append(f"busy low in the STATUS read answered {busy_low} cycles after the force")
        irq_text = "as enabled" if contract["irq"] == contract["irq_expected"] else f"expected {contract['irq_expected']}"
        seen.append(f"fault {contract['fault']}, frame_done {contract['frame_done']}, irq {contract['irq']} ({irq_text})")
        seen.append(f"pix_tready high in {contract['ready_high']} cycles, {contract['beats_late']} beats and "
                    f"{contract['records_late']} records taken after cycle 8")
        if not all(key in contract for key in ("abort_cycle", "decisions_late", "offers_late")):
            return "cannot run", "the contract line has no count of decisions and offers after the abort", False
        if contract["abort_cycle"] != "-1":
            seen.append(f"abort in cycle {contract['abort_cycle']}, then {contract['decisions_late']} decisions toward "
                        f"suppression and {contract['offers_late']} new record offers")
        first = int(contract["first_status"], 16)
        fault_seen = bool(first & 0x20)
        frame_done = bool(first & 2) or contract["frame_done"] == "1"
        good &= bool(contract["answered"] == "1" and not first & 1 and fault_seen == (expect == "fault") and frame_done == (expect == "done")
                     and contract["irq"] == contract["irq_expected"] and contract["ready_high"] == "0"
                     and contract["beats_late"] == "0" and contract["records_late"] == "0"
                     and contract["decisions_late"] == "0" and contract["offers_late"] == "0")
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
                    f"pix_tready {watchdog['pix_tready']}, value {watchdog['value']}")
        good = False
    if following:
        equal = "all equal to the model" if following["errors"] == "0" else f"{following['errors']} errors"
        seen.append(f"next frame {following['records']} of {following['expected']} records, {equal}")
        good &= following["records"] == following["expected"] and following["errors"] == "0"
    else:
        good = False
    good &= status == 0 and verdict == "BENCH PASS" and not errors
    if not good and errors and not watchdog:
        seen.append(f"first error: {errors[0][errors[0].find(': ') + 2:]}")
    return ("PASS" if good else "FAIL"), "; ".join(seen), fault_seen


def simulate(obj, name, plusargs, out):
    command = [obj / "bench", "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}", "+test=unused_state",
               f"+seed={arguments.seed}", f"+cases={arguments.cases}", *plusargs]
    started = time.time()
    status, log = run(command, out / f"run.{name.replace('@', '.')}.log", arguments.timeout)
    return status, log, time.time() - started


def plusargs(case, offset):
    moment = "decide" if case["moment"].startswith("decide") else case["moment"]
    items = [f"+unused_target={case['target']}", f"+unused_value={case['value']}", f"+unused_moment={moment}",
             f"+unused_expect={case['expect']}", f"+unused_frame={case['frame']}", f"+unused_irq={int(case['irq'])}",
             f"+unused_hold={int(case['hold'])}"]
    if case["moment"] == "last":
        items.append(f"+unused_end_offset={offset}")
    if moment == "decide":
        lead, index, beat, level_last = case["decide"]
        items += [f"+unused_decide_lead={lead}", f"+unused_decide_index={index}", f"+unused_decide_beat={beat}",
                  f"+unused_decide_level_last={level_last}"]
    return items


# Find the units ahead of the chosen decisions in the watch run
def decision_units(log):
    units = {}
    for lead, index, beat, level_last in re.findall(
            r"^UNUSED_STATE watch decide lead=(\d+) index=(\d+) beat=(\d+) level_last=(\d+)", log, re.M):
        lead, index, beat, level_last = int(lead), int(index), int(beat), int(level_last)
        window = f"decide{lead}:window"
        if window not in units and level_last == 0 and beat >= DECISION_BEAT:
            units[window] = (lead, index, beat, level_last)
        levelend = f"decide{lead}:levelend"
        if levelend not in units and level_last == 1:
            units[levelend] = (lead, index, beat, level_last)
    return units


def body():
    wall = time.time()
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
    for name in ("workload", "regfile", LEVEL_CASE):
        for kind in ("expect", "beats", "boxes", "regs", "weights"):
            if not (Path(arguments.cases) / f"{name}_{kind}.hex").exists():
                raise CannotRun(f"no case file {name}_{kind}.hex in {arguments.cases}")

    # Hold the inventory to the RTL: the source list's, or the head's for a netlist
    if shutil.which("yosys") is None:
        raise CannotRun("yosys is not on PATH")
    if arguments.source == "rtl":
        filelist = Path(arguments.filelist).resolve()
        if not filelist.exists():
            raise CannotRun(f"no source list {filelist}")
        base = Path(arguments.rtl_root).resolve() if arguments.rtl_root else filelist.parent.parent
        rtl_files = [file for file in read_filelist(filelist, base)[1]
                     if file.suffix in (".v", ".sv") and not file.name.startswith("RM_IHPSG13_")]
    else:
        rtl_files = [ROOT / name for name in json.loads((ROOT / "design.json").read_text())["files"]]
    targets = {f"{spec['instance']}.phase" for spec in UNITS.values()}
    targets |= {f"{instance}.{register}" for instance, module, register, width in REGISTERS.values()}
    try:
        for line in check_inventory(rtl_files, arguments.inventory, targets, out / "inventory"):
            say(line)
    except InventoryError as error:
        raise CannotRun(str(error))

    # List the cases
    if arguments.probe:
        if arguments.source != "netlist":
            raise CannotRun("probes run on a netlist only")
        cases = []
        for item in arguments.probe:
            match = re.fullmatch(r"(\w+)\.(\w+)=([01]+)@(mid|between)", item)
            if match is None:
                raise CannotRun(f"cannot read the probe {item}")
            moment = "beat:614" if match.group(4) == "mid" else "between"
            cases.append({"name": f"probe_{match.group(2)}_{match.group(3)}_{match.group(4)}", "target": "probe",
                          "value": int(match.group(3), 2), "moment": moment, "expect": "describe", "frame": "workload",
                          "irq": True, "hold": False, "cleared": False})
    else:
        cases = make_cases()
        if arguments.only:
            unknown = [name for name in arguments.only if not any(name in (case["name"], case["base"]) for case in cases)]
            if unknown:
                raise CannotRun(f"unknown case in {unknown}")
            cases = [case for case in cases if case["name"] in arguments.only or case["base"] in arguments.only]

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

    # Confirm the bit mapping and find the frame's last cycle on a normal frame
    say("running a normal frame and watching the phase flops and busy")
    status, log, seconds = simulate(out / "obj", "watch", ["+unused_target=watch"], out)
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
    last_record, busy_fall, offset = end_offset(log)
    say(f"mapping confirmed, normal frame {done.group(1)} in {seconds:.0f} s")
    say(f"frame end: last record in cycle {last_record}, busy falls in cycle {busy_fall}, so the last cycle is "
        f"{offset} cycles after the last record")

    # Find the units ahead of the chosen decisions
    units = decision_units(log)
    for case in cases:
        if case["moment"].startswith("decide"):
            if case["moment"] not in units:
                raise CannotRun(f"the normal frame has no decision for the moment {case['moment']}")
            case["decide"] = units[case["moment"]]
    for moment, (lead, index, beat, level_last) in sorted(units.items()):
        say(f"moment {moment}: unit {index} of those {lead} cycles ahead of a decision, at beat {beat}")

    # Run the cases, four at a time
    say(f"running {len(cases)} cases")
    with ThreadPoolExecutor(max_workers=THREADS) as pool:
        jobs = {case["name"]: pool.submit(simulate, out / "obj", case["name"], plusargs(case, offset), out)
                for case in cases}
        results = {}
        for case in cases:
            name = case["name"]
            status, log, seconds = jobs[name].result()
            results[name] = judge(status, log, case)
            say(f"{name}: {results[name][0]} ({seconds:.0f} s) {results[name][1]}")

    # Sum up
    blocked = [name for name, (verdict, text, fault) in results.items() if verdict == "cannot run"]
    passed = [name for name, (verdict, text, fault) in results.items() if verdict == "PASS"]
    failed = [name for name, (verdict, text, fault) in results.items() if verdict == "FAIL"]
    say(f"wall time {time.time() - wall:.0f} s")
    if blocked:
        raise CannotRun(f"{len(blocked)} cases could not run: {', '.join(blocked)}")
    if arguments.probe:
        say("probes describe the netlist and have no expected outcome")
        return True
    say(f"{len(passed)} of {len(results)} cases pass")
    for name in failed:
        say(f"failed: {name}")
    return not failed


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
