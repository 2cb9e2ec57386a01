#!/usr/bin/env python3
# Frame-rate report

import argparse
import contextlib
import io
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent.parent / "model"))

# Take the costs and the budget from the plan's cost model, which prints its own table on import
with contextlib.redirect_stdout(io.StringIO()):
    import frame_rate as cost

LEVELS = 13


def read_levels(path):
    lines = [line.split() for line in path.read_text().splitlines() if line and not line.startswith("//")]
    names = lines[0]
    return [dict(zip(names, map(int, values))) for values in lines[1:]]


def read_results(path):
    # Collect the bench's RESULT lines as name-value pairs
    results = {"level": {}}
    verdict = None
    for line in path.read_text(errors="replace").splitlines():
        if line.startswith("BENCH "):
            verdict = line
        if not line.startswith("RESULT "):
            continue
        words = line.split()[1:]
        if words[0] == "level":
            pairs = dict(zip(words[2::2], words[3::2]))
            results["level"][int(words[1])] = {name: int(value) for name, value in pairs.items()}
        elif words[0] == "score_cycles":
            results["score_cycles"] = int(words[1])
        else:
            results[words[0]] = {name: float(value) for name, value in zip(words[1::2], words[2::2])}
    return results, verdict


def main():
    parser = argparse.ArgumentParser(description="Check the frame-rate run and print its table")
    parser.add_argument("--case", type=Path, required=True, help="case folder of model/frame_case.py")
    parser.add_argument("--log", type=Path, required=True, help="simulation log")
    parser.add_argument("--fps", type=float, default=30.0, help="required frames a second")
    arguments = parser.parse_args()
    problems = []

    # Read the model's counts and the bench's figures
    try:
        levels = read_levels(arguments.case / "frame_levels.txt")
        results, verdict = read_results(arguments.log)
    except (OSError, ValueError, IndexError) as error:
        print(f"report: cannot read the run: {error}")
        print("report: FAIL")
        return 1
    if verdict != "BENCH PASS":
        problems.append(f"bench verdict: {verdict or 'none'}")
    missing = [name for name in ("frame", "records", "score_cycles") if name not in results]
    missing += [f"level {level}" for level in range(LEVELS) if level not in results["level"]]
    if missing or len(levels) != LEVELS:
        problems.append(f"figures missing from the log: {', '.join(missing) or 'model levels'}")
        for problem in problems:
            print(f"report: {problem}")
        print("report: FAIL")
        return 1

    # Check every level's counts against the model
    for model in levels:
        level = model["level"]
        measured = results["level"][level]
        for name, expected in (("evaluations", model["evaluations"]), ("passes", model["passes"]),
                               ("row_ends", model["row_ends"]), ("records", model["boxes"])):
            if measured[name] != expected:
                problems.append(f"level {level}: {name} {measured[name]}, the model gives {expected}")

    counted = sum(results["level"][level]["score_cycles"] for level in range(LEVELS))
    if counted != results["score_cycles"]:
        problems.append(f"SCORE_CYCLES {results['score_cycles']}, the level pulses add up to {counted}")

    # Split the frame at each level's last decision
    frame = results["frame"]
    total = int(frame["cycles"])
    header = (f"{'level':>5} {'size':>8} {'windows':>8} {'passes0':>8} {'cycles':>10} {'scoring':>10} {'cost model':>10} "
              f"{'over model':>10} {'stream':>8}")
    print(header)
    previous = 0
    cost_total = 0
    for model in levels:
        level = model["level"]
        measured = results["level"][level]
        span = measured["last_decision"] - previous
        previous = measured["last_decision"]
        nonfinal = model["nonfinal_passes"]
        final = model["passes"] - nonfinal
        cost_cycles = (cost.STAGE_CYCLES * model["evaluations"] + cost.NONFINAL_PASS_CYCLES * nonfinal
                       + cost.FINAL_PASS_CYCLES * final + cost.ROW_END_CYCLES * model["row_ends"])
        cost_total += cost_cycles
        stream = measured["stream_last"] - measured["stream_first"] + 1
        size = f"{model['width']}x{model['height']}"
        print(f"{level:>5} {size:>8} {model['windows']:>8,} {model['passes0']:>8,} {span:>10,} "
              f"{measured['score_cycles']:>10,} {cost_cycles:>10,} {span - cost_cycles:>10,} {stream:>8,}")
    tail = total - previous
    print(f"{'tail':>5} {'':>8} {'':>8} {'':>8} {tail:>10,}")
    windows = sum(model["windows"] for model in levels)
    passes0 = sum(model["passes0"] for model in levels)
    print(f"{'total':>5} {'':>8} {windows:>8,} {passes0:>8,} {total:>10,} {results['score_cycles']:>10,} "
          f"{cost_total:>10,} {total - cost_total:>10,}")

    # Convert to frames a second
    fps = cost.CLOCK_HZ / total
    budget_fps = float(cost.CLOCK_HZ / cost.budget_cycles)
    print(f"report: frame {total:,} cycles from the start acknowledge to irq "
          f"({(frame['done_ns'] - frame['start_ns']) / 1e3:,.1f} us at {frame['clk_ns']} ns), "
          f"busy {int(frame['busy_cycles']):,} cycles")
    print(f"report: cost model {float(cost.total_cycles):,.0f} scoring cycles plus {cost.LEVEL_START_CYCLES:,} for level "
          f"starts and small levels, {float(cost.budget_cycles):,.0f} cycles, {budget_fps:.1f} frames a second")
    records = results["records"]
    print(f"report: {int(records['received'])} records received, {int(records['expected'])} expected, "
          f"{int(records['mismatches'])} differ from the model")
    if fps < arguments.fps:
        problems.append(f"{fps:.2f} frames a second at {cost.CLOCK_HZ / 1e6:.0f} MHz, under the {arguments.fps:g} required")
    else:
        print(f"report: {fps:.2f} frames a second at {cost.CLOCK_HZ / 1e6:.0f} MHz, {arguments.fps:g} required")

    for problem in problems:
        print(f"report: {problem}")
    print("report: FAIL" if problems else "report: PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
