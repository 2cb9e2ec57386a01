# Deliberate test bug: scan enable tied low
# One flop in the middle of chain 9 takes its scan enable from a tie-low cell. The stitching is untouched, so the
# trace still finds 517 flops and only the shift can show the fault.

source [file join [file dirname [info script]] scan_walk.tcl]

set odb_file build/flow/results/ihp-sg13g2/fde/base/6_final.odb
set index 9
puts "scan_enable_tied: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]

# Pick the middle flop of the chain
set flops [chain_flops $block $index]
if {[llength $flops] < 3} {
    error "scan_enable_tied: chain $index gave [llength $flops] flops"
}
set flop [lindex $flops [expr {[llength $flops] / 2}]]
puts "scan_enable_tied: chain $index holds [llength $flops] flops, breaking [$flop getName]"

# Find a tie-low output
# The spare cells' tie nets are kept by dont_touch and take no new load, so a functional tie cell is taken.
set low ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_tielo" && ![string match spare_* [$inst getName]]} {
        set low [[$inst findITerm L_LO] getNet]
        break
    }
}
if {$low eq "" || $low eq "NULL"} {
    error "scan_enable_tied: no tie-low net"
}

# Move the scan enable onto it
set enable [$flop findITerm SCE]
set old [[$enable getNet] getName]
$enable disconnect
$enable connect $low
puts "scan_enable_tied: SCE of [$flop getName] moved from $old to [$low getName]"

replace_db $odb_file scan_enable_tied
