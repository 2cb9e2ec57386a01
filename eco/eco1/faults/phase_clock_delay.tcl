# Delay cell in the clock branch of the scaler's phase flops
# Plants a deliberate test bug in the 1.1 layout: the clock buffer that feeds the leaf of the scaler's phase[4], a flop
# that the ECO edited, takes the master of a delay cell.

set odb_file build/flow/results/ihp-sg13g2/fde/eco1/6_final.odb
set flop_name {u_scaler/phase\[4\]$_DFF_PN0_}
puts "phase_clock_delay: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]

# Give the cell that drives the net on a pin
proc driver {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return ""
}

# Find the leaf buffer of the flop and the buffer above it
set flop [$block findInst $flop_name]
if {$flop eq "NULL"} {
    error "phase_clock_delay: no instance $flop_name"
}
set leaf [driver [$flop findITerm CLK]]
set buffer [expr {$leaf eq "" ? "" : [driver [$leaf findITerm A]]}]
if {$buffer eq "" || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    error "phase_clock_delay: no buffer above the clock leaf of $flop_name"
}
puts "phase_clock_delay: [$flop getName] is clocked by [$leaf getName], fed by [$buffer getName]"

# Swap its master for the delay cell, which fits in its place
set_routing_layers -signal Metal2-Metal5
global_route -start_incremental
set old [[$buffer getMaster] getName]
if {![$buffer swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]]} {
    error "phase_clock_delay: [$buffer getName] cannot take the delay cell"
}
puts "phase_clock_delay: [$buffer getName] changed from $old to [[$buffer getMaster] getName]"

# Route its nets again to the new pins
foreach name {A X} {
    set net [[$buffer findITerm $name] getNet]
    odb::dbWire_destroy [$net getWire]
    puts "phase_clock_delay: routing [$net getName] again"
}
global_route -end_incremental
detailed_route -droute_end_iter 64

# Write the damaged layout over the copy's own
# Delete the file first, so that a hard link into another build is never written through.
file delete $odb_file
write_db $odb_file
puts "phase_clock_delay: wrote $odb_file"
