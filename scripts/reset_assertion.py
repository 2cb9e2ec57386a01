#!/usr/bin/env python3
# Reset assertion through the clear arcs

import argparse
import collections
import os
import shutil
import subprocess
import tomllib
from pathlib import Path

from own_check import ROOT, CannotRun, Check, run_main

RESULTS = ROOT / "build/flow/results/ihp-sg13g2/fde/base"
PARASITICS = ROOT / "build/signoff-full/parasitics"
SRAMS = ["RM_IHPSG13_1P_256x16_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]
CONSTRAINTS = ["constraints/func.sdc", "constraints/fde.sdc"]
THREADS = 4

# The kit has no SRAM view at -40 C, so the fast corner takes the -55 C one, as in the flow.
CORNERS = {"slow_1p08V_125C": ("slow_1p08V_125C", "setup"), "fast_1p32V_m40C": ("fast_1p32V_m55C", "hold")}

# Neighbour windows, early and late end in ns
# A register of the DMA or the ISP that faces a port may be clocked anywhere in these, as make port-timing takes
# them. They are the neighbours' own figures at each corner and do not follow this block's tree.
SLOW_LATENCY_NS = "1.35 2.7"
FAST_LATENCY_NS = "0.59 1.23"

# Output groups and the clock each faces
# The pixel and box outputs face the neighbours' flops. The register port's outputs face pclk at this block's mean
# arrival, as in the block's constraints, since no window is given for the register port's master.
FACING = {"pix": "neighbour", "box": "neighbour", "reg": "pclk", "irq": "pclk"}

# Outputs held low during each reset
# The plan holds pix_tready and box_tvalid low during rst_n, and reg_ack and irq low during prst_n. Each is named
# where no clear reaches it, since it then falls through an ordinary path that sign-off times.
HELD_LOW = {"u_reset_core": ["pix_tready", "box_tvalid"], "u_reset_periph": ["reg_ack", "irq"]}

# Control pins of the SRAM macros
SRAM_CONTROLS = {"A_MEN", "A_WEN", "A_REN"}

# Clock of each reset's domain
STAGE_CLOCK = {"u_reset_core": "clk", "u_reset_periph": "pclk"}

parser = argparse.ArgumentParser()
parser.add_argument("--odb", default=str(RESULTS / "6_final.odb"))
parser.add_argument("--slow-spef", default=str(PARASITICS / "slow_1p08V_125C.spef"))
parser.add_argument("--fast-spef", default=str(PARASITICS / "fast_1p32V_m40C.spef"))
parser.add_argument("--limits", default=str(ROOT / "signoff/fde.limits.toml"))
parser.add_argument("--slow-latency", default=SLOW_LATENCY_NS, help="early and late latency of the neighbour at the slow corner, ns")
parser.add_argument("--fast-latency", default=FAST_LATENCY_NS, help="early and late latency of the neighbour at the fast corner, ns")
parser.add_argument("--budgets", default="",
                    help="'GROUP OUT_MIN OUT_MAX ...' in ns, in place of the limits' output budgets")
parser.add_argument("--top", type=int, default=10, help="failing paths listed at each corner")
parser.add_argument("--out", default=str(ROOT / "build/own/reset_assertion"))
parser.add_argument("--tables", default="",
                    help="judge the result tables of an earlier run in this folder again, without timing")
arguments = parser.parse_args()
check = Check("reset_assertion", ["reset_assertion"])


def entry(entries, name):
    """The first entry of the limits that names this clock or port in the functional mode."""
    for item in entries:
        if item.get("name") == name and "func" in item.get("modes", ["func"]):
            return item
    raise CannotRun(f"the limits give no functional entry for {name}")


def limits():
    path = Path(arguments.limits)
    if not path.exists():
        raise CannotRun(f"no limits file {path}")
    timing = tomllib.loads(path.read_text()).get("timing", {})
    clock = entry(timing.get("clock", []), "clk")
    budgets = {}
    for group in FACING:
        port = entry(timing.get("port", []), f"{group}_*" if group != "irq" else group)
        if "output_ns" not in port:
            raise CannotRun(f"the limits give no output budget for {group}")
        budgets[group] = [float(value) for value in port["output_ns"]]
    if arguments.budgets:
        given = arguments.budgets.split()
        if len(given) % 3:
            raise CannotRun(f"--budgets needs three words a group: {arguments.budgets!r}")
        for index in range(0, len(given), 3):
            if given[index] not in FACING:
                raise CannotRun(f"--budgets names an unknown group {given[index]!r}")
            budgets[given[index]] = [float(given[index + 1]), float(given[index + 2])]
        check.say(f"note: budgets given on the command line, not the limits': {arguments.budgets}")
    return clock["period_ns"], clock["uncertainty_ns"], budgets


def libraries(corner):
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    sram_kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    found = [flow_home / f"platforms/ihp-sg13g2/lib/sg13g2_stdcell_{corner}.lib"]
    found += [sram_kit / f"{sram}_{CORNERS[corner][0]}.lib" for sram in SRAMS]
    for library in found:
        if not library.exists():
            raise CannotRun(f"no Liberty file {library}")
    return found


def window(corner):
    """Early and late latency of the neighbour at one corner, as the session takes them."""
    text = arguments.slow_latency if corner.startswith("slow") else arguments.fast_latency
    try:
        early, late = (float(word) for word in text.split())
    except ValueError:
        raise CannotRun(f"the {corner} window needs an early and a late latency in ns: {text!r}")
    if not 0.0 <= early <= late:
        raise CannotRun(f"the {corner} window runs backwards or below 0: {text!r}")
    return f"early {early} late {late}"


def session(corner, spef, settings, out):
    period, uncertainty, budgets = settings
    log = out / f"{corner}.log"
    words = [f"{group} {FACING[group]} {low} {high}" for group, (low, high) in budgets.items()]
    environment = dict(os.environ, RESET_CORNER=corner, RESET_OUT=str(out), RESET_CHECK=CORNERS[corner][1],
                       RESET_LIBS=" ".join(map(str, libraries(corner))), RESET_ODB=str(Path(arguments.odb).resolve()),
                       RESET_SPEF=str(Path(spef).resolve()),
                       RESET_SDC=" ".join(str(ROOT / path) for path in CONSTRAINTS),
                       RESET_PERIOD=str(period), RESET_UNCERTAINTY=" ".join(map(str, uncertainty)),
                       RESET_BUDGETS=" ".join(words), RESET_LATENCY=window(corner))
    check.say(f"timing {CORNERS[corner][1]} at {corner}, log {log}")
    with open(log, "w") as stream:
        try:
            result = subprocess.run(["openroad", "-no_init", "-threads", str(THREADS), "-exit",
                                     str(ROOT / "scripts/reset_assertion.tcl")],
                                    stdout=stream, stderr=subprocess.STDOUT, env=environment, timeout=3600, cwd=out)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"the {corner} session timed out, see {log}")
    text = log.read_text()
    for line in text.splitlines():
        if line.startswith("reset_assertion:") and " parasitics" not in line:
            print(f"  {line}", flush=True)
    if result.returncode != 0 or f"reset_assertion: {corner} done" not in text:
        tail = [line for line in text.splitlines() if line.startswith(("Error", "reset_assertion: no"))]
        raise CannotRun(f"the {corner} session failed (exit {result.returncode}): {' | '.join(tail[-3:])}, see {log}")
    if "[ERROR" in text:
        raise CannotRun(f"the {corner} session reported an error, see {log}")
    return read_table(out / f"{corner}.tsv")


