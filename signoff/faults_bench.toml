# Planted faults for the own simulation checks

# Cascade scenario coverage and recovery
[[fault]]
name = "cascade_start_no_flush"
patch = "tests/faults/cascade_start_no_flush.patch"
command = "make scenario"
says = "FAIL bench stall:"

[[fault]]
name = "cascade_unused_legal"
patch = "tests/faults/cascade_unused_legal.patch"
command = "make scenario"
says = "FAIL recovery idle_unused.fault failed and is not listed"

# Four-state check
[[fault]]
name = "box_valid_no_reset"
patch = "tests/faults/box_valid_no_reset.patch"
command = "make xcheck"
says = "box_tvalid is unknown"

[[fault]]
name = "rdata_no_reset"
patch = "tests/faults/rdata_no_reset.patch"
command = "make xcheck"
says = "reg_rdata is unknown"

# Frame rate
[[fault]]
name = "cascade_no_speculation"
patch = "tests/faults/cascade_no_speculation.patch"
command = "make frame-rate"
says = "under the 30 required"

# Scan shift on the final layout
[[fault]]
name = "scan_enable_tied"
build = "openroad -no_init -exit tests/faults/scan_enable_tied.tcl"
command = "make scan-shift"
says = "FAIL chain 9 ("
needs = ["build/flow/results/ihp-sg13g2/fde/base/6_final.odb"]

[[fault]]
name = "scan_flop_skipped"
build = "openroad -no_init -exit tests/faults/scan_flop_skipped.tcl"
command = "make scan-shift"
says = "FAIL chain 4 (-1 flops)"
needs = ["build/flow/results/ihp-sg13g2/fde/base/6_final.odb"]

# Cascade recovery at the top level
# The unit recovery bench misses this one, because it never forces a state while a window's last unit is in flight.
[[fault]]
name = "cascade_stale_tags"
patch = "tests/faults/cascade_stale_tags.patch"
command = "make fault"
says = "cycles after the fault"
