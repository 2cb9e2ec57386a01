#!/usr/bin/env python3
# Mission figures of the final layout

import argparse
import ast
import hashlib
import json
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tests"))
import scenario_check  # noqa: E402

LIMITS = ROOT / "signoff/fde.limits.toml"
OVERRUN = "scoring_overrun_cycles"
BENCH_FIGURES = ["scoring_cycles", "stage_evaluations", "stage_passes", "row_ends"]
LOOP_ENDS = ["column index", "weight address", "accumulator", "store clock gate", "pending row", "pending window",
             "issuing window", "controller state", "unit tags", "column fetch", "frame progress", "decision record",
             "scoring counters"]
LEVELS = 13


class Missing(Exception):
    pass


def say(message):
    print(f"mission_figures: {message}", flush=True)


def need(condition, message):
    if not condition:
        raise Missing(message)


def read(path):
    need(path.is_file(), f"no file {path}")
    say(f"reading {path}")
    return path.read_text(errors="replace")


def find(pattern, text, where):
    match = re.search(pattern, text, re.MULTILINE)
    need(match is not None, f"{where}: no line matches {pattern!r}")
    return match


def number(text):
    return float(text.replace(",", ""))


def commas(value):
    return f"{value:,.0f}"


def section(data, keys, where):
    for key in keys:
        need(isinstance(data, dict) and key in data, f"{where}: no section {'.'.join(keys)}")
        data = data[key]
    return data


def evaluate(expression, names):
    """Value of a goal's arithmetic over named figures."""
    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.Constant) and isinstance(node.value, (int, float)):
            return node.value
        if isinstance(node, ast.Name):
            need(node.id in names, f"the goal names {node.id}, which no log gives")
            return names[node.id]
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
            return -walk(node.operand)
        if isinstance(node, ast.BinOp) and type(node.op) in (ast.Add, ast.Sub, ast.Mult):
            left, right = walk(node.left), walk(node.right)
            return {ast.Add: left + right, ast.Sub: left - right, ast.Mult: left * right}[type(node.op)]
        raise Missing(f"cannot evaluate {ast.dump(node)} in the goal {expression!r}")
    return walk(ast.parse(expression, mode="eval"))


