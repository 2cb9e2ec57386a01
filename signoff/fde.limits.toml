# Violet-FDE sign-off limits

kind = "block"
kit = "ihp-sg13g2"
cells = 62000

# corners

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# power grid and layers
[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# crossings between clk and pclk
[timing]
max_delay_ns = 8.0

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.474
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

# port drivers and loads
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# interface budgets
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "box_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# sustained scoring on the 64x48 test level
[[goal]]
figure = "scoring_overrun_cycles"
value = "bench_scoring_cycles - 14 * bench_stage_evaluations - 6 * (bench_stage_passes + bench_row_ends)"
max = 0

[[goal]]
figure = "bench_stage_evaluations"
min = 1785

[[goal]]
figure = "bench_stage_passes"
min = 150

[[goal]]
figure = "bench_row_ends"
min = 34

# outline at RTL freeze: a 3:2 die at 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 3000000
