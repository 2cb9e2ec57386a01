#!/usr/bin/env python3
# Damaged copies of a cascade trace for the checker's self-tests

import argparse
import os
import sys

# Import the checker from tests/ without leaving compiled files in the checkout
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

import scenario_check  # noqa: E402


def find_scenario(name):
    for scenario, kind, patterns in scenario_check.SCENARIOS:
        if scenario == name:
            return kind, patterns
    raise SystemExit(f"mutate: no scenario named {name}")


def occurrences(trace, kind, patterns):
    """Every hit as (segment index, list of (line index, event)) for the events it spans."""
    found = []
    for number, segment in enumerate(trace.segments):
        located = []
        order = {token: index for index, token in enumerate(scenario_check.TOKENS)}
        for index, (_, _, events) in enumerate(segment.lines):
            for event in sorted(events, key=lambda name: order.get(name, len(order))):
                if kind == "events" or event in scenario_check.DECISIONS:
                    located.append((index, event))
        events = scenario_check.stream(segment.lines, kind)
        for pattern in patterns:
            for start in scenario_check.matches(events, pattern):
                found.append((number, located[start:start + len(pattern)]))
    return found


def remove(trace, hit):
    """Drop the events of one hit from their lines."""
    number, located = hit
    segment = trace.segments[number]
    for index, event in located:
        cycle, state, events = segment.lines[index]
        events = list(events)
        events.remove(event)
        segment.lines[index] = (cycle, state, events)


def write(trace, path, reports):
    """Write the trace back with end and report lines that agree with its histories."""
    with open(path, "w") as handle:
        handle.write("# Cascade controller trace, changed by tests/cascade/mutate_trace.py\n")
        for segment in trace.segments:
            handle.write(segment.header + "\n")
            tokens = 0
            for cycle, state, events in segment.lines:
                handle.write(f"{segment.number} {cycle} {state} {','.join(events) if events else '-'}\n")
                tokens += len(events)
            handle.write(f"end {segment.number} lines={len(segment.lines)} tokens={tokens}\n")
        for kind in ("states", "transitions", "tokens"):
            values = reports[kind]
            handle.write(f"report {kind}" + "".join(f" {key}={value}" for key, value in values.items()) + "\n")


def honest_reports(trace):
    return {
        "states": scenario_check.count_states(trace),
        "transitions": scenario_check.count_transitions(trace),
        "tokens": scenario_check.count_tokens(trace),
    }


def main():
    parser = argparse.ArgumentParser(description="Write a damaged copy of a cascade trace")
    parser.add_argument("mode", choices=["drop", "splice", "tamper"])
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--scenario", default="reject_then_full_pass")
    args = parser.parse_args()

    trace = scenario_check.parse(args.source)
    problems = scenario_check.check_integrity(trace)
    if problems:
        raise SystemExit(f"mutate: source trace is not sound: {problems[0]}")

    if args.mode == "tamper":
        # Raise one reported transition count by one and leave the histories alone
        reports = {kind: dict(trace.reports[kind]) for kind in ("states", "transitions", "tokens")}
        key = sorted(reports["transitions"])[0]
        reports["transitions"][key] += 1
        write(trace, args.output, reports)
        print(f"mutate: reported {key} raised to {reports['transitions'][key]}")
        return 0

    kind, patterns = find_scenario(args.scenario)
    hits = occurrences(trace, kind, patterns)
    if len(hits) != 1:
        raise SystemExit(f"mutate: {args.scenario} occurs {len(hits)} times, the self-test needs exactly one")
    number, located = hits[0]
    remove(trace, hits[0])
    if args.mode == "splice":
        # Put the first event at the end of this segment and the rest at the start of the next,
        # so that only a flattened trace would show the sequence again.
        if number + 1 >= len(trace.segments):
            raise SystemExit("mutate: the hit lies in the last segment, nothing to splice onto")
        events = [event for _, event in located]
        segment = trace.segments[number]
        cycle, state, tail = segment.lines[-1]
        segment.lines[-1] = (cycle, state, tail + events[:1])
        following = trace.segments[number + 1]
        cycle, state, head = following.lines[0]
        following.lines[0] = (cycle, state, head + events[1:])
    write(trace, args.output, honest_reports(trace))
    print(f"mutate: {args.mode} of {args.scenario} in segment {trace.segments[number].number}, "
          f"events {'/'.join(event for _, event in located)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
