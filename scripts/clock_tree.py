#!/usr/bin/env python3
# Insertion delay and skew of the core clock tree

import argparse
import collections
import os
import shutil
import statistics
import subprocess
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from own_check import ROOT, CannotRun, Check, run_main

RESULTS = ROOT / "build/flow/results/ihp-sg13g2/fde/base"
MODES = {"func": ["constraints/func.sdc", "constraints/fde.sdc"], "shift": ["constraints/shift.sdc", "constraints/fde.sdc"]}
CORNERS = {"slow_1p08V_125C": "slow_1p08V_125C", "typ_1p20V_25C": "typ_1p20V_25C", "fast_1p32V_m40C": "fast_1p32V_m55C"}
SRAMS = ["RM_IHPSG13_1P_256x16_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]
CLOCK = "clk"
INSERTION_LIMIT_NS = 2.7
SKEW_LIMIT_NS = 0.6
THREADS = 4

parser = argparse.ArgumentParser()
parser.add_argument("--odb", default=str(RESULTS / "6_final.odb"))
parser.add_argument("--parasitics", default=None,
                    help="folder of CORNER.spef, a single SPEF for every corner, or 'estimate' for placement estimates")
parser.add_argument("--signoff-out", default=str(ROOT / "build/signoff-full"))
parser.add_argument("--out", default=str(ROOT / "build/own/clock_tree"))
parser.add_argument("--jobs", type=int, default=3)
arguments = parser.parse_args()
check = Check("clock_tree", ["clock_insertion", "clock_skew"])


def parasitics_of(corner):
    """The SPEF for a corner: the sign-off run's own extraction, or what --parasitics names."""
    if arguments.parasitics == "estimate":
        return "estimate"
    if arguments.parasitics:
        given = Path(arguments.parasitics)
        found = given / f"{corner}.spef" if given.is_dir() else given
    else:
        found = Path(arguments.signoff_out) / "parasitics" / f"{corner}.spef"
    if not found.exists():
        raise CannotRun(f"no parasitics for {corner} ({found}); run signoff first or give --parasitics")
    return str(found.resolve())


def session(mode, corner, out):
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    sram_kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    libraries = [flow_home / f"platforms/ihp-sg13g2/lib/sg13g2_stdcell_{corner}.lib"]
    libraries += [sram_kit / f"{sram}_{CORNERS[corner]}.lib" for sram in SRAMS]
    for library in libraries:
        if not library.exists():
            raise CannotRun(f"no Liberty file {library}")
    table = out / f"{mode}_{corner}.tsv"
    log = out / f"{mode}_{corner}.log"
    environment = dict(os.environ, FLOW_HOME=str(flow_home), CLOCK_MODE=mode, CLOCK_CORNER=corner, CLOCK_OUT=str(table),
                       CLOCK_LIBS=" ".join(map(str, libraries)), CLOCK_ODB=str(Path(arguments.odb).resolve()),
                       CLOCK_SPEF=parasitics_of(corner), CLOCK_SDC=" ".join(str(ROOT / sdc) for sdc in MODES[mode]))
    check.say(f"timing {mode} at {corner}, log {log}")
    with open(log, "w") as stream:
        try:
            result = subprocess.run(["openroad", "-no_init", "-threads", str(THREADS), "-exit", str(ROOT / "scripts/clock_tree.tcl")],
                                    stdout=stream, stderr=subprocess.STDOUT, env=environment, timeout=3600, cwd=out)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"the {mode} {corner} session timed out, see {log}")
    text = log.read_text()
    if result.returncode != 0 or "clock pins written" not in text:
        raise CannotRun(f"the {mode} {corner} session failed (exit {result.returncode}), see {log}")
    if "[ERROR" in text:
        raise CannotRun(f"the {mode} {corner} session reported an error, see {log}")
    return table


def judge(mode, corner, table):
    arrivals = {}
    others = collections.defaultdict(list)
    for number, line in enumerate(table.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 6:
            raise CannotRun(f"{table}:{number} is not a pin row: {line!r}")
        pin, kind, clock, early, late, ideal = fields
        if clock == "-":
            raise CannotRun(f"no clock reaches {pin} in {mode} at {corner}")
        if ideal == "1":
            raise CannotRun(f"the clock at {pin} is ideal in {mode} at {corner}")
        if early == "" or late == "":
            raise CannotRun(f"no rising arrival of {clock} at {pin} in {mode} at {corner}")
        if clock != CLOCK:
            others[clock].append((float(early) + float(late)) / 2e-9)
            continue
        # The midpoint of the early and late arrival removes the SDC's symmetric derates.
        arrivals[pin] = (kind, (float(early) + float(late)) / 2e-9, float(late) / 1e-9, float(early) / 1e-9)
    flops = sum(entry[0] == "flop" for entry in arrivals.values())
    srams = sum(entry[0] == "sram" for entry in arrivals.values())
    if flops == 0 or srams != 7:
        raise CannotRun(f"{mode} at {corner} found {flops} flops and {srams} SRAMs on {CLOCK}, expected 7 SRAMs")
    latest = max(arrivals, key=lambda pin: arrivals[pin][1])
    earliest = min(arrivals, key=lambda pin: arrivals[pin][1])
    values = [entry[1] for entry in arrivals.values()]
    sram_values = [entry[1] for entry in arrivals.values() if entry[0] == "sram"]
    over = sum(value > INSERTION_LIMIT_NS for value in values)
    label = f"{mode}/{corner}"
    check.say(f"{label}: {flops} flops and {srams} SRAMs on {CLOCK}, arrival {min(values):.3f} to {max(values):.3f} ns, "
              f"mean {statistics.mean(values):.3f} ns, SRAMs {min(sram_values):.3f} to {max(sram_values):.3f} ns, "
              f"with the SDC's derates from {min(entry[3] for entry in arrivals.values()):.3f} early to "
              f"{max(entry[2] for entry in arrivals.values()):.3f} ns late")
    for clock, times in sorted(others.items()):
        check.say(f"{label}: {len(times)} pins on {clock}, arrival {min(times):.3f} to {max(times):.3f} ns, not held to the core clock's limits")
    check.item(max(values) <= INSERTION_LIMIT_NS,
               f"insertion/{label}: {max(values):.3f} ns at {latest} (limit {INSERTION_LIMIT_NS} ns; {over} of {len(values)} pins over)",
               "clock_insertion")
    skew = max(values) - min(values)
    check.item(skew <= SKEW_LIMIT_NS,
               f"skew/{label}: {skew:.3f} ns, {earliest} at {arrivals[earliest][1]:.3f} to {latest} at {arrivals[latest][1]:.3f} "
               f"(limit {SKEW_LIMIT_NS} ns)", "clock_skew")


def body():
    odb = Path(arguments.odb)
    if not odb.exists():
        raise CannotRun(f"no database {odb}")
    if shutil.which("openroad") is None:
        raise CannotRun("openroad is not on PATH")
    if arguments.parasitics == "estimate":
        check.say("note: placement estimates of the parasitics, not sign-off figures")
    out = Path(arguments.out).resolve()
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    check.say(f"reading {odb}")

    # Run one session for each mode and corner
    runs = [(mode, corner) for mode in MODES for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        tables = {run: pool.submit(session, *run, out) for run in runs}
        tables = {run: future.result() for run, future in tables.items()}

    # Judge insertion and skew at each
    for run in runs:
        judge(*run, tables[run])


run_main(check, body)