class Figures:

    def __init__(self, arguments):
        self.arguments = arguments
        self.missed = []
        self.tables = []

    def judge(self, ok, message):
        say(f"{'met' if ok else 'MISSED'}: {message}")
        if not ok:
            self.missed.append(message)
        return "met" if ok else "missed"

    def checkout(self):
        git = ["git", "-C", str(ROOT)]
        commit = subprocess.run(git + ["rev-parse", "--short", "HEAD"], capture_output=True, text=True)
        changes = subprocess.run(git + ["status", "--porcelain", "--untracked-files=no", "--", "rtl", "tb", "tests",
                                        "design.json"], capture_output=True, text=True)
        need(commit.returncode == 0 and changes.returncode == 0, "cannot read the checkout's commit")
        changed = "with" if changes.stdout.strip() else "without"
        self.commit = f"{commit.stdout.strip()} {changed} local changes in rtl, tb or tests"
        say(f"checkout at commit {self.commit}")

    def signoff(self):
        path = self.arguments.signoff / "report.json"
        try:
            self.report = json.loads(read(path))
        except json.JSONDecodeError as error:
            raise Missing(f"{path}: {error}")
        self.report_path = path
        say(f"sign-off verdict {section(self.report, ['verdict'], path)}, "
            f"release {section(self.report, ['release'], path)}")
        for name in ["bench", "gatesim", "coverage", "mutants", "goals"]:
            status = section(self.report, ["checks", name, "status"], path)
            say(f"sign-off check {name}: {status}")
            need(status == "pass", f"{path}: the {name} check did not pass ({status})")

        # Compare the judged inputs with the checkout
        inputs = section(self.report, ["inputs"], path)
        gds = [digest for name, digest in inputs.items() if name.endswith("6_final.gds")]
        need(gds, f"{path}: the inputs name no final GDS")
        for name, digest in inputs.items():
            need((ROOT / name).is_file(), f"{name}, which sign-off judged, is missing")
            need(hashlib.sha256((ROOT / name).read_bytes()).hexdigest() == digest,
                 f"{name} differs from the file that sign-off judged")
        self.gds = gds[0][:12]
        say(f"{len(inputs)} inputs equal those that sign-off judged, final GDS sha256 {self.gds}")

    def item(self, check, name):
        for entry in section(self.report, ["checks", check, "items"], self.report_path):
            if entry.get("name") == name:
                return entry["text"]
        raise Missing(f"{self.report_path}: no item {check}:{name}")

    def workload(self):
        signoff = self.arguments.signoff
        logs = [("RTL", signoff / "bench/run.test=workload.log")]
        for path in sorted((signoff / "gatesim/final").glob("run.test=workload.*.log")):
            logs.append((f"final netlist from {path.name.split('.')[-2]}", path))
        need(len(logs) > 1, f"no workload run on the final netlist in {signoff / 'gatesim/final'}")
        runs = {}
        for label, path in logs:
            text = read(path)
            need(re.search(r"^BENCH PASS$", text, re.MULTILINE) and "BENCH FAIL" not in text, f"{path}: no BENCH PASS")
            values = {name: number(find(rf"^FIGURE {name} (\d+)$", text, path).group(1)) for name in BENCH_FIGURES}
            say(f"{label}: " + ", ".join(f"{name} {values[name]:.0f}" for name in BENCH_FIGURES))
            runs[label] = values
        rtl = runs["RTL"]
        for label, values in runs.items():
            need(values == rtl, f"the workload run on the {label} differs from the RTL's")
        for name in BENCH_FIGURES:
            recorded = section(self.report, ["figures", f"bench_{name}"], self.report_path)
            need(recorded == rtl[name], f"{self.report_path}: bench_{name} is {recorded}, the log's {rtl[name]:.0f}")

        # Hold the workload to the specification's goals
        say(f"reading {LIMITS}")
        goals = {goal.get("figure"): goal for goal in tomllib.loads(LIMITS.read_text()).get("goal", [])}
        need(OVERRUN in goals and "value" in goals[OVERRUN], f"{LIMITS}: no goal {OVERRUN}")
        overrun = evaluate(goals[OVERRUN]["value"], {f"bench_{name}": value for name, value in rtl.items()})
        rows = []
        for name in BENCH_FIGURES:
            goal = goals.get(f"bench_{name}", {})
            row = [name.replace("_", " "), commas(rtl[name]), "", ""]
            if "min" in goal:
                row[2] = f"at least {goal['min']:,}"
                row[3] = self.judge(rtl[name] >= goal["min"], f"{name} {rtl[name]:.0f}, at least {goal['min']}")
            rows.append(row)
        most = goals[OVERRUN]["max"]
        rows.append(["cycles allowed by the goal", commas(rtl["scoring_cycles"] - overrun), "", ""])
        rows.append(["overrun (cycles)", commas(overrun), f"at most {most}",
                     self.judge(overrun <= most, f"overrun {overrun:.0f} cycles, at most {most}")])
        rows.append(["scoring cycles a stage evaluation", f"{rtl['scoring_cycles'] / rtl['stage_evaluations']:.2f}",
                     "", ""])
        runs_named = f"RTL and final netlist ({len(logs) - 1} starts), run {self.arguments.run}"
        self.tables.append((f"Workload on the 64x48 level, {runs_named}", ["figure", "value", "goal", "verdict"], rows))

    def loop(self):
        path = self.arguments.loop_log
        text = read(path)
        need("Error" not in text, f"{path}: the run stopped with an error")
        spef = find(r"^fde loop: slow-corner parasitics from (\S+)$", text, path).group(1)
        say(f"loop slack read {spef}")
        rows = []
        groups = re.findall(r"^fde loop: worst slack to the (.+?) -?[\d.]+ ns ", text, re.MULTILINE)
        need(sorted(groups) == sorted(LOOP_ENDS), f"{path}: groups {groups}, not {LOOP_ENDS}")
        for end in LOOP_ENDS:
            match = find(rf"^fde loop: worst slack to the {end} (-?[\d.]+) ns \(([^)]*)\), (\S+) to (\S+)$", text, path)
            slack = float(match.group(1))
            rows.append([end, f"{slack:.3f}", f"``{match.group(3)}``", f"``{match.group(4)}``",
                         self.judge(slack >= 0, f"loop slack to the {end} {slack:.3f} ns")])
        loop = r"^fde loop: worst slack of the loop (-?[\d.]+) ns \(slow corner, func mode, ([^)]*)\), (\S+) to (\S+)$"
        match = find(loop, text, path)
        slack = float(match.group(1))
        need(match.group(2) in LOOP_ENDS, f"{path}: the loop's worst end lies in an unknown group {match.group(2)}")
        need(slack == min(float(row[1]) for row in rows), f"{path}: the loop's worst slack is not its groups' least")
        rows.append([f"whole loop ({match.group(2)})", f"{slack:.3f}", f"``{match.group(3)}``", f"``{match.group(4)}``",
                     self.judge(slack >= 0, f"loop slack {slack:.3f} ns")])
        self.tables.append((f"Scoring loop, slow corner, sign-off SPEF of run {self.arguments.run}",
                            ["end", "slack (ns)", "from", "to", "verdict"], rows))

    def frame(self):
        path = self.arguments.frame_rate / "report.txt"
        text = read(path)
        find(r"^report: PASS$", text, path)
        frame = find(r"^report: frame ([\d,]+) cycles from the start acknowledge to irq \(([\d,.]+) us", text, path)
        rate = find(r"^report: ([\d.]+) frames a second at (\d+) MHz, ([\d.]+) required$", text, path)
        records = find(r"^report: (\d+) records received, (\d+) expected, (\d+) differ from the model$", text, path)
        total = find(r"^total\s+([\d,]+)\s+([\d,]+)\s+([\d,]+)\s+([\d,]+)\s+([\d,]+)\s+([\d,]+)$", text, path)
        levels = re.findall(r"^\s*\d+\s+\d+x\d+\s+[\d,]+\s+[\d,]+\s+[\d,]+", text, re.MULTILINE)
        need(len(levels) == LEVELS, f"{path}: {len(levels)} level rows, not {LEVELS}")
        cycles = number(frame.group(1))
        fps = float(rate.group(1))
        required = float(rate.group(3))
        limit = 1e6 * float(rate.group(2)) / required
        say(f"frame {cycles:,.0f} cycles, {fps:.2f} frames a second, {records.group(1)} of {records.group(2)} records")
        equal = records.group(1) == records.group(2) and records.group(3) == "0"
        windows, passes, _, scoring, model, _ = [commas(number(value)) for value in total.groups()]
        rows = [
            ["windows, stage-0 passes", f"{windows}, {passes}", "", ""],
            ["frame (cycles)", commas(cycles), f"at most {commas(limit)}",
             self.judge(cycles <= limit, f"frame {cycles:,.0f} cycles")],
            ["scoring cycles, cost model", f"{scoring}, {model}", "", ""],
            ["frame time (us)", frame.group(2), "", ""],
            ["frames a second", f"{fps:.2f}", f"at least {required:g}",
             self.judge(fps >= required, f"{fps:.2f} frames a second")],
            ["records differing from the model", records.group(3), "0",
             self.judge(equal, "records equal to the model")],
        ]
        self.tables.append(("Full QVGA pyramid on the RTL", ["figure", "value", "goal", "verdict"], rows))

    def scenario(self):
        check_path = self.arguments.scenario / "check.log"
        check_text = read(check_path)
        find(r"^INTEGRITY ok$", check_text, check_path)
        result = find(r"^RESULT (\S+)", check_text, check_path).group(1)
        trace_path = self.arguments.scenario / "trace.txt"
        trace_text = read(trace_path)
        counts = {}
        for kind in ["states", "transitions"]:
            line = find(rf"^report {kind}((?: \S+=\d+)*)$", trace_text, trace_path).group(1)
            counts[kind] = {key: int(value) for key, value in (pair.rsplit("=", 1) for pair in line.split())}
        states = [[f"``{state}``", str(counts["states"].get(state, 0))] for state in scenario_check.STATES]
        transitions = [[f"``{before}`` to ``{after}``", str(counts["transitions"].get(f"{before}>{after}", 0))]
                       for before, after in scenario_check.TRANSITIONS]
        sequences = []
        for name, _, patterns in scenario_check.SCENARIOS:
            match = find(rf"^SCENARIO {name} hits=(\d+) across=\d+ stream=(\S+) ", check_text, check_path)
            shown = " | ".join(" ".join(pattern) for pattern in patterns)
            sequences.append([f"``{name}``", f"``{shown}``", match.group(2), match.group(1)])
        groups = (states, transitions, sequences)
        covered = [sum(1 for row in rows if int(row[-1]) > 0) for rows in groups]
        say(f"scenario coverage {covered[0]} of {len(states)} states, {covered[1]} of {len(transitions)} transitions, "
            f"{covered[2]} of {len(sequences)} ordered sequences, RESULT {result}")
        self.judge(result == "PASS" and covered == [len(rows) for rows in groups],
                   "every state, transition and ordered sequence of the cascade controller")
        self.tables.append(("Cascade controller states", ["state", "cycles"], states))
        self.tables.append(("Cascade controller transitions", ["transition", "count"], transitions))
        self.tables.append(("Ordered sequences within one level", ["sequence", "pattern", "stream", "hits"], sequences))

    def scores(self):
        rows = []
        for name in ["lines", "branches"]:
            match = find(r"^([\d.]+) % \(at least ([\d.]+)\), (\d+) of (\d+) covered", self.item("coverage", name),
                         f"coverage item {name}")
            score, bar = float(match.group(1)), float(match.group(2))
            say(f"coverage of {name} {score} %")
            rows.append([f"{name} covered", f"{match.group(3)} of {match.group(4)}", f"{score:.1f} %",
                         f"at least {bar:g} %", self.judge(score >= bar, f"{name} {score} %")])
        for name in ["all", "control"]:
            match = find(r"^([\d.]+) % \(at least ([\d.]+)\), (\d+) of (\d+) caught", self.item("mutants", name),
                         f"mutant item {name}")
            score, bar = float(match.group(1)), float(match.group(2))
            say(f"mutants of {name}: {match.group(3)} of {match.group(4)} caught")
            rows.append([f"mutants caught, {name}", f"{match.group(3)} of {match.group(4)}", f"{score:.0f} %",
                         f"at least {bar:g} %", self.judge(score >= bar, f"mutants {name} {score} %")])
        self.tables.append((f"Coverage and mutants, run {self.arguments.run}",
                            ["figure", "count", "score", "bar", "verdict"], rows))
        notes = section(self.report, ["checks", "mutants", "notes"], self.report_path)
        survivors = [re.match(r"survivor (\d+) \((\w+)\): (.*)$", note) for note in notes]
        survivors = [list(match.groups()) for match in survivors if match]
        say(f"{len(survivors)} surviving mutants listed")
        self.tables.append((f"Surviving mutants, run {self.arguments.run}", ["number", "draw", "change"], survivors))


