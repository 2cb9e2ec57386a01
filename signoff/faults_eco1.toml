# Faults of release 1.1 in the ECO's RTL patch and layout
# Each command names the 1.1 sources or layout itself, because sign-off runs it in a copy of the project with make's
# default layout, which is 1.0's.

# Unit fault checks of the patched RTL
# Each one drops a term of a phase check from eco/eco1/rtl.patch, and the unused-state run on the patched copy must
# then miss the contract for that code. The command applies the patches again even where the build folder holds a
# patched copy that looks newer, so that both the clean and the damaged copy are judged on the checkout's own patch.
[[fault]]
name = "eco1_gradient_no_bit"
build = "python3 eco/eco1/faults/phase_check.py gradient_no_bit"
command = "make -W eco/eco1/rtl.patch eco1-src && make unused-state UNUSED_STATE_SOURCE=rtl UNUSED_STATE_FILELIST=build/eco1/src/rtl/fde.f UNUSED_STATE_BENCH=build/eco1/src/tb/fde_tb.sv UNUSED_STATE_OUT=build/unused-state/rtl-1.1"
says = "unused-state: gradient_no_bit_between_frames: FAIL"

[[fault]]
name = "eco1_scaler_two_bits"
build = "python3 eco/eco1/faults/phase_check.py scaler_two_bits"
command = "make -W eco/eco1/rtl.patch eco1-src && make unused-state UNUSED_STATE_SOURCE=rtl UNUSED_STATE_FILELIST=build/eco1/src/rtl/fde.f UNUSED_STATE_BENCH=build/eco1/src/tb/fde_tb.sv UNUSED_STATE_OUT=build/unused-state/rtl-1.1"
says = "unused-state: scaler_two_bits_between_frames: FAIL"

# The same run must see a window's decision reach suppression after the abort once the abort term is dropped
[[fault]]
name = "eco1_late_decision"
build = "python3 eco/eco1/faults/phase_check.py late_decision"
command = "make -W eco/eco1/rtl.patch eco1-src && make unused-state UNUSED_STATE_SOURCE=rtl UNUSED_STATE_FILELIST=build/eco1/src/rtl/fde.f UNUSED_STATE_BENCH=build/eco1/src/tb/fde_tb.sv UNUSED_STATE_OUT=build/unused-state/rtl-1.1"
says = "unused-state: scaler_two_bits_decide1_window: FAIL"

# Scan, floorplan and TopMetal2 of the 1.1 layout
[[fault]]
name = "eco1_phase_scan_swap"
build = "openroad -no_init -threads 4 -exit eco/eco1/faults/phase_scan_swap.tcl"
command = "make scan-shift LAYOUT=eco1"
says = "scan: FAIL chain 9 (-1 flops)"
needs = ["build/flow/results/ihp-sg13g2/fde/eco1/6_final.odb"]

[[fault]]
name = "eco1_cell_in_halo"
build = "openroad -no_init -threads 4 -exit eco/eco1/faults/eco_cell_halo.tcl"
command = "env CHECK_ODB=build/flow/results/ihp-sg13g2/fde/eco1/6_final.odb openroad -no_init -threads 4 -exit scripts/check_floorplan.tcl"
says = "check_floorplan: FAIL no cell inside a 10 um halo (1 found)"
needs = ["build/flow/results/ihp-sg13g2/fde/eco1/6_final.odb"]

[[fault]]
name = "eco1_topmetal2_grid"
build = "python3 eco/eco1/faults/topmetal1_copy.py"
command = "make topmetal2 LAYOUT=eco1"
says = "topmetal2: FAIL no TopMetal2 shape in fde (1 on 134/0)"
needs = ["build/flow/results/ihp-sg13g2/fde/eco1/6_final.gds"]

# Clock tree of the 1.1 layout on sign-off's parasitics
# As for release 1.0, the command first reruns sign-off's extraction of the damaged layout in the copy, into the
# ECO's own sign-off folder. It takes several minutes, so it runs with --release only. The clock tree check runs one
# session at a time to stay within four threads.
[[fault]]
name = "eco1_phase_clock_delay"
build = "openroad -no_init -threads 4 -exit eco/eco1/faults/phase_clock_delay.tcl"
command = "signoff run signoff/fde-eco1.toml --only parasitics --out build/signoff-eco1 -j 4 && python3 scripts/clock_tree.py --odb build/flow/results/ihp-sg13g2/fde/eco1/6_final.odb --signoff-out build/signoff-eco1 --out build/own-eco1/clock_tree --jobs 1"
says = "clock_tree: FAIL skew/func/slow_1p08V_125C"
needs = ["build/flow/results/ihp-sg13g2/fde/eco1/6_final.odb", "build/flow/results/ihp-sg13g2/fde/eco1/1_2_yosys.v"]
release = true
