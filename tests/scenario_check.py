#!/usr/bin/env python3
# Scenario coverage check of the cascade controller

import argparse
import re
import sys

EXIT_PASS = 0
EXIT_GAP = 2
EXIT_INVALID = 3

# Declared states and state changes of fde_cascade. Holding a state is allowed and not counted.
STATES = ["IDLE", "LEVEL", "START", "WINDOW", "ISSUE", "DRAIN", "DONE"]

TRANSITIONS = [
    ("IDLE", "LEVEL"),
    ("LEVEL", "START"),
    ("LEVEL", "DONE"),
    ("START", "ISSUE"),
    ("START", "LEVEL"),
    ("WINDOW", "ISSUE"),
    ("WINDOW", "LEVEL"),
    ("ISSUE", "WINDOW"),
    ("ISSUE", "DRAIN"),
    ("ISSUE", "LEVEL"),
    ("DRAIN", "ISSUE"),
    ("DRAIN", "LEVEL"),
    ("DONE", "LEVEL"),
]

# Trace events in the order they are taken within one cycle
TOKENS = [
    "frame", "accept", "take", "start",
    "room", "flush", "columns", "hold", "open",
    "pass0", "pass1", "pass2",
    "fail0", "fail1", "fail2", "fail3", "survive",
    "row_end", "level_end", "kill",
]

DECISIONS = {"pass0", "pass1", "pass2", "fail0", "fail1", "fail2", "fail3", "survive", "row_end", "level_end"}

# Ordered sequences, each matched as a contiguous run of events inside one segment. The decisions
# stream keeps only decision events, the events stream keeps all. In a pattern element, a | b
# accepts either event, a leading = asks for the same cycle as the element before, and a leading +
# for the next cycle.
STAGE_PASSES = [f"pass{stage}" for stage in range(3)]
FINAL = "fail0|fail1|fail2|fail3|survive"
CAUSE = "room|flush|columns"

SCENARIOS = [
    ("reject_then_full_pass", "decisions",
     [["fail0", "pass0", "pass1", "pass2", "survive"]]),
    ("survivor_ends_row", "decisions",
     [["survive", "row_end"]]),
    ("pass_then_reject", "decisions",
     [[f"pass{stage}", f"fail{stage + 1}"] for stage in range(3)]),
    ("row_end_after_pass", "decisions",
     [[f"pass{stage}", f"fail{stage + 1}", "row_end"] for stage in range(3)]
     + [[f"pass{stage}", "survive", "row_end"] for stage in range(3)]),
    ("stall_meets_pass", "events",
     [[CAUSE, "=" + "|".join(STAGE_PASSES)]]),
    ("two_survivors", "decisions",
     [["survive"] + STAGE_PASSES[:count] + ["survive"] for count in range(4)]),
    ("release_with_decision", "events",
     [[CAUSE, "=hold", "+open", "=" + FINAL]]),
    ("last_window_passes", "decisions",
     [[f"pass{stage}", f"fail{stage + 1}", "level_end"] for stage in range(3)]
     + [[f"pass{stage}", "survive", "level_end"] for stage in range(3)]),
    ("flush_holds_start", "events",
     [["flush", "=hold", "+open"]]),
]

SEGMENT_LINE = re.compile(r"segment (\d+) frame=(\d+) level=(\d+) width=(\d+) height=(\d+) stages=(\d+)$")
DATA_LINE = re.compile(r"(\d+) (\d+) (\S+) (\S+)$")
END_LINE = re.compile(r"end (\d+) lines=(\d+) tokens=(\d+)$")
REPORT_LINE = re.compile(r"report (states|transitions|tokens)((?: \S+=\d+)*)$")


class Segment:
    def __init__(self, number, header):
        self.number = number
        self.header = header
        self.lines = []
        self.end = None


class Trace:
    def __init__(self):
        self.segments = []
        self.reports = {}
        self.problems = []


