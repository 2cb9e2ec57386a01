# Violet-FDE reference model

from dataclasses import dataclass, field

WINDOW = 14
MAX_LEVELS = 13
MAX_STAGES = 4
LANE_GROUPS = 4
SCORE_MIN = -(1 << 23)
SCORE_MAX = (1 << 23) - 1
LEVEL_STEPS = (4096, 5120, 6400, 8000, 10000, 12500, 15625, 19531, 24414, 30518, 38147, 47684, 59605)
SMOOTH_TAPS = (1, 6, 15, 20, 15, 6, 1)
DERIVATIVE_TAPS = (-1, -4, -5, 0, 5, 4, 1)

CTRL = 0x000
STATUS = 0x001
WIDTH = 0x002
HEIGHT = 0x003
SHIFT = 0x004
THRESHOLD0 = 0x008
WEIGHT_BASE = 0x100
WEIGHT_WORDS = MAX_STAGES * WINDOW * LANE_GROUPS

STATUS_BUSY = 1 << 0
STATUS_FRAME_DONE = 1 << 1
STATUS_ACCESS_ERROR = 1 << 2
STATUS_CONFIG_ERROR = 1 << 3
STATUS_STREAM_ERROR = 1 << 4


@dataclass
class FrameConfig:
    width: int
    height: int
    levels: int
    stages: int
    shift: int
    thresholds: list
    weights: list
    lanes: int = 14


@dataclass
class WindowResult:
    x: int
    y: int
    evaluations: int = 0
    passes: int = 0
    survived: bool = False
    score: int = 0
    stage_scores: list = field(default_factory=list)
    clamps_high: int = 0
    clamps_low: int = 0


@dataclass
class LevelResult:
    level: int
    width: int
    height: int
    windows: int = 0
    row_ends: int = 0
    evaluations: list = field(default_factory=lambda: [0] * MAX_STAGES)
    passes: list = field(default_factory=lambda: [0] * MAX_STAGES)
    survivors: dict = field(default_factory=dict)
    kept: list = field(default_factory=list)
    results: list = field(default_factory=list)
    features: list = field(default_factory=list)
    clamps_high: int = 0
    clamps_low: int = 0


@dataclass
class FrameResult:
    levels: list
    boxes: list
    stage_evals: int
    stage_passes: int
    row_ends: int
    nonfinal_passes: int
    stream_error: bool
    status: int
    score_cycles_min: int
    score_cycles_max: int


# Levels

def level_size(width, height, level):
    step = LEVEL_STEPS[level]
    return (width - 1) * 4096 // step + 1, (height - 1) * 4096 // step + 1


def window_positions(level_width, level_height):
    for y in range(level_height - WINDOW + 1):
        for x in range(level_width - WINDOW + 1):
            yield x, y


def window_count(level_width, level_height):
    return max(0, level_width - WINDOW + 1) * max(0, level_height - WINDOW + 1)


def config_valid(config):
    return (config.width % 2 == 0 and 14 <= config.width <= 320 and 14 <= config.height <= 240
            and 1 <= config.levels <= MAX_LEVELS and 1 <= config.stages <= MAX_STAGES)


# Pixel stream

def encode_beat(data, tuser, tlast):
    return (tuser << 17) | (tlast << 16) | data


def decode_beat(value):
    return value & 0xFFFF, (value >> 17) & 1, (value >> 16) & 1


