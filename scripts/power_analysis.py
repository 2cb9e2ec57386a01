#!/usr/bin/env python3
# Power analysis tables of a signed-off layout

import argparse
import json
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


class Failure(Exception):
    pass


def step(message):
    print(f"power-1: {message}", flush=True)


def normal(name):
    return name.replace("\\", "").replace("/", ".")


def group_of(instance):
    return re.sub(r"\[[^\]]*\]", "", FLOP_SUFFIX.sub("", instance))


def unit_of(name):
    head = re.split(r"[./]", name)[0]
    return head if head.startswith("u_") else ""


def need(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Failure(f"missing {what}: {path}")
    return path


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"unparsed number {text!r} in {where}") from None


# Read the inputs
def read_instances(path):
    power = {}
    with open(need(path, "per-instance power")) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"unexpected header in {path}: {header}")
        for number_, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"unparsed line {number_} of {path}")
            where = f"{path}:{number_}"
            power[normal(fields[0])] = (fields[1], *(number(f, where) for f in fields[2:]))
    if not power:
        raise Failure(f"no instances in {path}")
    return power


def read_activity(path):
    activity = {}
    with open(need(path, "sign-off activity")) as script:
        for number_, line in enumerate(script, 1):
            line = line.rstrip("\n")
            if line.startswith("foreach "):
                break
            match = ACTIVITY_LINE.match(line)
            if not match:
                raise Failure(f"unparsed line {number_} of {path}: {line[:80]}")
            where = f"{path}:{number_}"
            activity[normal(match.group(1))] = (number(match.group(2), where), number(match.group(3), where))
    if not activity:
        raise Failure(f"no activity in {path}")
    return activity


def read_report(path):
    figures = json.loads(need(path, "sign-off report").read_text()).get("figures", {})
    keys = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
            "internal_power_mw", "switching_power_mw", "leakage_power_mw", "workload_ns"]
    missing = [k for k in keys if not isinstance(figures.get(k), (int, float))]
    if missing:
        raise Failure(f"figures {', '.join(missing)} missing from {path}")
    return figures


def read_table(path, what):
    with open(need(path, what)) as table:
        header = table.readline().rstrip("\n").split("\t")
        rows = [dict(zip(header, line.rstrip("\n").split("\t"))) for line in table if line.strip()]
    if not rows or any(len(r) != len(header) for r in rows):
        raise Failure(f"unparsed {what}: {path}")
    return rows


def read_bench(path):
    text = need(path, "RTL activity run log").read_text()
    case = re.search(r"case workload: (\d+)x(\d+), (\d+) levels, (\d+) stages", text)
    figures = dict((k, int(v)) for k, v in re.findall(r"^FIGURE (\w+) (\d+)$", text, re.M))
    if not case or not all(k in figures for k in ("stage_evaluations", "stage_passes", "row_ends")):
        raise Failure(f"no workload case or figures in {path}")
    width, height, levels, stages = map(int, case.groups())
    if "BENCH PASS" not in text.splitlines()[-6:] and not re.search(r"^BENCH PASS$", text, re.M):
        raise Failure(f"the RTL run in {path} did not pass")
    return {"width": width, "height": height, "levels": levels, "stages": stages, **figures}


