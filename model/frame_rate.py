#!/usr/bin/env python3
# Frame rate from the plan's cost model

import sys
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import fde_model as fde

CLOCK_HZ = 118_000_000
WIDTH = 320
HEIGHT = 240
LEVELS = 13
STAGES = 4
PASS_FRACTION = Fraction(1, 10)
STAGE_CYCLES = 14
NONFINAL_PASS_CYCLES = 3
FINAL_PASS_CYCLES = 0
ROW_END_CYCLES = 0
LEVEL_START_CYCLES = 250_000

print("Plan's cost model, not a measurement")
print(f"{WIDTH}x{HEIGHT} frame, {LEVELS} levels, {PASS_FRACTION.numerator} in {PASS_FRACTION.denominator} windows "
      f"pass stage 0 and every one of those passes all {STAGES} stages")
print(f"costs: {STAGE_CYCLES} a stage evaluation, {NONFINAL_PASS_CYCLES} a pass that is not the last, "
      f"{FINAL_PASS_CYCLES} a last-stage pass, {ROW_END_CYCLES} a row end")
print()
print(f"{'level':>5} {'size':>8} {'windows':>8} {'row ends':>8} {'evaluations':>12} {'passes':>9} {'cycles':>12}")

# Cost each level
total_windows = 0
total_row_ends = 0
total_cycles = Fraction(0)
for level in range(LEVELS):
    width, height = fde.level_size(WIDTH, HEIGHT, level)
    windows = fde.window_count(width, height)
    row_ends = height - fde.WINDOW if windows else 0
    passing = windows * PASS_FRACTION
    evaluations = windows + passing * (STAGES - 1)
    passes = passing * STAGES
    cycles = (STAGE_CYCLES * evaluations + NONFINAL_PASS_CYCLES * passing * (STAGES - 1)
              + FINAL_PASS_CYCLES * passing + ROW_END_CYCLES * row_ends)
    total_windows += windows
    total_row_ends += row_ends
    total_cycles += cycles
    print(f"{level:>5} {f'{width}x{height}':>8} {windows:>8} {row_ends:>8} {float(evaluations):>12.1f} "
          f"{float(passes):>9.1f} {float(cycles):>12.1f}")

# Convert to frames a second
scoring_rate = CLOCK_HZ / total_cycles
budget_cycles = total_cycles + LEVEL_START_CYCLES
budget_rate = CLOCK_HZ / budget_cycles
print()
print(f"windows {total_windows}, row ends {total_row_ends}")
print(f"scoring cycles a frame {float(total_cycles):,.0f}, {float(scoring_rate):.1f} frames a second at "
      f"{CLOCK_HZ / 1e6:.0f} MHz")
print(f"with the plan's {LEVEL_START_CYCLES:,} cycles for level starts and small levels: {float(budget_cycles):,.0f} "
      f"cycles, {float(budget_rate):.1f} frames a second")
