# Scan flop replacement

# Replace every flop by its scan twin
# This must run before the power grid is built, because scan_replace crashes on IHP once the grid exists.
set_dft_config -max_chains 16 -clock_mixing no_mix
scan_replace

# Count the flops that are still plain
set plain 0
set scan 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^sg13g2_sdf} $name]} {
        incr scan
    } elseif {[regexp {^sg13g2_df} $name]} {
        incr plain
    }
}
puts "fde scan: $scan scan flops, $plain plain flops"
if {$plain > 0} {
    error "fde scan: $plain flops were not replaced"
}