def parse(path):
    """Read a trace into segments of (cycle, state, events) lines, noting every format problem."""
    trace = Trace()
    current = None
    try:
        with open(path) as handle:
            text = handle.read().splitlines()
    except OSError as error:
        trace.problems.append(f"cannot read {path}: {error.strerror}")
        return trace
    for number, line in enumerate(text, 1):
        if not line or line.startswith("#"):
            continue
        match = SEGMENT_LINE.match(line)
        if match:
            if current is not None and current.end is None:
                trace.problems.append(f"line {number}: segment {current.number} not closed")
            if trace.reports:
                trace.problems.append(f"line {number}: segment after the report")
            current = Segment(int(match.group(1)), line)
            trace.segments.append(current)
            continue
        match = DATA_LINE.match(line)
        if match:
            if current is None or current.end is not None or int(match.group(1)) != current.number:
                trace.problems.append(f"line {number}: event line outside its segment")
                continue
            events = [] if match.group(4) == "-" else match.group(4).split(",")
            current.lines.append((int(match.group(2)), match.group(3), events))
            continue
        match = END_LINE.match(line)
        if match:
            if current is None or current.end is not None or int(match.group(1)) != current.number:
                trace.problems.append(f"line {number}: end of a segment that is not open")
                continue
            current.end = (int(match.group(2)), int(match.group(3)))
            continue
        match = REPORT_LINE.match(line)
        if match:
            kind = match.group(1)
            if kind in trace.reports:
                trace.problems.append(f"line {number}: second report of {kind}")
            values = {}
            for item in match.group(2).split():
                key, value = item.rsplit("=", 1)
                values[key] = int(value)
            trace.reports[kind] = values
            continue
        trace.problems.append(f"line {number}: cannot parse {line[:60]!r}")
    if current is not None and current.end is None:
        trace.problems.append(f"segment {current.number} not closed")
    return trace


def count_states(trace):
    counts = {state: 0 for state in STATES}
    for segment in trace.segments:
        for _, state, _ in segment.lines:
            counts[state] = counts.get(state, 0) + 1
    return counts


def count_transitions(trace):
    """Count state changes between neighbouring lines of one segment, never across segments."""
    counts = {}
    for segment in trace.segments:
        for (_, before, _), (_, after, _) in zip(segment.lines, segment.lines[1:]):
            if before != after:
                key = f"{before}>{after}"
                counts[key] = counts.get(key, 0) + 1
    return counts


def count_tokens(trace):
    counts = {token: 0 for token in TOKENS}
    for segment in trace.segments:
        for _, _, events in segment.lines:
            for event in events:
                counts[event] = counts.get(event, 0) + 1
    return counts


def check_integrity(trace):
    """List every way in which the trace breaks its own format or disagrees with what it reports."""
    problems = list(trace.problems)
    if not trace.segments:
        problems.append("no segments")
    previous = None
    for index, segment in enumerate(trace.segments):
        name = f"segment {segment.number}"
        if segment.number != index + 1:
            problems.append(f"{name} out of sequence, expected {index + 1}")
        if not segment.lines:
            problems.append(f"{name} is empty")
            continue
        cycles = [cycle for cycle, _, _ in segment.lines]
        if any(after != before + 1 for before, after in zip(cycles, cycles[1:])):
            problems.append(f"{name} skips or repeats cycles")
        if previous is not None and previous.lines:
            last_cycle, last_state, _ = previous.lines[-1]
            first_cycle, first_state, _ = segment.lines[0]
            if (first_cycle, first_state) != (last_cycle, last_state):
                problems.append(f"{name} does not open on the last cycle of segment {previous.number}")
        opening = segment.lines[0][2]
        if ("frame" in opening) == ("take" in opening):
            problems.append(f"{name} does not open with exactly one of frame and take")
        takes = sum(events.count("take") for _, _, events in segment.lines)
        frames = sum(events.count("frame") for _, _, events in segment.lines)
        if takes > 1 or frames > 1 or ("take" in opening and frames):
            problems.append(f"{name} holds more than one level")
        for cycle, _, events in segment.lines:
            if len(set(events)) != len(events):
                problems.append(f"{name} cycle {cycle} repeats an event")
        if segment.end is not None:
            tokens = sum(len(events) for _, _, events in segment.lines)
            if segment.end != (len(segment.lines), tokens):
                problems.append(f"{name} end reports lines={segment.end[0]} tokens={segment.end[1]}, "
                                f"recomputed lines={len(segment.lines)} tokens={tokens}")
        previous = segment
    recomputed = {
        "states": count_states(trace),
        "transitions": count_transitions(trace),
        "tokens": count_tokens(trace),
    }
    for kind, values in recomputed.items():
        if kind not in trace.reports:
            problems.append(f"report of {kind} missing")
            continue
        reported = trace.reports[kind]
        for key in sorted(set(values) | set(reported)):
            if reported.get(key, 0) != values.get(key, 0):
                problems.append(f"field={kind}.{key} reported={reported.get(key, 0)} recomputed={values.get(key, 0)}")
    return problems


