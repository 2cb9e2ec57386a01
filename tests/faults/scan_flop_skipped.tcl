# Deliberate test bug: scan flop skipped
# In the middle of chain 4 the scan input of one flop is moved onto the net that feeds the flop before it, so
# that flop drops out of the shift path and its predecessor's scan input net forks.

source [file join [file dirname [info script]] scan_walk.tcl]

set odb_file build/flow/results/ihp-sg13g2/fde/base/6_final.odb
set index 4
puts "scan_flop_skipped: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]

# Pick two flops in the middle of the chain
set flops [chain_flops $block $index]
if {[llength $flops] < 3} {
    error "scan_flop_skipped: chain $index gave [llength $flops] flops"
}
set middle [expr {[llength $flops] / 2}]
set skipped [lindex $flops $middle]
set follower [lindex $flops [expr {$middle + 1}]]
puts "scan_flop_skipped: chain $index holds [llength $flops] flops, skipping [$skipped getName]"

# Feed the follower from the skipped flop's own scan input
set feed [[$skipped findITerm SCD] getNet]
set input [$follower findITerm SCD]
set old [[$input getNet] getName]
$input disconnect
$input connect $feed
puts "scan_flop_skipped: SCD of [$follower getName] moved from $old to [$feed getName]"

replace_db $odb_file scan_flop_skipped