def read_table(path):
    table = {"mean": {}, "tree": {}, "ends": [], "untimed": [], "budgets": 0}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "mean" and len(fields) == 3:
            table["mean"][fields[1]] = float(fields[2])
        elif fields[0] == "budget" and len(fields) == 6:
            table["budgets"] += 1
        elif fields[0] == "tree" and len(fields) == 8:
            table["tree"][fields[1]] = fields[2:]
        elif fields[0] == "end" and len(fields) == 11:
            end, stage, kind, klass, pin_kind, clear, pin, slack, arrival, required = fields[1:]
            table["ends"].append({"end": end, "stage": stage, "class": klass, "kind": pin_kind, "clear": clear,
                                  "pin": pin, "slack": float(slack), "arrival": float(arrival),
                                  "required": float(required)})
        elif fields[0] == "untimed" and len(fields) == 8:
            table["untimed"].append(dict(zip(["end", "stage", "check", "class", "kind", "clear", "pin"], fields[1:])))
        else:
            raise CannotRun(f"{path}:{number} is not a result row: {line!r}")
    for clock in ("clk", "pclk"):
        if clock not in table["mean"]:
            raise CannotRun(f"{path} gives no mean {clock} arrival")
    for stage in HELD_LOW:
        if stage not in table["tree"]:
            raise CannotRun(f"{path} gives no reset tree for {stage}")
    if not table["budgets"]:
        raise CannotRun(f"{path} gives no output budget")
    return table