def undeclared(trace):
    states = sorted({state for segment in trace.segments for _, state, _ in segment.lines} - set(STATES))
    declared = {f"{before}>{after}" for before, after in TRANSITIONS}
    transitions = sorted(set(count_transitions(trace)) - declared)
    tokens = sorted({event for segment in trace.segments for _, _, events in segment.lines for event in events}
                    - set(TOKENS))
    return states, transitions, tokens


def stream(lines, kind):
    """Events of some lines as (cycle, event), in the order fixed by TOKENS."""
    order = {token: index for index, token in enumerate(TOKENS)}
    events = []
    for cycle, _, names in lines:
        for name in sorted(names, key=lambda name: order.get(name, len(order))):
            if kind == "events" or name in DECISIONS:
                events.append((cycle, name))
    return events


def element(text):
    if text[0] in "=+":
        return text[0], set(text[1:].split("|"))
    return "", set(text.split("|"))


def matches(events, pattern):
    """Start positions of every contiguous run of events that fits the pattern."""
    elements = [element(text) for text in pattern]
    found = []
    for start in range(len(events) - len(elements) + 1):
        fits = True
        for offset, (timing, names) in enumerate(elements):
            cycle, name = events[start + offset]
            if name not in names:
                fits = False
                break
            if timing and offset > 0:
                gap = cycle - events[start + offset - 1][0]
                if gap != (0 if timing == "=" else 1):
                    fits = False
                    break
        if fits:
            found.append(start)
    return found


def scenario_hits(trace, kind, patterns):
    """Hits inside segments, and hits that only a flattened trace would show."""
    inside = 0
    for segment in trace.segments:
        events = stream(segment.lines, kind)
        inside += sum(len(matches(events, pattern)) for pattern in patterns)
    flat = stream([line for segment in trace.segments for line in segment.lines], kind)
    flattened = sum(len(matches(flat, pattern)) for pattern in patterns)
    return inside, max(0, flattened - inside)


def main():
    parser = argparse.ArgumentParser(description="Check scenario coverage of a cascade controller trace")
    parser.add_argument("trace")
    parser.add_argument("-v", "--verbose", action="store_true", help="print the count of every transition")
    args = parser.parse_args()

    trace = parse(args.trace)
    problems = check_integrity(trace)
    bad_states, bad_transitions, bad_tokens = undeclared(trace)
    lines = sum(len(segment.lines) for segment in trace.segments)
    print(f"REPORT trace={args.trace} segments={len(trace.segments)} lines={lines}")

    # States and transitions
    states = count_states(trace)
    missing_states = [state for state in STATES if states.get(state, 0) == 0]
    print(f"STATES covered={len(STATES) - len(missing_states)}/{len(STATES)} missing=[{', '.join(missing_states)}]")
    transitions = count_transitions(trace)
    missing_transitions = [f"{before}>{after}" for before, after in TRANSITIONS
                           if transitions.get(f"{before}>{after}", 0) == 0]
    print(f"TRANSITIONS covered={len(TRANSITIONS) - len(missing_transitions)}/{len(TRANSITIONS)} "
          f"missing=[{', '.join(missing_transitions)}]")
    if args.verbose:
        for before, after in TRANSITIONS:
            print(f"TRANSITION {before}>{after} hits={transitions.get(f'{before}>{after}', 0)}")

    # Scenarios
    missing_scenarios = []
    for name, kind, patterns in SCENARIOS:
        inside, across = scenario_hits(trace, kind, patterns)
        if inside == 0:
            missing_scenarios.append(name)
        shown = " | ".join("/".join(pattern) for pattern in patterns)
        print(f"SCENARIO {name} hits={inside} across={across} stream={kind} pattern={shown} scope=within_segment")

    print(f"UNDECLARED states=[{', '.join(bad_states)}] transitions=[{', '.join(bad_transitions)}] "
          f"tokens=[{', '.join(bad_tokens)}]")
    if bad_states or bad_transitions or bad_tokens:
        problems.append("undeclared states, transitions or events")
    if problems:
        for problem in problems:
            print(f"INTEGRITY FAIL {problem}")
        print("RESULT INVALID the trace disagrees with its own report or with the declared lists")
        return EXIT_INVALID
    print("INTEGRITY ok")
    missing = missing_states + missing_transitions + missing_scenarios
    if missing:
        print(f"RESULT GAP missing={','.join(missing)}")
        return EXIT_GAP
    print("RESULT PASS")
    return EXIT_PASS


if __name__ == "__main__":
    sys.exit(main())
