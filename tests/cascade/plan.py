#!/usr/bin/env python3
# Directed plan of the cascade unit bench

import argparse
import sys

SATURATE = 450000
DOWN = -1000
COLUMN_LIMIT = 14 * 255 * 128
ACC_MAX = (1 << 23) - 1
ACC_MIN = -(1 << 23)
FLOOR = ACC_MIN
STAGING_DELAY = 5
AHEAD_DELAY = 18
FLUSH = 3

# Each window is a string of stage kinds, one for each stage it is scored on:
# p pass, f fail, e pass with acc equal to the threshold, n fail one below it,
# h columns of +450000, l columns of -450000, d columns of -1000.
# Stall directives: staging gives the cycles from a store shift to the staged column of a window
# ("decision" holds it until its predecessor is decided), ahead the cycles from a level start or store
# load to the read-ahead of a row, pause the cycles suppression stops after a window's decision, flush
# the cycles suppression flushes after the level's last decision, and offer the cycles before the
# level's entry is offered.
# A window with fewer kinds than the frame has stages is rejected at its last one, and one with a kind
# for every stage survives if it passes the last.
FRAMES = [
    {
        "stages": 4,
        "thresholds": [1000, -2000, 4000, 300000],
        "levels": [
            {
                "width": 18, "height": 16,
                "rows": ["f pppp pf pppp pppp",
                         "f pf f f ppf",
                         "hhhd eeee n pppf pf"],
                "staging": {(2, 1): 40, (3, 1): "decision"},
            },
            {"width": 14, "height": 14, "rows": ["ppf"]},
            {"width": 10, "height": 20, "offer": 6},
            {
                "width": 15, "height": 17,
                "rows": ["f f", "f f", "f f", "pf pppp"],
                "pause": {(0, 0): 120},
                "ahead": {3: 70},
            },
        ],
    },
    {
        "stages": 4,
        "thresholds": [FLOOR, FLOOR, FLOOR, FLOOR],
        "levels": [
            {"width": 16, "height": 14, "rows": ["llll hhhd dddd"]},
            {"width": 13, "height": 20},
        ],
    },
    {
        "stages": 2,
        "thresholds": [FLOOR, 5000],
        "levels": [
            {"width": 15, "height": 15, "rows": ["ll dp", "dn de"]},
            {"width": 14, "height": 14, "rows": ["df"]},
            {"width": 13, "height": 30},
        ],
    },
    {
        "stages": 1,
        "thresholds": [0],
        "levels": [
            {"width": 16, "height": 15, "rows": ["p f p", "p p f"], "pause": {(0, 0): 50}, "flush": 40},
            {"width": 14, "height": 14, "rows": ["p"]},
        ],
    },
    {
        "stages": 2,
        "thresholds": [0, 0],
        "levels": [{"width": 16, "height": 14, "rows": ["pf f f"], "ahead": {0: 60}}],
        "abort": ("start", 10),
    },
    {
        "stages": 2,
        "thresholds": [0, 0],
        "levels": [{"width": 16, "height": 14, "rows": ["f f f"], "staging": {(1, 0): 80}}],
        "abort": ("held", 8),
    },
    {
        "stages": 2,
        "thresholds": [0, 0],
        "levels": [{"width": 16, "height": 14, "rows": ["pf f f"]}],
        "abort": ("issue", 5),
    },
    {
        "stages": 3,
        "thresholds": [0, 100, 200],
        "levels": [{"width": 16, "height": 15, "rows": ["ppp pf f", "f ppp pf"]}],
    },
]

ABORT_KINDS = {"start": 1, "held": 2, "issue": 3}


def saturate(value):
    return max(ACC_MIN, min(ACC_MAX, value))


