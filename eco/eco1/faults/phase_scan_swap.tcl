# Scan and data inputs swapped on a phase flop
# Plants a deliberate test bug in the 1.1 layout: the ECO's new driver of the scaler's phase[4] lands on the flop's
# scan input, and the scan net of chain 9 on its data input, as a mix-up of the two pins in the ECO's edits would do.

source tests/faults/scan_walk.tcl

set odb_file build/flow/results/ihp-sg13g2/fde/eco1/6_final.odb
set flop_name {u_scaler/phase\[4\]$_DFF_PN0_}
set index 9
puts "phase_scan_swap: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]

# Find the flop in its chain
set flop [$block findInst $flop_name]
if {$flop eq "NULL"} {
    error "phase_scan_swap: no instance $flop_name"
}
set flops [chain_flops $block $index]
set position [lsearch -exact $flops $flop]
if {$position < 0} {
    error "phase_scan_swap: $flop_name is not in chain $index ([llength $flops] flops)"
}
puts "phase_scan_swap: chain $index holds [llength $flops] flops, [$flop getName] at position $position"

# Swap the nets of D and SCD
set data [$flop findITerm D]
set scan [$flop findITerm SCD]
set data_net [$data getNet]
set scan_net [$scan getNet]
if {![string match *eco1_* [$data_net getName]]} {
    error "phase_scan_swap: D of [$flop getName] is on [$data_net getName], not on a net of the ECO"
}
$data disconnect
$scan disconnect
$data connect $scan_net
$scan connect $data_net
puts "phase_scan_swap: D of [$flop getName] moved to [$scan_net getName], SCD to [$data_net getName]"

replace_db $odb_file phase_scan_swap
