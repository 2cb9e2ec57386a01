# Power grid

# Connect cell and SRAM supplies
# The SRAM array supply VDDARRAY! runs at the core voltage, so it joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# TopMetal1 carries the block's supply pins. TopMetal2 stays free for the top level.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths {5.0 5.0} -spacings {2.0 2.0} -core_offsets {4.5 4.5}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

# Lay the Metal5 straps between rails
# Rails lie on every row edge (3.78 um). A strap that overlaps a rail blocks that rail's via stack up to
# TopMetal1, so each strap is centred half a row off the rails, where it keeps clear of the stacks' pads.
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 68.04 -offset [expr {2.5 * 3.78}] \
    -spacing [expr {34.02 - 2.2}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Find the band of one SRAM supply pin
# The band is the height that every shape of the pin covers, measured from the bottom of the placed macro.
# Only R0 and MX occur here, and MX turns the band upside down.
proc pin_band {inst pin} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set bottom -1e30
    set top 1e30
    foreach mpin [[$master findMTerm $pin] getMPins] {
        foreach box [$mpin getGeometry] {
            set bottom [expr {max($bottom, [$box yMin])}]
            set top [expr {min($top, [$box yMax])}]
        }
    }
    if {[$inst getOrient] eq "MX"} {
        lassign [list [expr {[$master getHeight] - $top}] [expr {[$master getHeight] - $bottom}]] bottom top
    } elseif {[$inst getOrient] ne "R0"} {
        error "fde pdn: [$inst getName] has orientation [$inst getOrient]"
    }
    return [list [expr {$bottom / double($dbu)}] [expr {$top / double($dbu)}]]
}

# Build a grid for each SRAM
# Metal5 straps cross the Metal4 supply pins of each band: VDD and VSS in turn across the periphery (VDD!)
# and the array (VDDARRAY!). A core-wide pitch could miss the narrow array band of a 64x64 macro.
set strap_width 2.0
set strap_pitch 20.0
set strap_edge 1.0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set grid sram_[$inst getId]
    define_pdn_grid -name $grid -macro -instances [list "^[$inst getName]\$"] -halo 1.0 -grid_over_boundary
    set straps {}
    foreach pin {VDD! VDDARRAY!} {
        lassign [pin_band $inst $pin] bottom top
        set offset [expr {$bottom + $strap_edge}]
        set net VDD
        while {$offset + $strap_width <= $top - $strap_edge} {
            add_pdn_stripe -grid $grid -layer Metal5 -width $strap_width -offset $offset -pitch $strap_pitch \
                -number_of_straps 1 -nets $net
            lappend straps "$net@[format %.2f $offset]"
            set offset [expr {$offset + $strap_pitch / 2.0}]
            set net [expr {$net eq "VDD" ? "VSS" : "VDD"}]
        }
    }
    puts "fde pdn: [$inst getName] [$inst getOrient] straps $straps"
    add_pdn_connect -grid $grid -layers {Metal4 Metal5}
    add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}
