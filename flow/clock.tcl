# Clock trunk

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [fde_box [$block getCoreArea]] core_left core_bottom core_right core_top
set macros [fde_macros]
set buffer [[ord::get_db] findMaster sg13g2_buf_16]

# Place a cell on the site and row grid
proc put_cell {inst x y} {
    upvar core_left left core_bottom bottom dbu dbu
    set column [expr {round(($x - $left) / 0.48)}]
    set row [expr {round(($y - $bottom) / 3.78)}]
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setLocation [expr {round(($left + $column * 0.48) * $dbu)}] [expr {round(($bottom + $row * 3.78) * $dbu)}]
    $inst setPlacementStatus PLACED
}

# Find the trunk's path
# The trunk leaves the port at the middle of the west edge, climbs into the free band above weights A and runs
# east to the middle of the channel between weights A and feature B, where the tree's root sits.
lassign [fde_box [[dict get $macros weights_a] getBBox]] weights_left weights_bottom weights_right weights_top
lassign [fde_box [[dict get $macros feature_b] getBBox]] feature_left feature_bottom feature_right feature_top
set port [$block findBTerm clk]
lassign [fde_box [$port getBBox]] port_left port_bottom port_right port_top
set band_y [expr {0.5 * ($weights_top + $feature_top)}]
set root_x [expr {0.5 * ($weights_right + $feature_left)}]
set spacing $::env(FDE_TRUNK_SPACING)
set points [list [list [expr {$core_left + 10.0}] [expr {0.5 * ($port_bottom + $port_top)}]]]
set steps [expr {int(ceil(($root_x - $core_left) / $spacing))}]
for {set step 1} {$step <= $steps} {incr step} {
    lappend points [list [expr {$core_left + ($root_x - $core_left) * $step / double($steps)}] $band_y]
}

# Add one buffer that drives a new net
proc add_buffer {name master driver_net x y} {
    upvar block block core_left core_left core_bottom core_bottom dbu dbu
    set inst [odb::dbInst_create $block $master $name]
    put_cell $inst $x $y
    [$inst findITerm A] connect $driver_net
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    $inst setDoNotTouch 1
    return $net
}

# Run the trunk from the port to the root
set port_net [$port getNet]
set loads [$port_net getITerms]
set net $port_net
set index 0
foreach point $points {
    set net [add_buffer "clk_trunk_$index" $buffer $net {*}$point]
    incr index
}
set root_net $net

# Split the loads by branch
# The free registers, the SRAMs and the clock gates each get a tree of their own below one buffer at the root,
# and the gates stay beside their registers.
set free_net [add_buffer clk_free $buffer $root_net $root_x [expr {$band_y + 3.78}]]
set sram_net [add_buffer clk_sram $buffer $root_net $root_x [expr {$band_y + 7.56}]]
set gate_net [add_buffer clk_gates $buffer $root_net $root_x [expr {$band_y - 3.78}]]
set gated {}
foreach iterm $loads {
    set inst [$iterm getInst]
    $iterm disconnect
    if {[[$inst getMaster] isBlock]} {
        $iterm connect $sram_net
    } elseif {[string match *gcp* [[$inst getMaster] getName]]} {
        $iterm connect $gate_net
        lappend gated [[[$inst findITerm GCLK] getNet] getName]
    } else {
        $iterm connect $free_net
    }
}
puts [format "fde clock: trunk of %d buffers to (%.1f, %.1f) um, %d loads, %d clock gates" \
    $index $root_x $band_y [llength $loads] [llength $gated]]

# Build the trees under the branches
# The trunk and the taps are left out, so the tree builder does not buffer them again.
set clock_nets [list [$free_net getName] [$sram_net getName] [$gate_net getName] {*}$gated [[[$block findBTerm pclk] getNet] getName]]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) -clk_nets $clock_nets]
