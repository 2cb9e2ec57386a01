#!/usr/bin/env python3
# Compare the cascade benches' failures with the listed misses

import re
import sys

STATES = ["idle", "level", "start", "window", "issue", "drain", "done"]


def read(path):
    with open(path) as handle:
        return handle.read().splitlines()


def exit_code(lines, path):
    if not lines or not re.fullmatch(r"exit \d+", lines[-1]):
        raise SystemExit(f"failures: {path} has no exit status, the run did not finish")
    return int(lines[-1].split()[1])


def misses(path):
    """Listed misses: bench kinds with their failure counts, and recovery checks by name."""
    bench = {}
    recovery = {}
    for line in read(path):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 3)
        if fields[0] == "bench" and len(fields) == 4:
            bench[fields[1]] = (int(fields[2]), fields[3])
        elif fields[0] == "recovery" and len(fields) >= 3:
            recovery[fields[1]] = line.split(None, 2)[2]
        else:
            raise SystemExit(f"failures: cannot read {line!r} in {path}")
    return bench, recovery


def judge_bench(log, listed):
    lines = read(log)
    status = exit_code(lines, log)
    results = {}
    for line in lines:
        match = re.fullmatch(r"CHECK (\S+) passed=(\d+) failed=(\d+)", line)
        if match:
            results[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    verdict = [line for line in lines if line.startswith("BENCH ")]
    problems = []
    if status != 0 or not verdict or not results:
        problems.append(f"bench run incomplete (exit {status}, {len(results)} check kinds)")
    for kind, (passed, failed) in sorted(results.items()):
        expected, reason = listed.get(kind, (0, ""))
        if failed == expected == 0:
            print(f"bench {kind}: {passed} passed")
        elif failed == expected:
            print(f"bench {kind}: {passed} passed, {failed} failed, LISTED MISS: {reason}")
        else:
            problems.append(f"bench {kind}: {failed} failed, {expected} listed")
    for kind in sorted(set(listed) - set(results)):
        problems.append(f"bench {kind} is listed but was not run")
    return problems


def mismatches(lines):
    return {match.group(1) for line in lines for match in [re.match(r"MISMATCH check=(\S+) ", line)] if match}


def judge_recovery(normal_log, broken_log, inert_log, listed):
    problems = []
    normal = read(normal_log)
    broken = read(broken_log)
    inert = read(inert_log)
    cases = {f"{state}_{value}" for state in STATES for value in ("unused", "x")}

    # Normal run: every case ran, and only the listed checks failed
    seen = {line.split()[1].rstrip(":") for line in normal if line.startswith("CASE ")}
    if seen != cases:
        problems.append(f"recovery cases run {sorted(seen)}, expected {sorted(cases)}")
    failed = mismatches(normal)
    if not any(line.startswith("SUMMARY ") for line in normal):
        problems.append("recovery run has no summary")
    if exit_code(normal, normal_log) != (1 if failed else 0):
        problems.append("recovery exit status does not match its failures")
    for name in sorted(failed & set(listed)):
        print(f"recovery {name}: LISTED MISS: {listed[name]}")
    for name in sorted(failed - set(listed)):
        problems.append(f"recovery {name} failed and is not listed")
    for name in sorted(set(listed) - failed):
        problems.append(f"recovery {name} is listed but passed")
    print(f"recovery: {len(cases)} cases, {len(failed)} failed checks, all listed" if failed <= set(listed)
          else "recovery: unlisted failures")

    # Broken copy: exactly the recovery check of every case fails on top of the normal failures
    expected = failed | {f"{name}.recovered" for name in cases}
    got = mismatches(broken)
    if exit_code(broken, broken_log) != 1 or got != expected:
        problems.append(f"broken recovery: missing {sorted(expected - got)}, extra {sorted(got - expected)}")
    else:
        print(f"recovery with {broken_log}: exactly the {len(cases)} recovery checks fail in addition")

    # Copy without the define: the same log as the design itself
    if inert != normal:
        problems.append("the copy without the define does not reproduce the normal log")
    else:
        print(f"recovery with {inert_log}: identical to the normal run")
    return problems


def main():
    mode = sys.argv[1] if len(sys.argv) > 1 else ""
    if mode == "bench" and len(sys.argv) == 4:
        bench, _ = misses(sys.argv[3])
        problems = judge_bench(sys.argv[2], bench)
    elif mode == "recovery" and len(sys.argv) == 6:
        _, recovery = misses(sys.argv[5])
        problems = judge_recovery(sys.argv[2], sys.argv[3], sys.argv[4], recovery)
    else:
        print("usage: failures.py bench LOG MISSES | recovery NORMAL BROKEN INERT MISSES", file=sys.stderr)
        return 2
    for problem in problems:
        print(f"FAIL {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
