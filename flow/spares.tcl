# Spare cells

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# Group contents
# Each group holds the gates that a metal ECO most often needs and one scan flip-flop. The gates stay under
# dont_touch so that repair never takes them. The flip-flop joins the clk tree, so it is left free for the tree
# builder, and it is held in reset so that it never changes state.
set group_cells {
    sg13g2_inv_2 sg13g2_inv_2 sg13g2_buf_4 sg13g2_nand2_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_nor2_2
    sg13g2_a21oi_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_o21ai_1 sg13g2_mux2_2 sg13g2_xor2_1 sg13g2_nand3_1
    sg13g2_sdfrbpq_1
}
set group_size [llength $group_cells]

# Count logic cells by unit
# A unit is the first part of a cell's name (u_gradient/..., u_nms. ...). Synthesis flattens the small modules
# (the scoring array among them) into the top, whose cells form a unit of their own. Clock and repair buffers
# count to no unit.
set units [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} {
        continue
    }
    if {[regexp {^sg13g2_(tie|fill|decap|antenna)} [$master getName]]} {
        continue
    }
    if {[regexp {^(clkbuf|clkload|delaybuf|place|split|rebuffer|hold|input|output)} [$inst getName]]} {
        continue
    }
    if {![regexp {^(u_[a-z_]+)[./]} [$inst getName] -> unit]} {
        set unit top
    }
    dict lappend units $unit $inst
}
dict for {unit cells} $units {
    if {[llength $cells] < 200} {
        dict unset units $unit
    }
}

# Size the groups
# About 1% of each unit's logic cells, at least one group a unit. Units of under 200 cells (the reset
# synchronizers) get none.
set share 0.01
set plan {}
set total_logic 0
dict for {unit cells} $units {
    set count [llength $cells]
    incr total_logic $count
    set groups [expr {max(1, int(round($count * $share / $group_size)))}]
    lappend plan [list $unit $groups $cells]
}

# Place each group among its unit's cells
# The unit's cells are cut into as many slices from west to east as it has groups, and a group goes to the median
# cell of its slice, so that the groups spread over the unit's area and stand on placeable rows.
proc median_location {cells} {
    set xs {}
    set ys {}
    foreach inst $cells {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set middle [expr {[llength $cells] / 2}]
    return [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
}

set tie_master [$db findMaster sg13g2_tielo]
set clock_net [$block findNet clk]
if {$clock_net eq "NULL"} {
    error "fde spares: no clk net"
}
set created 0
set kept {}
set kept_nets {}
set report [open $::env(REPORTS_DIR)/3_spares.txt w]
puts $report "group\tunit\tx_um\ty_um\tcells"
foreach entry $plan {
    lassign $entry unit groups cells
    set sorted {}
    foreach inst $cells {
        lassign [$inst getLocation] x y
        lappend sorted [list $x $inst]
    }
    set sorted [lsort -integer -index 0 $sorted]
    set slice [expr {max(1, [llength $sorted] / $groups)}]
    for {set group 0} {$group < $groups} {incr group} {
        set members {}
        foreach item [lrange $sorted [expr {$group * $slice}] [expr {($group + 1) * $slice - 1}]] {
            lappend members [lindex $item 1]
        }
        lassign [median_location $members] x y
        set name "spare_${unit}_$group"

        # Tie the inputs low
        set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        set tie_net [odb::dbNet_create $block "${name}_low"]
        [$tie findITerm L_LO] connect $tie_net
        lappend kept $tie

        set index 0
        foreach cell $group_cells {
            set master [$db findMaster $cell]
            if {$master eq "NULL"} {
                error "fde spares: no master $cell"
            }
            set inst [odb::dbInst_create $block $master "${name}_$index"]
            $inst setLocation [expr {$x + 2000 * (($index % 4) - 2)}] [expr {$y + 3780 * (($index / 4) - 2)}]
            $inst setPlacementStatus PLACED
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set pin [[$iterm getMTerm] getName]
                    if {$pin eq "CLK"} {
                        $iterm connect $clock_net
                    } else {
                        $iterm connect $tie_net
                    }
                }
            }
            if {![regexp {^sg13g2_sdf} $cell]} {
                lappend kept $inst
            }
            incr index
            incr created
        }
        lappend kept_nets $tie_net
        puts $report [format "%s\t%s\t%.1f\t%.1f\t%d" $name $unit [expr {$x / 1000.0}] [expr {$y / 1000.0}] $group_size]
    }
}
close $report
puts [format "fde spares: %d cells in groups of %d for %d logic cells (%.2f%%)" $created $group_size $total_logic \
    [expr {100.0 * $created / $total_logic}]]

# Connect the supplies, then keep the cells
# A dont_touch instance takes no new connection, so the supply pins are connected first.
global_connect
foreach inst $kept {
    $inst setDoNotTouch 1
}
foreach net $kept_nets {
    $net setDoNotTouch 1
}