def level_beats(image, width, height):
    beats = []
    for y in range(height):
        for k in range(width // 2):
            data = image[y][2 * k] | (image[y][2 * k + 1] << 8)
            beats.append(encode_beat(data, int(y == 0 and k == 0), int(k == width // 2 - 1)))
    return beats


def split_stream(beats, width, height, levels):
    beats_per_line = width // 2
    beats_per_level = height * beats_per_line
    if len(beats) != levels * beats_per_level:
        raise ValueError(f"stream has {len(beats)} beats, the frame takes {levels * beats_per_level}")

    # Take data by beat count and only flag a wrong tuser or tlast
    images = []
    stream_error = False
    for level in range(levels):
        image = []
        for y in range(height):
            line = []
            for k in range(beats_per_line):
                data, tuser, tlast = decode_beat(beats[level * beats_per_level + y * beats_per_line + k])
                first = y == 0 and k == 0
                last = k == beats_per_line - 1
                if tuser != first or tlast != last:
                    stream_error = True
                line.append(data & 255)
                line.append(data >> 8)
            image.append(line)
        images.append(image)
    return images, stream_error


# Scaler

def scale_level(image, width, height, level):
    step = LEVEL_STEPS[level]
    level_width, level_height = level_size(width, height, level)

    # Precompute the horizontal taps
    columns = []
    for x in range(level_width):
        source = x * step
        left = source >> 12
        columns.append((left, min(left + 1, width - 1), (source >> 4) & 255))

    scaled = []
    for y in range(level_height):
        source = y * step
        upper = image[source >> 12]
        lower = image[min((source >> 12) + 1, height - 1)]
        fy = (source >> 4) & 255
        row = []
        for left, right, fx in columns:
            top = (upper[left] * (256 - fx) + upper[right] * fx + 128) >> 8
            bottom = (lower[left] * (256 - fx) + lower[right] * fx + 128) >> 8
            row.append((top * (256 - fy) + bottom * fy + 128) >> 8)
        scaled.append(row)
    return scaled


# Gradient

def clamp(index, size):
    return min(max(index, 0), size - 1)


def quantize_feature(magnitude, shift):
    if shift == 0:
        return min(255, magnitude)
    return min(255, (magnitude + (1 << (shift - 1))) >> shift)


def gradient(scaled, shift):
    height = len(scaled)
    width = len(scaled[0])

    # Filter each column over seven lines
    smoothed = []
    differentiated = []
    for y in range(height):
        lines = [scaled[clamp(y + offset, height)] for offset in range(-3, 4)]
        smoothed.append([sum(tap * line[x] for tap, line in zip(SMOOTH_TAPS, lines)) for x in range(width)])
        differentiated.append([sum(tap * line[x] for tap, line in zip(DERIVATIVE_TAPS, lines)) for x in range(width)])

    # Filter each row over seven columns
    features = []
    for y in range(height):
        row = []
        for x in range(width):
            taps = [clamp(x + offset, width) for offset in range(-3, 4)]
            gx = sum(tap * smoothed[y][i] for tap, i in zip(DERIVATIVE_TAPS, taps))
            gy = sum(tap * differentiated[y][i] for tap, i in zip(SMOOTH_TAPS, taps))
            row.append(quantize_feature(abs(gx) + abs(gy), shift))
        features.append(row)
    return features


# Cascade

def saturate(value):
    return min(SCORE_MAX, max(SCORE_MIN, value))


def lane_groups(lanes):
    if lanes == 14:
        return (range(0, 14),)
    if lanes == 7:
        return (range(0, 7), range(7, 14))
    raise ValueError(f"LANES must be 7 or 14, not {lanes}")


def window_columns(features, x, y):
    return [[features[y + lane][x + column] for lane in range(WINDOW)] for column in range(WINDOW)]


def accumulate_stage(acc, columns, stage_weights, lanes, result):
    for column, weights in zip(columns, stage_weights):
        for group in lane_groups(lanes):
            total = acc + sum(column[lane] * weights[lane] for lane in group)
            if total > SCORE_MAX:
                result.clamps_high += 1
            if total < SCORE_MIN:
                result.clamps_low += 1
            acc = saturate(total)
    return acc


def score_window(features, x, y, config):
    result = WindowResult(x, y)
    columns = window_columns(features, x, y)
    acc = 0
    for stage in range(config.stages):
        acc = accumulate_stage(acc, columns, config.weights[stage], config.lanes, result)
        result.evaluations += 1
        result.stage_scores.append(acc)
        if acc < config.thresholds[stage]:
            return result
        result.passes += 1
    result.survived = True
    result.score = acc
    return result


def stage_trace(features, x, y, config):
    # Score every stage regardless of the thresholds, for choosing them
    result = WindowResult(x, y)
    columns = window_columns(features, x, y)
    acc = 0
    for stage in range(config.stages):
        acc = accumulate_stage(acc, columns, config.weights[stage], config.lanes, result)
        result.stage_scores.append(acc)
    return result.stage_scores


# Suppression

def raster_before(first, second):
    return (first[1], first[0]) < (second[1], second[0])


def beats_neighbour(position, score, other, other_score, before=raster_before):
    return score > other_score or (score == other_score and before(position, other))


def neighbours(x, y):
    return [(x + dx, y + dy) for dy in (-1, 0, 1) for dx in (-1, 0, 1) if dx or dy]


def suppress(survivors, before=raster_before):
    # Compare with every neighbouring survivor, whether or not that one is kept
    kept = []
    for position in sorted(survivors, key=lambda p: (p[1], p[0])):
        score = survivors[position]
        others = [other for other in neighbours(*position) if other in survivors]
        if all(beats_neighbour(position, score, other, survivors[other], before) for other in others):
            kept.append(position)
    return kept


# Box records

def box_record(level, x, y, score):
    return (level << 60) | (x << 48) | (y << 32) | (score & 0xFFFFFF)


def decode_box(record):
    score = record & 0xFFFFFF
    if score & 0x800000:
        score -= 1 << 24
    return (record >> 60) & 15, (record >> 48) & 511, (record >> 32) & 511, score


# Register map

def signed_byte(value):
    return value & 255


def weight_words(weights):
    words = []
    for stage in range(MAX_STAGES):
        for column in range(WINDOW):
            for group in range(LANE_GROUPS):
                word = 0
                for k in range(4):
                    lane = 4 * group + k
                    if lane < WINDOW:
                        word |= signed_byte(weights[stage][column][lane]) << (8 * k)
                words.append(word)
    return words


def control_word(levels, stages, irq_enable=True, start=True):
    return (int(start) << 31) | (int(irq_enable) << 8) | (stages << 4) | levels


def status_word(box_count, stream_error):
    flags = STATUS_FRAME_DONE | (STATUS_STREAM_ERROR if stream_error else 0)
    return (min(box_count, 65535) << 16) | flags


# Frame

def run_level(image, config, level):
    level_width, level_height = level_size(config.width, config.height, level)
    result = LevelResult(level, level_width, level_height)
    scaled = scale_level(image, config.width, config.height, level)
    features = gradient(scaled, config.shift)
    result.features = features

    # Score the windows in raster order
    for x, y in window_positions(level_width, level_height):
        window = score_window(features, x, y, config)
        result.results.append(window)
        result.windows += 1
        result.clamps_high += window.clamps_high
        result.clamps_low += window.clamps_low
        for stage in range(window.evaluations):
            result.evaluations[stage] += 1
        for stage in range(window.passes):
            result.passes[stage] += 1
        if window.survived:
            result.survivors[(x, y)] = window.score
    if result.windows:
        result.row_ends = level_height - WINDOW

    result.kept = suppress(result.survivors)
    return result


def run_frame(config, beats):
    # Refuse the start and take no beat when the configuration is out of range
    if not config_valid(config):
        return FrameResult([], [], 0, 0, 0, 0, False, STATUS_CONFIG_ERROR, 0, 0)

    images, stream_error = split_stream(beats, config.width, config.height, config.levels)
    levels = [run_level(images[level], config, level) for level in range(config.levels)]

    # Collect boxes and counters
    boxes = []
    for level in levels:
        for x, y in level.kept:
            boxes.append(box_record(level.level, x, y, level.survivors[(x, y)]))
    stage_evals = sum(sum(level.evaluations) for level in levels)
    stage_passes = sum(sum(level.passes) for level in levels)
    row_ends = sum(level.row_ends for level in levels)
    nonfinal_passes = sum(sum(level.passes[:config.stages - 1]) for level in levels)
    stage_cycles = WINDOW * (WINDOW // config.lanes)
    return FrameResult(
        levels=levels,
        boxes=boxes,
        stage_evals=stage_evals,
        stage_passes=stage_passes,
        row_ends=row_ends,
        nonfinal_passes=nonfinal_passes,
        stream_error=stream_error,
        status=status_word(len(boxes), stream_error),
        score_cycles_min=stage_cycles * stage_evals,
        score_cycles_max=stage_cycles * stage_evals + 6 * (stage_passes + row_ends),
    )