def stage_sums(kind, acc, threshold, x, y, stage):
    """Column sums of one stage, and the running score after it."""
    if kind == "h":
        sums = [SATURATE] * 14
    elif kind == "l":
        sums = [-SATURATE] * 14
    elif kind == "d":
        sums = [DOWN] * 14
    else:
        # Mix signs in the first 13 columns and let column 13 reach the target.
        sums = []
        for column in range(13):
            magnitude = 900 + 13 * column + 7 * x + 11 * y + 5 * stage
            sums.append(magnitude if column % 3 else -magnitude)
        partial = acc
        for value in sums:
            partial = saturate(partial + value)
        target = {"p": threshold + 137 + x, "f": threshold - 137 - y, "e": threshold, "n": threshold - 1}[kind]
        sums.append(target - partial)
    for value in sums:
        if abs(value) > COLUMN_LIMIT:
            raise ValueError(f"column sum {value} out of range for kind {kind} at ({x}, {y}) stage {stage}")
    for value in sums:
        acc = saturate(acc + value)
    return sums, acc


def build_window(plan, stages, thresholds, x, y):
    if not 1 <= len(plan) <= stages:
        raise ValueError(f"window ({x}, {y}) plan {plan!r} does not fit {stages} stages")
    acc = 0
    table = []
    passed = False
    for stage, kind in enumerate(plan):
        sums, acc = stage_sums(kind, acc, thresholds[stage], x, y, stage)
        table.append(sums)
        passed = acc >= thresholds[stage]
        final = stage == len(plan) - 1
        if not final and not passed:
            raise ValueError(f"window ({x}, {y}) stage {stage} kind {kind}: fails with acc {acc} before its last stage")
        if final and len(plan) < stages and passed:
            raise ValueError(f"window ({x}, {y}) stage {stage} kind {kind}: passes with acc {acc} but should be rejected")
    return {"evals": len(plan), "survivor": passed and len(plan) == stages, "score": acc, "sums": table}


def build():
    frames = []
    levels = []
    rows = []
    windows = []
    for frame in FRAMES:
        stages = frame["stages"]
        thresholds = frame["thresholds"]
        record = {
            "stages": stages,
            "thresholds": thresholds,
            "levels": len(frame["levels"]),
            "first_level": len(levels),
            "abort": frame.get("abort"),
        }
        for number, level in enumerate(frame["levels"]):
            width = level["width"]
            height = level["height"]
            across = width - 13 if width >= 14 and height >= 14 else 0
            down = height - 13 if width >= 14 and height >= 14 else 0
            plans = [row.split() for row in level.get("rows", [])]
            if len(plans) != down or any(len(row) != across for row in plans):
                raise ValueError(f"level {number} of frame {len(frames)}: plan is not {across} x {down}")
            levels.append({
                "index": number,
                "width": width,
                "height": height,
                "offer": level.get("offer", 0),
                "flush": level.get("flush", FLUSH),
                "first_window": len(windows),
                "first_row": len(rows),
            })
            for y in range(down):
                rows.append(level.get("ahead", {}).get(y, AHEAD_DELAY))
                for x in range(across):
                    window = build_window(plans[y][x], stages, thresholds, x, y)
                    staging = level.get("staging", {}).get((x, y), STAGING_DELAY)
                    window["staging"] = -1 if staging == "decision" else staging
                    window["pause"] = level.get("pause", {}).get((x, y), 0)
                    windows.append(window)
        frames.append(record)
    return frames, levels, rows, windows


def threshold_word(thresholds):
    word = 0
    for stage, value in enumerate(thresholds):
        word |= (value & 0xFFFFFF) << (24 * stage)
    return word