def label(row, check_kind):
    """The endpoint class as reported, and whether a miss there breaks the reset at this check."""
    klass, kind, clear, stage = row["class"], row["kind"], row["clear"], row["stage"]

    # Ports with a budget in the limits
    # scan_out means something only in shift, where the reset comes straight from the port.
    if klass == "port":
        return f"port {kind}", kind in FACING
    # SRAM inputs
    # The controls are judged at both checks. Address, data and mask are judged for hold: the macro samples them at
    # the edge that launches the clears, and an access under way at that edge (a weight write the core had already
    # answered, say) must take the values from before it, which no later reset repairs. At the next edge every select
    # is low while the core reset holds, with every register without reset unknown (make xcheck asserts it), so no
    # access is taken there and setup at those pins is not judged.
    if klass == "sram":
        if kind.split("[")[0] in SRAM_CONTROLS:
            return "SRAM control", True
        return "SRAM address, data and mask", check_kind == "hold"

    # Scan inputs
    # In func scan_en is held low, so a register takes D and never SCD.
    if klass == "scan":
        return f"scan {kind}", False

    # Registers and clock gates
    # One whose own clear comes from the same stage is still held clear at the next capture edge, because the
    # stage stays low for at least four cycles, so what reaches its D or enable then is never taken. One of the
    # same clock without a reset holds an undefined value after every reset, which the design loads again before it
    # reads it (make xcheck, and gatesim from random starts), so a late clear there is not seen after the reset
    # either. A gate's enable only decides whether such a register, or one held clear, loads. One of the other
    # clock takes what reaches it.
    if clear.startswith("none"):
        same_clock = clear == f"none_{STAGE_CLOCK[stage]}"
        owner = "no reset, same clock" if same_clock else "no reset, other clock"
        judged = not same_clock
    else:
        owner = "same reset" if clear == stage else "other reset"
        judged = clear != stage
    name = {"register": f"register {kind}", "clock_gate": "clock gate enable", "clear": "clear pin"}[klass]
    return f"{name}, {owner}", judged