def print_table(title, header, rows):
    print()
    print(f".. list-table:: {title}")
    print("   :header-rows: 1")
    print()
    for row in [header] + rows:
        for index, cell in enumerate(row):
            print(f"   {'*' if index == 0 else ' '} - {cell}".rstrip())


parser = argparse.ArgumentParser(description="Read the mission figures of one sign-off run and print their tables")
parser.add_argument("--run", required=True, help="name of the sign-off run, as in runs/")
parser.add_argument("--signoff", type=Path, default=ROOT / "build/signoff-full", help="output folder of sign-off")
parser.add_argument("--loop-log", type=Path, default=ROOT / "build/flow/logs/ihp-sg13g2/fde/base/6_loop_slack.log")
parser.add_argument("--frame-rate", type=Path, default=ROOT / "build/frame_rate", help="folder of the frame-rate run")
parser.add_argument("--scenario", type=Path, default=ROOT / "build/scenario", help="folder of make scenario")
figures = Figures(parser.parse_args())

# Read every source, stopping at the first that lacks a figure
try:
    figures.checkout()
    figures.signoff()
    figures.loop()
    figures.workload()
    figures.frame()
    figures.scenario()
    figures.scores()
except Missing as error:
    say(f"cannot read the figures: {error}")
    say("FAIL")
    sys.exit(1)

# Print the tables
print()
print(f"Run {figures.arguments.run}, final GDS sha256 {figures.gds}, read at commit {figures.commit}")
for title, header, rows in figures.tables:
    print_table(title, header, rows)
print()

if figures.missed:
    say(f"{len(figures.missed)} figures miss their goals: {'; '.join(figures.missed)}")
    say("FAIL")
    sys.exit(1)
say("PASS")
