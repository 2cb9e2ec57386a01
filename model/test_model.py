# Reference model self-checks

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import fde_model as fde

failures = []


def check(name, actual, expected):
    if actual == expected:
        print(f"  ok    {name}")
    else:
        print(f"  FAIL  {name}: got {actual}, expected {expected}")
        failures.append(name)


def flat_config(width, height, levels, stages, threshold, shift=0):
    weights = [[[1] * fde.WINDOW for _ in range(fde.WINDOW)] for _ in range(fde.MAX_STAGES)]
    return fde.FrameConfig(width, height, levels, stages, shift, [threshold] * 4, weights)


def test_steps():
    print("level steps")
    for level, step in enumerate(fde.LEVEL_STEPS):
        # Round 4096 x 5^L / 4^L half up in integers
        numerator = 4096 * 5 ** level
        denominator = 4 ** level
        check(f"step {level}", step, (2 * numerator + denominator) // (2 * denominator))


def test_level_sizes():
    print("level sizes of a 320x240 frame")
    expected = [(320, 240), (256, 192), (205, 153), (164, 123), (131, 98), (105, 79), (84, 63), (67, 51), (54, 41),
                (43, 33), (35, 26), (28, 21), (22, 17)]
    sizes = [fde.level_size(320, 240, level) for level in range(13)]
    check("sizes", sizes, expected)
    check("windows", sum(fde.window_count(w, h) for w, h in sizes), 180570)
    check("row ends", sum(h - 14 for w, h in sizes if w >= 14 and h >= 14), 955)
    check("64x48 level 6 has no windows", fde.window_count(*fde.level_size(64, 48, 6)), 0)
    check("14x14 level 12", fde.level_size(14, 14, 12), (1, 1))


def test_bilinear():
    print("bilinear scaling at level 1")
    image = [[0, 0, 0, 0],
             [0, 11, 49, 0],
             [0, 90, 250, 200],
             [0, 0, 100, 40]]
    scaled = fde.scale_level(image, 4, 4, 1)
    check("size", (len(scaled[0]), len(scaled)), (3, 3))

    # fx = fy = 64: top 20.5 -> 21, bottom 130, result 48.25 -> 48
    check("S[1][1]", scaled[1][1], 48)

    # fx = fy = 128: top 225, bottom 70, result 147.5 -> 148
    check("S[2][2]", scaled[2][2], 148)
    check("S[0][0]", scaled[0][0], 0)
    check("level 0 is a copy", fde.scale_level(image, 4, 4, 0), image)


def test_gradient():
    print("gradient of a vertical step edge")
    dark = [0] * 10
    bright = [255] * 10
    image = [dark + bright for _ in range(9)]

    # Gx = 64 x 255 x (1, 5, 10, 10, 5, 1) around the edge and Gy = 0
    profile = [0] * 7 + [32, 159, 255, 255, 159, 32] + [0] * 7
    features = fde.gradient(image, 9)
    check("shift 9, every row", features, [profile] * 9)
    check("shift 7 rounds 127.5 up", fde.gradient(image, 7)[4][7], 128)
    check("shift 0 saturates", fde.gradient(image, 0)[4][6:14], [0, 255, 255, 255, 255, 255, 255, 0])

    transposed = [list(column) for column in zip(*image)]
    check("horizontal edge", [row[4] for row in fde.gradient(transposed, 9)], profile)

    # Clamp at the left border: 40 repeats to the left of column 0
    image = [[40] + [240] * 9 for _ in range(8)]
    check("left border", fde.gradient(image, 9)[3][:5], [250, 250, 125, 25, 0])
    check("largest magnitude", fde.quantize_feature(652800, 15), 20)


def test_saturation():
    print("running score saturation")
    columns = [[255] * 14 for _ in range(14)]
    plus = [[127] * 14 for _ in range(14)]
    minus = [[-128] * 14 for _ in range(14)]
    split = [[127] * 14 for _ in range(7)] + [[-128] * 14 for _ in range(7)]

    # Stage 1 clips at column 4 and then falls by 7 x 456,960
    result = fde.WindowResult(0, 0)
    acc = fde.accumulate_stage(0, columns, plus, 14, result)
    check("one stage", acc, 6347460)
    acc = fde.accumulate_stage(acc, columns, split, 14, result)
    check("clipped then reduced", acc, 5189887)
    check("high clamps", result.clamps_high, 3)

    result = fde.WindowResult(0, 0)
    acc = fde.accumulate_stage(0, columns, minus, 14, result)
    acc = fde.accumulate_stage(acc, columns, minus, 14, result)
    check("low bound", acc, -8388608)
    check("low clamps", result.clamps_low, 10)

    # Seven lanes saturate after each half column
    half = [[127] * 7 + [-128] * 7]
    check("14 lanes", fde.accumulate_stage(8388000, [[255] * 14], half, 14, fde.WindowResult(0, 0)), 8386215)
    check("7 lanes", fde.accumulate_stage(8388000, [[255] * 14], half, 7, fde.WindowResult(0, 0)), 8160127)

    # Compare at the bounds and one above
    features = [[255] * 14 for _ in range(14)]
    weights = [plus, split, minus, minus]
    config = fde.FrameConfig(14, 14, 1, 2, 0, [0, 5189887, 0, 0], weights)
    check("pass at equality", fde.score_window(features, 0, 0, config).survived, True)
    config.thresholds[1] = 5189888
    check("fail one above", fde.score_window(features, 0, 0, config).passes, 1)
    config = fde.FrameConfig(14, 14, 1, 2, 0, [-8388608] * 4, [minus] * 4)
    window = fde.score_window(features, 0, 0, config)
    check("pass at the low bound", (window.survived, window.score), (True, -8388608))


def test_suppression():
    print("suppression and tie break")
    check("equal, left wins", fde.suppress({(5, 5): 100, (6, 5): 100}), [(5, 5)])
    check("equal, upper wins", fde.suppress({(5, 6): 100, (5, 5): 100}), [(5, 5)])
    check("equal, upper right wins", fde.suppress({(5, 5): 100, (4, 6): 100}), [(5, 5)])
    check("greater wins", fde.suppress({(5, 5): 100, (6, 6): 101}), [(6, 6)])
    check("two apart", fde.suppress({(5, 5): 100, (7, 5): 100}), [(5, 5), (7, 5)])
    check("suppressed still suppresses", fde.suppress({(1, 1): 5, (2, 1): 5, (3, 1): 5}), [(1, 1)])
    check("negative scores", fde.suppress({(0, 0): -10, (1, 0): -3}), [(1, 0)])


def test_records():
    print("box records and weight words")
    record = fde.box_record(12, 300, 200, -1)
    check("record", f"{record:016X}", "C12C00C800FFFFFF")
    check("decode", fde.decode_box(record), (12, 300, 200, -1))
    weights = [[[0] * 14 for _ in range(14)] for _ in range(4)]
    weights[0][0][0:4] = [1, -1, 127, -128]
    weights[3][13][12:14] = [-2, 3]
    words = fde.weight_words(weights)
    check("word count", len(words), 224)
    check("stage 0 column 0 lanes 0-3", f"{words[0]:08X}", "807FFF01")
    check("stage 3 column 13 lanes 12-13", f"{words[223]:08X}", "000003FE")
    check("control", f"{fde.control_word(13, 4):08X}", "8000014D")


def test_frame():
    print("flat 16x16 frame of two levels")
    image = [[77] * 16 for _ in range(16)]
    beats = fde.level_beats(image, 16, 16) * 2
    result = fde.run_frame(flat_config(16, 16, 2, 2, 0), beats)
    check("boxes", result.boxes, [fde.box_record(0, 0, 0, 0)])
    check("counters", (result.stage_evals, result.stage_passes, result.row_ends), (18, 18, 2))
    check("status", f"{result.status:08X}", "00010002")
    check("cycle bounds", (result.score_cycles_min, result.score_cycles_max), (252, 372))

    result = fde.run_frame(flat_config(16, 16, 2, 2, 1), beats)
    check("all rejected", (len(result.boxes), result.stage_evals, result.stage_passes), (0, 9, 0))

    print("stream flags")
    broken = list(beats)
    broken[128] &= ~(1 << 17)
    broken[5] |= 1 << 16
    result = fde.run_frame(flat_config(16, 16, 2, 2, 0), broken)
    check("stream_error", (result.stream_error, f"{result.status:08X}"), (True, "00010012"))
    check("data kept", result.boxes, [fde.box_record(0, 0, 0, 0)])
    try:
        fde.run_frame(flat_config(16, 16, 2, 2, 0), beats[:-1])
        check("short stream raises", False, True)
    except ValueError:
        check("short stream raises", True, True)

    print("configuration checks")
    for width, height, levels, stages in ((15, 16, 1, 1), (322, 16, 1, 1), (16, 13, 1, 1), (16, 241, 1, 1),
                                          (16, 16, 0, 1), (16, 16, 14, 1), (16, 16, 1, 0), (16, 16, 1, 5)):
        result = fde.run_frame(flat_config(width, height, levels, stages, 0), beats)
        check(f"config_error for {width}x{height}, {levels} levels, {stages} stages", (result.status, result.boxes),
              (fde.STATUS_CONFIG_ERROR, []))


test_steps()
test_level_sizes()
test_bilinear()
test_gradient()
test_saturation()
test_suppression()
test_records()
test_frame()

if failures:
    print(f"{len(failures)} check(s) failed: {', '.join(failures)}")
    sys.exit(1)
print("all model checks passed")