def write_include(path, frames, levels, rows, windows):
    lines = ["// Generated by tests/cascade/plan.py, do not edit", ""]
    lines.append(f"localparam int PLAN_FRAMES = {len(frames)};")
    lines.append(f"localparam int PLAN_LEVELS = {len(levels)};")
    lines.append(f"localparam int PLAN_ROWS = {len(rows)};")
    lines.append(f"localparam int PLAN_WINDOWS = {len(windows)};")
    lines.append("")
    declarations = [
        ("int", "frame_stages", "PLAN_FRAMES"),
        ("int", "frame_levels", "PLAN_FRAMES"),
        ("int", "frame_first_level", "PLAN_FRAMES"),
        ("logic [95:0]", "frame_thresholds", "PLAN_FRAMES"),
        ("int", "frame_abort_kind", "PLAN_FRAMES"),
        ("int", "frame_abort_param", "PLAN_FRAMES"),
        ("int", "level_number", "PLAN_LEVELS"),
        ("int", "plan_width", "PLAN_LEVELS"),
        ("int", "plan_height", "PLAN_LEVELS"),
        ("int", "level_offer", "PLAN_LEVELS"),
        ("int", "level_flush", "PLAN_LEVELS"),
        ("int", "level_first_window", "PLAN_LEVELS"),
        ("int", "level_first_row", "PLAN_LEVELS"),
        ("int", "row_ahead", "PLAN_ROWS"),
        ("int", "window_staging", "PLAN_WINDOWS"),
        ("int", "window_pause", "PLAN_WINDOWS"),
        ("int", "window_evals", "PLAN_WINDOWS"),
        ("int", "window_survivor", "PLAN_WINDOWS"),
        ("int", "window_score", "PLAN_WINDOWS"),
        ("int", "sum_table", "PLAN_WINDOWS * 56"),
    ]
    for kind, name, size in declarations:
        lines.append(f"{kind} {name} [{size}];")
    lines.append("")
    lines.append("initial begin")
    for number, frame in enumerate(frames):
        kind, param = frame["abort"] if frame["abort"] else (None, 0)
        lines.append(f"    frame_stages[{number}] = {frame['stages']};")
        lines.append(f"    frame_levels[{number}] = {frame['levels']};")
        lines.append(f"    frame_first_level[{number}] = {frame['first_level']};")
        lines.append(f"    frame_thresholds[{number}] = 96'h{threshold_word(frame['thresholds']):024x};")
        lines.append(f"    frame_abort_kind[{number}] = {ABORT_KINDS.get(kind, 0)};")
        lines.append(f"    frame_abort_param[{number}] = {param};")
    for number, level in enumerate(levels):
        lines.append(f"    level_number[{number}] = {level['index']};")
        lines.append(f"    plan_width[{number}] = {level['width']};")
        lines.append(f"    plan_height[{number}] = {level['height']};")
        lines.append(f"    level_offer[{number}] = {level['offer']};")
        lines.append(f"    level_flush[{number}] = {level['flush']};")
        lines.append(f"    level_first_window[{number}] = {level['first_window']};")
        lines.append(f"    level_first_row[{number}] = {level['first_row']};")
    for number, delay in enumerate(rows):
        lines.append(f"    row_ahead[{number}] = {delay};")
    for number, window in enumerate(windows):
        lines.append(f"    window_staging[{number}] = {window['staging']};")
        lines.append(f"    window_pause[{number}] = {window['pause']};")
        lines.append(f"    window_evals[{number}] = {window['evals']};")
        lines.append(f"    window_survivor[{number}] = {int(window['survivor'])};")
        lines.append(f"    window_score[{number}] = {window['score']};")
        for stage in range(4):
            for column in range(14):
                value = window["sums"][stage][column] if stage < len(window["sums"]) else 0
                lines.append(f"    sum_table[{(number * 4 + stage) * 14 + column}] = {value};")
    lines.append("end")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the cascade bench plan as a Verilog include")
    parser.add_argument("output")
    args = parser.parse_args()
    try:
        frames, levels, rows, windows = build()
    except ValueError as error:
        print(f"plan error: {error}", file=sys.stderr)
        return 1
    write_include(args.output, frames, levels, rows, windows)
    survivors = sum(window["survivor"] for window in windows)
    print(f"plan: {len(frames)} frames, {len(levels)} levels, {len(windows)} windows, {survivors} survivors")
    return 0


if __name__ == "__main__":
    sys.exit(main())