def judge(corner, table):
    kind = CORNERS[corner][1]
    key = "reset_assertion"

    # Report the tree of each reset
    for stage, (count, launch, nearest, nearest_pin, farthest, farthest_pin) in table["tree"].items():
        if count == "0":
            check.item(False, f"clears/{stage}/{corner}: the stage reaches no clear pin", key)
            continue
        check.say(f"{corner} {stage}: {count} clear pins, clock pin at {float(launch):.3f} ns, tree "
                  f"{float(nearest) - float(launch):.3f} ns to {nearest_pin} and "
                  f"{float(farthest) - float(launch):.3f} ns to {farthest_pin}")
        check.item(True, f"clears/{stage}/{corner}: {count} clear pins")

    # Require endpoints behind each reset's clears
    # With the clear arcs off, no endpoint is reached at all.
    for stage, ports in HELD_LOW.items():
        reached = {row["pin"] for row in table["ends"] if row["stage"] == stage}
        check.item(bool(reached), f"reached/{stage}/{corner}: {len(reached)} endpoints timed through the clears", key)
        for port in ports:
            if port not in reached:
                check.say(f"note: {corner} {stage} reaches {port} through no clear")

    # Fail where a clear reaches a judged output that no check times
    for row in table["untimed"]:
        group = row["pin"].split("_")[0]
        if group in FACING:
            check.item(False, f"untimed/{row['stage']}/{corner}: {row['pin']} is reached by the clear but not timed", key)
        else:
            check.say(f"{corner} {row['stage']}: {row['pin']} is reached by the clear and not timed (not judged)")

    # Give the worst end of each class, the full set first
    worst = {}
    for row in table["ends"]:
        name, judged = label(row, kind)
        group = (row["stage"], name, judged)
        if group not in worst:
            worst[group] = [set(), row]
        worst[group][0].add(row["pin"])
        if row["slack"] < worst[group][1]["slack"]:
            worst[group][1] = row
    for (stage, name, judged), (pins, row) in sorted(worst.items()):
        end = f", neighbour {row['end']}" if name in ("port pix", "port box") else ""
        check.say(f"{corner} {stage} {kind} {name}: {len(pins)} ends, worst {row['slack']:+.3f} ns at {row['pin']} "
                  f"(arrival {row['arrival']:.3f}, required {row['required']:.3f}{end})"
                  + ("" if judged else ", not judged"))
    for (stage, name, judged), (pins, row) in sorted(worst.items()):
        if judged:
            check.item(row["slack"] >= 0.0, f"{kind}/{stage}/{name}/{corner}: {row['slack']:+.3f} ns at {row['pin']} "
                       f"({len(pins)} ends)", key)

    # List the worst failing ends
    failing = sorted((row for row in table["ends"] if label(row, kind)[1] and row["slack"] < 0.0), key=lambda row: row["slack"])
    check.say(f"{corner} {kind}: {len(failing)} judged ends fail"
              + (f", the worst {min(len(failing), arguments.top)}:" if failing else ""))
    for row in failing[:arguments.top]:
        check.say(f"  {row['slack']:+.3f} ns {row['pin']} ({label(row, kind)[0]}, from {row['stage']}, "
                  f"arrival {row['arrival']:.3f}, required {row['required']:.3f})")


def body():
    # Judge an earlier run's tables again
    # This judges what the tables hold and times nothing; tests/reset_assertion plants failing rows in a copy.
    if arguments.tables:
        tables = Path(arguments.tables)
        check.say(f"note: judging the tables in {tables} again, without timing")
        for corner in CORNERS:
            if not (tables / f"{corner}.tsv").exists():
                raise CannotRun(f"no table {tables / corner}.tsv")
        for corner in CORNERS:
            judge(corner, read_table(tables / f"{corner}.tsv"))
        return

    for path in (arguments.odb, arguments.slow_spef, arguments.fast_spef):
        if not Path(path).exists():
            raise CannotRun(f"no file {path}")

    # Refuse parasitics older than the layout
    # The layout is rebuilt in place, and sign-off's folder keeps the last run's files until it runs again.
    for spef in (arguments.slow_spef, arguments.fast_spef):
        if Path(spef).stat().st_mtime < Path(arguments.odb).stat().st_mtime:
            raise CannotRun(f"{spef} is older than {arguments.odb}; run signoff on this layout first")
    if shutil.which("openroad") is None:
        raise CannotRun("openroad is not on PATH")
    settings = limits()
    budgets = " ".join(f"{group} {low}-{high} ns ({FACING[group]})" for group, (low, high) in settings[2].items())
    check.say(f"clk {settings[0]} ns, uncertainty {settings[1][0]} hold and {settings[1][1]} setup, outputs {budgets}")
    check.say(f"neighbour at {window('slow_1p08V_125C')} ns slow, {window('fast_1p32V_m40C')} ns fast, "
              f"reading {arguments.odb}")
    out = Path(arguments.out).resolve()
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # Time setup at the slow corner and hold at the fast one
    slow = session("slow_1p08V_125C", arguments.slow_spef, settings, out)
    fast = session("fast_1p32V_m40C", arguments.fast_spef, settings, out)
    judge("slow_1p08V_125C", slow)
    judge("fast_1p32V_m40C", fast)


run_main(check, body)