# Read the clock pin energy of a flop from Liberty
def blocks(text, pattern):
    for match in re.finditer(pattern, text):
        start = text.index("{", match.end() - 1)
        depth = 0
        for end in range(start, len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                yield text[start + 1:end]
                break


def clock_pin_energy(liberty, cell):
    text = need(liberty, "Liberty").read_text()
    body = next(blocks(text, rf'cell\s*\(\s*"?{cell}"?\s*\)\s*\{{'), None)
    pin = next(blocks(body or "", r'pin\s*\(\s*"?CLK"?\s*\)\s*\{'), None)
    if pin is None:
        raise Failure(f"no CLK pin of {cell} in {liberty}")
    keep = []
    for power in blocks(pin, r"internal_power\s*\(\s*\)\s*\{"):
        when = re.search(r'when\s*:\s*"([^"]*)"', power)
        state = when.group(1).replace(" ", "") if when else ""
        # Functional mode with D equal to Q: the flop is clocked and keeps its value
        if "!SCE" not in state or not re.search(r"(^\(D\*.*\*Q\)$)|(^\(!D\*.*\*!Q\)$)", state):
            continue
        edges = []
        for kind in ("rise_power", "fall_power"):
            group = next(blocks(power, kind + r"\s*\(\s*\w+\s*\)\s*\{"))
            index = re.search(r'index_1\s*\(\s*"([^"]*)"', group)
            values = re.search(r"values\s*\((.*?)\)\s*;", group, re.S)
            edges.append(([float(v) for v in index.group(1).split(",")],
                          [float(v) for v in re.findall(r"[-+]?[0-9.]+(?:[eE][-+]?[0-9]+)?", values.group(1))]))
        keep.append(edges)
    if len(keep) != 2:
        raise Failure(f"no clock pin power of {cell} for D equal to Q in {liberty}")
    index = keep[0][0][0]
    per_cycle = [sum(edges[0][1][i] + edges[1][1][i] for edges in keep) / 2 for i in range(len(index))]
    return index, per_cycle


# Walk the clock trees in the final database
def walk_tree(odb, clocks, out):
    rows = []
    for clock in clocks:
        tree = out / f"tree_{clock}.tsv"
        env = dict(os.environ, POWER_ODB=str(need(odb, "final database")), POWER_TREE=str(tree), POWER_CLOCK=clock)
        log = out / f"tree_{clock}.log"
        with open(log, "w") as stream:
            result = subprocess.run(["openroad", "-no_init", "-exit", str(ROOT / "scripts/clock_levels.tcl")],
                                    env=env, stdout=stream, stderr=subprocess.STDOUT, cwd=out)
        if result.returncode != 0 or "TREE " not in log.read_text():
            raise Failure(f"clock tree walk of {clock} failed, see {log}")
        with open(tree) as table:
            table.readline()
            for line in table:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 7:
                    raise Failure(f"unparsed line in {tree}: {line[:80]}")
                rows.append({"kind": fields[0], "instance": normal(fields[1]), "cell": fields[2],
                             "level": int(fields[3]), "gate": normal(fields[4]), "net": normal(fields[5]),
                             "output": fields[6], "clock": clock})
    return rows


def mw(watts):
    return watts * 1e3


def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    if widths:
        lines.insert(2, f"   :widths: {' '.join(map(str, widths))}")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Power tables of a signed-off layout")
    parser.add_argument("--instances", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--rtl-activity", required=True, help="folder of make rtl-activity's tables")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--run", default="release-1.1-4", help="name of the sign-off run, for the tables")
    parser.add_argument("--out", default="build/power-1")
    parser.add_argument("--record", help="check that this record holds the generated tables verbatim")
    args = parser.parse_args()
    out = (ROOT / args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    try:
        text = generate(args, out)
    except (Failure, OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"power-1: FAIL {error}", file=sys.stderr)
        return 1
    (out / "power-1.tables.rst").write_text(text)
    step(f"tables in {out / 'power-1.tables.rst'}")
    if args.record:
        record = Path(args.record)
        if not record.is_file() or text not in record.read_text():
            print(f"power-1: FAIL {record} does not hold the generated tables of {out / 'power-1.tables.rst'}",
                  file=sys.stderr)
            return 1
        step(f"{record} holds the generated tables")
    return 0


def generate(args, out):
    step("reading sign-off's power, activity and figures")
    power = read_instances(args.instances)
    activity = read_activity(args.activity)
    figures = read_report(args.report)
    rtl = Path(args.rtl_activity)
    gates_rtl = {r["gate"]: r for r in read_table(rtl / "gates.tsv", "RTL gate table")}
    registers_rtl = {r["register"]: r for r in read_table(rtl / "registers.tsv", "RTL register table")}
    srams_rtl = {r["macro"]: r for r in read_table(rtl / "srams.tsv", "RTL SRAM table")}
    bench = read_bench(rtl / "run.log")
    design = json.loads((ROOT / "design.json").read_text())
    clocks = [c["port"] for c in design["clocks"]]
    main_clock = clocks[0]
    if main_clock not in activity:
        raise Failure(f"no activity of {main_clock}")
    frequency = activity[main_clock][0] / 2
    seconds = figures["workload_ns"] * 1e-9
    cycles = frequency * seconds

    step("walking the clock trees in the final database")
    tree = walk_tree(args.odb, clocks, out)
    missing = [r["instance"] for r in tree if r["instance"] not in power]
    if missing:
        raise Failure(f"{len(missing)} clock tree instances not in the power table, e.g. {missing[0]}")
    cells = {r["instance"]: r for r in tree if r["kind"] == "cell"}
    sinks = {r["instance"]: r for r in tree if r["kind"] == "sink"}
    macro_types = set(design.get("macros") or [])
    flops = {n: r for n, r in sinks.items() if r["cell"] not in macro_types}
    macros = {n: r for n, r in sinks.items() if r["cell"] in macro_types}
    gate_cells = {n for n, r in cells.items() if r["cell"].startswith("sg13g2_slgcp")}
    all_flops = [n for n, p in power.items() if re.match(r"sg13g2_s?df", p[0])]
    unclocked = sorted(set(all_flops) - set(flops))
    if unclocked:
        raise Failure(f"{len(unclocked)} flip-flops reached by no clock tree, e.g. {unclocked[0]}")

    def total(names):
        return sum(power[n][4] for n in names)

    # Give tree cells a unit: gated ones by their gate, leaves by their flops, the rest is the trunk
    sinks_on = defaultdict(list)
    for row in sinks.values():
        sinks_on[row["net"]].append(row)
    for row in cells.values():
        row["output"] = normal(row.get("output", "-"))
    unit_cell = {}
    leaves = set()
    for name, row in cells.items():
        below = sinks_on.get(row["output"], [])
        if below:
            leaves.add(name)
        if name in gate_cells:
            unit_cell[name] = unit_of(name) or "top"
        elif row["gate"] != "-":
            unit_cell[name] = unit_of(row["gate"]) or "top"
        elif below:
            unit_cell[name] = Counter(unit_of(r["instance"]) or "top" for r in below).most_common(1)[0][0]
        else:
            unit_cell[name] = f"trunk ({row['clock']})"
    return render(args, figures, power, activity, tree, cells, sinks, flops, macros, gate_cells, leaves, unit_cell,
                  gates_rtl, registers_rtl, srams_rtl, bench, frequency, cycles, clocks, total)


def render(args, figures, power, activity, tree, cells, sinks, flops, macros, gate_cells, leaves, unit_cell,
           gates_rtl, registers_rtl, srams_rtl, bench, frequency, cycles, clocks, total):
    main_clock = clocks[0]
    run = args.run
    parts = []

    # Check the sums against the sign-off figures
    others = [n for n in power if n not in cells and n not in sinks]
    sums = [("clock tree buffers and inverters", total(set(cells) - gate_cells), "clock_power_mw"),
            ("clock gate cells", total(gate_cells), None),
            ("flip-flops", total(flops), "sequential_power_mw"),
            ("SRAM macros", total(macros), "macro_power_mw"),
            ("other cells", total(others), "combinational_power_mw")]
    rows = [[what, f"{mw(watts):.2f}", f"{figures[key]:.2f}" if key else "-"] for what, watts, key in sums]
    rows.append(["all", f"{mw(sum(w for _, w, _ in sums)):.2f}", f"{figures['power_mw']:.2f}"])
    parts.append(table(f"Sums of the per-instance power against the groups of run {run} (mW)",
                       ["cells", "sum of instances", "group in the report"], rows))

    # Power by unit
    units = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name in power:
        if name in cells:
            units[unit_cell[name]][3] += power[name][4]
        elif name in flops:
            entry = units[unit_of(name) or "top"]
            entry[0] += 1
            entry[1] += power[name][4]
        elif name in macros:
            units[unit_of(name) or "top"][4] += power[name][4]
        else:
            units[unit_of(name) or "no unit in the name"][2] += power[name][4]
    rows = []
    for unit, (count, flop, logic, clock, sram) in sorted(units.items(), key=lambda item: -sum(item[1][1:])):
        rows.append([unit, f"{count:,}", f"{mw(flop):.2f}", f"{mw(logic):.2f}", f"{mw(clock):.2f}", f"{mw(sram):.2f}",
                     f"{mw(flop + logic + clock + sram):.2f}"])
    sums = [sum(u[i] for u in units.values()) for i in range(5)]
    rows.append(["all", f"{sums[0]:,}"] + [f"{mw(v):.2f}" for v in sums[1:]] + [f"{mw(sum(sums[1:])):.2f}"])
    parts.append(table(f"Power by unit, run {run} (mW)",
                       ["unit", "flops", "flops", "logic", "clock tree", "SRAM", "total"], rows))

    # Clock gate branches
    def branch(gate, clock):
        members = [n for n, r in flops.items() if r["gate"] == gate and r["clock"] == clock]
        buffers = [n for n, r in cells.items() if r["gate"] == gate and r["clock"] == clock
                   and (gate != "-" or n in leaves) and n not in gate_cells]
        return members, buffers

    rows = []
    branches = {}
    for gate in sorted(gate_cells, key=lambda g: -total(branch(g, cells[g]["clock"])[0])):
        clock = cells[gate]["clock"]
        members, buffers = branch(gate, clock)
        pulses = activity[f"{gate}.GCLK"][0] / activity[f"{gate}.CLK"][0]
        rtl_name = re.sub(r"\.u_cell$", "", gate)
        rtl_share = float(gates_rtl[rtl_name]["enable_share"]) if rtl_name in gates_rtl else None
        branches[gate] = (members, buffers, pulses)
        rows.append([rtl_name, f"{pulses:.4f}", f"{rtl_share:.4f}" if rtl_share is not None else "-",
                     f"{len(members):,}", f"{mw(total(members)):.2f}", f"{len(buffers):,}",
                     f"{mw(total(buffers)):.2f}", f"{mw(total([gate])):.3f}",
                     f"{mw(total(members) + total(buffers) + total([gate])):.2f}"])
    trunk = [n for n, r in cells.items() if r["gate"] == "-" and n not in leaves and n not in gate_cells]
    for clock in clocks:
        members, buffers = branch("-", clock)
        branches[("-", clock)] = (members, buffers, 1.0)
        rows.append([f"no gate ({clock})", "1", "1", f"{len(members):,}", f"{mw(total(members)):.2f}",
                     f"{len(buffers):,}", f"{mw(total(buffers)):.2f}", "-",
                     f"{mw(total(members) + total(buffers)):.2f}"])
    rows.append(["trunk (root to leaves and gates)", "1", "1", "0", "0", f"{len(trunk):,}",
                 f"{mw(total(trunk)):.2f}", "-", f"{mw(total(trunk)):.2f}"])
    parts.append(table(f"Clock gate branches: flops and leaf cells behind each gate (mW of run {run}; enable as "
                       f"clock pulses a {main_clock} cycle from the activity of run {run} and from the RTL run)",
                       ["gate", "enable, sign-off", "enable, RTL", "flops", "flops mW", "leaf cells", "leaf mW",
                        "gate mW", "total mW"], rows))

    # Register groups behind no gate
    groups = defaultdict(list)
    for name, row in flops.items():
        if row["gate"] == "-":
            groups[(group_of(name), row["clock"])].append(name)
    rows = []
    unmatched = []
    for (group, clock), members in sorted(groups.items(), key=lambda item: -total(item[1])):
        rtl_row = registers_rtl.get(group)
        if rtl_row is None:
            unmatched.append(group)
        load = f"{float(rtl_row['load_share']):.4f}" if rtl_row else "-"
        bit = f"{float(rtl_row['mean_bit_share']):.4f}" if rtl_row else "-"
        rows.append([group, clock, f"{len(members)}", f"{mw(total(members)):.3f}", load, bit])
    parts.append(table(f"Register groups behind no gate: flops and power from run {run}, load shares from the RTL "
                       f"run (cycles of its clock in which any flop of the group takes a new value, and the mean "
                       f"over its flops)", ["group", "clock", "flops", "mW", "load share", "mean bit share"], rows))
    if unmatched:
        parts.append(f"Groups with no RTL register of the same name: {', '.join(sorted(unmatched))}.\n")

    # SRAM accesses
    width, height, stages = bench["width"], bench["height"], bench["stages"]
    windows = (width - 13) * (height - 13) if width >= 14 and height >= 14 else 0
    killed = 3 * (bench["stage_evaluations"] - windows)
    used = {"u_weights": (bench["stage_evaluations"] * 14, stages * 14 * 2),
            "u_feature": ((height - 13) * width, height * width // 2),
            "u_gradient": (3 * width * height // 4, width * height // 4),
            "u_nms": (windows + (width - 13), windows),
            "u_scaler": (0, 0)}
    if bench["levels"] != 1:
        raise Failure("the data flow counts below hold for a one-level workload only")
    rows = []
    for name in sorted(macros):
        rtl_name = name
        rtl_row = srams_rtl.get(rtl_name)
        if rtl_row is None:
            raise Failure(f"macro {name} is not in the RTL SRAM table")
        duty = activity[f"{name}.A_MEN"][1]
        reads, writes = int(rtl_row["reads"]), int(rtl_row["writes"])
        flow_reads, flow_writes = used[unit_of(name)]
        rows.append([name.replace(".u_macro", ""), sinks[name]["cell"].replace("RM_IHPSG13_1P_", "").replace(
            "_c2_bm_bist", ""), f"{mw(total([name])):.2f}", f"{duty:.4f}", f"{duty * cycles:,.0f}",
            f"{int(rtl_row['men_cycles']):,}", f"{reads:,}", f"{writes:,}", f"{flow_reads:,}", f"{flow_writes:,}",
            f"{reads + writes - flow_reads - flow_writes:,}"])
    parts.append(table(f"SRAM accesses on the workload ({width}x{height}, {stages} stages, {windows:,} windows, "
                       f"{bench['stage_evaluations']:,} stage evaluations): mW and MEN duty from run {run}, accesses "
                       f"from the RTL run, data-flow counts from the plan",
                       ["macro", "size", "mW", "MEN duty", "MEN cycles, sign-off", "MEN cycles, RTL", "reads",
                        "writes", "reads used", "writes used", "accesses not used"], rows))
    parts.append(f"Of the weight reads that the data flow uses, {killed:,} a macro belong to the three columns that a "
                 f"pass of a stage that is not the last kills ({bench['stage_evaluations']:,} evaluations less "
                 f"{windows:,} windows, times 3); they are counted as not used.\n")

    # Clock tree by level
    levels = defaultdict(lambda: [0, 0, 0.0, 0, 0])
    for row in tree:
        entry = levels[(row["clock"], row["level"])]
        if row["kind"] == "cell":
            entry[0] += 1
            entry[1] += row["instance"] in gate_cells
            entry[2] += power[row["instance"]][4]
        elif row["instance"] in macros:
            entry[4] += 1
        else:
            entry[3] += 1
    rows = [[clock, str(level), f"{c:,}", f"{g}", f"{mw(p):.3f}", f"{f:,}", f"{m}"]
            for (clock, level), (c, g, p, f, m) in sorted(levels.items())]
    rows.append(["all", "-", f"{len(cells):,}", f"{len(gate_cells)}", f"{mw(total(cells)):.2f}", f"{len(flops):,}",
                 f"{len(macros)}"])
    parts.append(table(f"Clock tree by level from the root port in the final database (level = cells from the root; "
                       f"power of run {run}, mW)", ["clock", "level", "cells", "gates", "mW", "flop sinks",
                                                    "SRAM sinks"], rows))

    # Energy of a flop a clock pulse
    index, per_cycle = clock_pin_energy(args.liberty, "sg13g2_sdfrbpq_1")
    rows = [[f"{slew:.4f}", f"{energy * 1e3:.1f}"] for slew, energy in zip(index, per_cycle)][:4]
    parts.append(table("Clock pin energy of sg13g2_sdfrbpq_1 a cycle (rise and fall) at the typical corner, "
                       "functional mode, D equal to Q", ["clock slew (ns)", "energy (fJ)"], rows))
    all_flops = list(flops)
    rows = []
    per_flop = mw(total(all_flops)) * 1e-3 / (len(all_flops) * frequency) * 1e15
    rows.append(["every flop, a clk cycle", f"{len(all_flops):,}", f"{mw(total(all_flops)):.2f}", "-",
                 f"{per_flop:.1f}"])
    idle = [n for n, r in flops.items() if r["gate"] == "-" and r["clock"] == main_clock
            and group_of(n) in registers_rtl and float(registers_rtl[group_of(n)]["load_share"]) < 0.01]
    internal = sum(power[n][1] for n in idle)
    rows.append(["ungated flops loading in under 1% of cycles, a pulse", f"{len(idle):,}", f"{mw(total(idle)):.2f}",
                 "1", f"{total(idle) / (len(idle) * frequency) * 1e15:.1f}"])
    rows.append(["the same, internal power only", f"{len(idle):,}", f"{mw(internal):.2f}", "1",
                 f"{internal / (len(idle) * frequency) * 1e15:.1f}"])
    for gate, (members, buffers, pulses) in sorted(branches.items(), key=lambda item: -len(item[1][0])):
        if isinstance(gate, tuple) or len(members) < 100:
            continue
        rows.append([f"behind {gate.replace('.u_cell', '')}, a pulse", f"{len(members):,}",
                     f"{mw(total(members)):.2f}", f"{pulses:.4f}",
                     f"{total(members) / (len(members) * frequency * pulses) * 1e15:.1f}"])
    parts.append(table(f"Flop energy from run {run} (fJ a flop for each cycle or clock pulse)",
                       ["flops", "count", "mW", "pulses a cycle", "fJ"], rows))

    # Levers
    ungated_leaf = branches[("-", main_clock)][1]
    ungated_flops = branches[("-", main_clock)][0]
    leaf_per_flop = total(ungated_leaf) / len(ungated_flops)
    rows = []
    lever_flops = lever_leaf = 0.0
    for (group, clock), members in sorted(groups.items(), key=lambda item: -total(item[1])):
        rtl_row = registers_rtl.get(group)
        if clock != main_clock or rtl_row is None or len(members) < 8:
            continue
        load = float(rtl_row["load_share"])
        flop_saving = total(members) * (1 - load)
        leaf_saving = leaf_per_flop * len(members) * (1 - load)
        if flop_saving < 0.05e-3:
            continue
        lever_flops += flop_saving
        lever_leaf += leaf_saving
        rows.append([group, f"{len(members)}", f"{load:.4f}", f"{mw(flop_saving):.2f}", f"{mw(leaf_saving):.2f}"])
    rows.append(["all listed", "-", "-", f"{mw(lever_flops):.2f}", f"{mw(lever_leaf):.2f}"])
    parts.append(table("Ungated groups of 8 flops or more: the most that a gate opening only on a load could save "
                       "(mW, flop power and the ungated leaf power a flop, times the share of cycles without a "
                       "load)", ["group", "flops", "load share", "flops", "leaf cells"], rows))

    rows = []
    inner_flops = inner_leaf = 0.0
    for gate, (members, buffers, pulses) in branches.items():
        if isinstance(gate, tuple) or pulses < 0.2:
            continue
        branch_leaf = total(buffers) / len(members)
        by_group = defaultdict(list)
        for n in members:
            by_group[group_of(n)].append(n)
        for group, names in by_group.items():
            rtl_row = registers_rtl.get(group)
            if rtl_row is None or len(names) < 8:
                continue
            load = float(rtl_row["load_share"])
            saving = total(names) * max(0.0, 1 - load / pulses)
            leaf_saving = branch_leaf * len(names) * max(0.0, 1 - load / pulses)
            if saving < 0.05e-3:
                continue
            inner_flops += saving
            inner_leaf += leaf_saving
            rows.append([gate.replace(".u_cell", ""), group, f"{len(names)}", f"{pulses:.4f}", f"{load:.4f}",
                         f"{mw(saving):.2f}", f"{mw(leaf_saving):.2f}"])
    rows.sort(key=lambda r: -float(r[-2]))
    rows.append(["all listed", "-", "-", "-", "-", f"{mw(inner_flops):.2f}", f"{mw(inner_leaf):.2f}"])
    parts.append(table("Groups behind an open gate (enable 0.2 or more): the most that a finer gate opening only "
                       "on a load could save (mW, flop power and the branch's leaf power a flop, times the share of "
                       "pulses without a load)",
                       ["gate", "group", "flops", "enable", "load share", "flops", "leaf cells"], rows))

    weights = [n for n in macros if unit_of(n) == "u_weights"]
    saving = 0.0
    for name in weights:
        rtl_row = srams_rtl[name]
        reads = int(rtl_row["reads"])
        flow = used["u_weights"][0]
        saving += total([name]) * (reads - flow - killed) / int(rtl_row["men_cycles"])
    speculative = sum(total([n]) * killed / int(srams_rtl[n]["men_cycles"]) for n in weights)
    parts.append(f"Weight reads in cycles with no issued column cost at most {mw(saving):.2f} mW over both weight "
                 f"macros, and the reads of killed columns {mw(speculative):.2f} mW, taking the power of a macro as "
                 f"spread evenly over its enabled cycles.\n")

    summary = {"ungated_flops_mw": mw(lever_flops), "ungated_leaf_mw": mw(lever_leaf),
               "inner_flops_mw": mw(inner_flops), "inner_leaf_mw": mw(inner_leaf), "idle_weight_reads_mw": mw(saving),
               "killed_weight_reads_mw": mw(speculative)}
    (Path(args.out) / "levers.json").write_text(json.dumps(summary, indent=1) + "\n")
    header = (f".. Generated by scripts/power_analysis.py (make power-1) from run {run} and the RTL run of "
              f"make rtl-activity. Do not edit.\n\n")
    return header + "\n".join(parts)


if __name__ == "__main__":
    sys.exit(main())
