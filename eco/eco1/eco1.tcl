# Functional ECO 1 on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FDE_ROOT)/flow/setup.tcl
source $::env(FDE_ROOT)/flow/extract.tcl
source $::env(FDE_ROOT)/flow/clock_report.tcl
source $::env(FDE_ROOT)/eco/eco1/loop_fix.tcl
load_design 6_0_start.odb 6_0_start.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set record [open $::env(REPORTS_DIR)/eco1_record.txt w]

proc note {text} {
    global record
    puts "eco1: $text"
    puts $record $text
    flush $record
}

# Read the start's parasitics and constraints
# The extraction is sign-off's own, as in the finish stage, so slack is judged as sign-off will judge it.
set_propagated_clock [all_clocks]
fde_extract_file $::env(RESULTS_DIR)/6_0_start.odb $::env(OBJECTS_DIR)/eco1_start.spef
set ::clock_tree_built 1
read_sdc $::env(FDE_SDC)

proc report_state {label} {
    note "$label: setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"
}
report_state "start"

# Note the loop's nets before any edit
note "[loop_fix_start] nets under $loop_fix_bound ns of setup slack at the start"

# Remember the start
set start_masters {}
foreach inst [$block getInsts] {
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

# Size the loop's weak 1.0 stages in place
# Frozen placement keeps their origins, and their nets are routed again with the patch's.
set sized_nets [loop_fix_size $loop_fix_sizes]
note "[expr {[llength $loop_fix_sizes] / 2}] cells of 1.0 sized in place, [llength $sized_nets] nets to route"

# Open the global route for edits
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Find an instance by its netlist name
# The database escapes the brackets of register names.
proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ {\[} ] {\]}} $name]]
    }
    return $inst
}

# Give the net on an instance pin
proc eco1_pin_net {name pin} {
    set inst [find_inst $name]
    if {$inst eq "NULL"} {
        error "eco1: no instance $name in the layout"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco1: $name/$pin has no net"
    }
    return [$iterm getNet]
}

# Give the net of a top-level port
proc eco1_port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "eco1: no port $name"
    }
    return [$bterm getNet]
}

# Add one cell of the patch
set added {}
proc eco1_cell {name master pins} {
    global block db added
    set found [$db findMaster $master]
    if {$found eq "NULL"} {
        error "eco1: no master $master"
    }
    set inst [odb::dbInst_create $block $found $name]
    foreach {pin net} $pins {
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$inst findITerm $pin] connect $net
        $net setDoNotTouch $held
    }
    lappend added $inst
}

# Add a tie cell
proc eco1_tie {path value} {
    global eco1_ties eco1_nets block
    set name ${path}eco1_tie_$value
    set net [odb::dbNet_create $block ${name}_net]
    eco1_cell $name [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}] [list [expr {$value ? "L_HI" : "L_LO"}] $net]
    set eco1_ties($path$value) $net
}

# Move a pin between nets
# Nets that the flow holds let go of the pin and stay held.
proc move_iterm {iterm net} {
    set old [$iterm getNet]
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
    $iterm connect $net
}

# Move one input pin onto a new net
set released {}
set moved {}
proc eco1_move_pin {name pin net} {
    global block released moved
    set inst [find_inst $name]
    if {$inst eq "NULL"} {
        error "eco1: no instance $name in the layout"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    move_iterm $iterm $net
    lappend released $old
    lappend moved [$iterm getInst]
    note "$name/$pin moved from [$old getName] to [$net getName]"
}

# Move the loads of a net inside one unit onto a new net
# Buffers that repair put on the net are followed, so every load of the same value inside the unit moves.
proc eco1_move_loads {net inside target} {
    global released moved
    set queue [list $net]
    set count 0
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match "${inside}*" [$inst getName]]} {
                move_iterm $iterm $target
                lappend released $current
                lappend moved $inst
                incr count
            } elseif {[string match sg13g2_buf_* $master]} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
    }
    if {$count == 0} {
        error "eco1: no load of [$net getName] inside $inside"
    }
    note "$count loads of [$net getName] inside $inside moved to [$target getName]"
}

# Move the loads of a unit output outside the unit
# A buffer outside the unit moves with its whole tree, and one inside it is followed.
proc eco1_move_outside_loads {net inside target} {
    global released moved
    set queue [list $net]
    set count 0
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match "${inside}*" [$inst getName]]} {
                if {[string match sg13g2_buf_* $master]} {
                    lappend queue [[$inst findITerm X] getNet]
                }
                continue
            }
            if {$master eq "sg13g2_antennanp"} {
                continue
            }
            move_iterm $iterm $target
            lappend released $current
            lappend moved $inst
            incr count
        }
    }
    if {$count == 0} {
        error "eco1: no load of [$net getName] outside $inside"
    }
    note "$count loads of [$net getName] outside $inside moved to [$target getName]"
}

# Apply the patch
source $::env(ECO1_EDITS)
note "[llength $added] cells added"

# Tell a net that still has a load
proc has_loads {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

# Sort database objects by name
# A handle's text holds its address, so sorting handles would give an order that changes from one run to the next.
proc by_name {objects} {
    set named {}
    foreach object $objects {
        lappend named [list [$object getName] $object]
    }
    set sorted {}
    foreach item [lsort -unique -index 0 $named] {
        lappend sorted [lindex $item 1]
    }
    return $sorted
}

# Remove the logic that drives nothing now
# Only the cones that lost a load are swept, gate by gate back from the moved pins.
set removed {}
set queue [by_name $released]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[has_loads $net]} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock] || [[$driver getMaster] isSequential]
            || [string match *slgcp* [[$driver getMaster] getName]]} {
        continue
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
        }
    }
    lappend removed [list [$driver getName] [[$driver getMaster] getName]]
    foreach iterm [$driver getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
    odb::dbInst_destroy $driver
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
}
foreach item $removed {
    note "removed [lindex $item 0] ([lindex $item 1])"
}
note "[llength $removed] cells removed"

# Keep the patch's loads off the loop's nets
set fanout_limit 8
foreach move [loop_fix_retap $added $fanout_limit] {
    note "moved $move"
}

# Place the new cells near their neighbours
# Each starts at the mean of the placed pins on its nets, then legalizes with every other cell locked.
proc placed_mean {inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [$neighbour getPlacementStatus] in {PLACED LOCKED FIRM}} {
                lassign [$neighbour getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
    }
    return [list $count $sum_x $sum_y]
}
set pending $added
for {set pass 0} {$pass < 10 && [llength $pending]} {incr pass} {
    set later {}
    foreach inst $pending {
        set anchor [loop_fix_anchor $inst]
        if {$anchor ne ""} {
            $inst setLocation {*}[$anchor getLocation]
            $inst setPlacementStatus PLACED
            continue
        }
        lassign [placed_mean $inst] count sum_x sum_y
        if {$count == 0} {
            lappend later $inst
            continue
        }
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
    }
    set pending $later
}
if {[llength $pending]} {
    error "eco1: [llength $pending] new cells have no placed neighbour"
}

# Keep the fanout limit on the nets of 1.0
# The patch hangs its gates on nets of 1.0, some of which were already at the limit of 8 loads. A buffer beside the
# new gates takes their loads, and as many of the net's nearest loads as the limit needs.
proc signal_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc distance {iterm x y} {
    lassign [[$iterm getInst] getLocation] ix iy
    return [expr {abs($ix - $x) + abs($iy - $y)}]
}

array unset new_cells
foreach inst $added {
    set new_cells([$inst getName]) 1
}
set checked {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [dict exists $checked [$net getName]]} {
            continue
        }
        dict set checked [$net getName] 1
        set loads [signal_loads $net]
        if {[llength $loads] <= $fanout_limit} {
            continue
        }
        set moving {}
        set staying {}
        foreach load $loads {
            if {[info exists new_cells([[$load getInst] getName])]} {
                lappend moving $load
            } else {
                lappend staying $load
            }
        }
        set sum_x 0
        set sum_y 0
        foreach load $moving {
            lassign [[$load getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $moving]}]
        set y [expr {$sum_y / [llength $moving]}]
        set staying [lsort -command [list apply {{x y a b} {
            expr {[distance $a $x $y] < [distance $b $x $y] ? -1 : 1}}} $x $y] $staying]
        while {[llength $staying] + 1 > $fanout_limit} {
            lappend moving [lindex $staying 0]
            set staying [lrange $staying 1 end]
        }
        set name eco1_fanout_[llength $added]
        set buffer_net [odb::dbNet_create $block ${name}_net]
        eco1_cell $name sg13g2_buf_4 [list A $net X $buffer_net]
        set buffer [lindex $added end]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        foreach load $moving {
            move_iterm $load $buffer_net
        }
        lappend released $net
        note "[$net getName]: [llength $loads] loads, [llength $moving] moved behind $name"
    }
}

# Keep the new branches of 1.0 nets off their drivers
# A new gate that reads a net of 1.0 can sit far from the net's own loads, and a weak 1.0 driver then carries the
# whole new branch. A buffer beside the driver takes the new loads of any such net whose driver is farther than
# 100 um from the nearest of them, so that the 1.0 net grows by one nearby load only.
set shielded 0
set checked {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"
                || [dict exists $checked [$net getName]]} {
            continue
        }
        dict set checked [$net getName] 1
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "" || [info exists new_cells([[$driver getInst] getName])]} {
            continue
        }
        lassign [[$driver getInst] getLocation] x y
        set moving {}
        set nearest 1e12
        foreach load [signal_loads $net] {
            if {[info exists new_cells([[$load getInst] getName])]} {
                lappend moving $load
                set nearest [expr {min($nearest, [distance $load $x $y])}]
            }
        }
        if {![llength $moving] || $nearest <= 100 * $dbu} {
            continue
        }
        set name eco1_shield_[llength $added]
        set buffer_net [odb::dbNet_create $block ${name}_net]
        eco1_cell $name sg13g2_buf_4 [list A $net X $buffer_net]
        set buffer [lindex $added end]
        set new_cells($name) 1
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        foreach load $moving {
            move_iterm $load $buffer_net
        }
        lappend released $net
        incr shielded
        note "[$net getName]: [llength $moving] new loads from [format %.0f [expr {$nearest / double($dbu)}]] um moved behind $name"
    }
}
note "$shielded nets of 1.0 shielded from their new branches"

# Drive long new nets hard
# The patch's gates come at the sizes that synthesis gave them, but some drive a net across the die from the
# front end to the register block. A gate whose net spans more than 150 um takes its strongest size, and one with
# no size above 1 or a net of over 300 um gets a buffer beside it, since a two-fold stack gate still drives such a
# net slowly.
proc strongest {master} {
    if {![regexp {^(sg13g2_\w+?)_(\d+)$} $master -> base size]} {
        return $master
    }
    set best $size
    foreach cell [[ord::get_db] getLibs] {
        foreach found [$cell getMasters] {
            if {[regexp "^${base}_(\\d+)\$" [$found getName] -> other] && $other > $best && $other <= 8} {
                set best $other
            }
        }
    }
    return ${base}_$best
}

proc net_span {net} {
    global dbu
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < 2} {
        return 0
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
}

foreach inst $added {
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} {
        continue
    }
    set span [net_span [$output getNet]]
    if {$span <= 150} {
        continue
    }
    set master [[$inst getMaster] getName]
    set target [strongest $master]
    if {$target ne $master && $span <= 300} {
        $inst swapMaster [[ord::get_db] findMaster $target]
        note "[$inst getName] $master -> $target for a net of [format %.0f $span] um"
    } else {
        set net [$output getNet]
        set name [$inst getName]_drive
        set driven [odb::dbNet_create $block ${name}_net]
        set loads [lsearch -all -inline -not [$net getITerms] $output]
        eco1_cell $name sg13g2_buf_8 [list A $net X $driven]
        set buffer [lindex $added end]
        lassign [$inst getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        foreach load $loads {
            move_iterm $load $driven
        }
        note "$name (sg13g2_buf_8) after $master for a net of [format %.0f $span] um"
    }
}

# Route the edited cells
# Unchanged cells are locked around legalization, so only new and resized cells move. Fill comes out first and goes
# back at the end.
proc route_edits {edited extra round} {
    global block
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst ni $edited && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect

    # Destroy the touched nets' wires
    set touched $extra
    foreach inst $edited {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [lsearch -exact $touched $net] < 0} {
                lappend touched $net
            }
        }
    }
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    note "round $round: [llength $edited] cells placed, [llength $touched] nets routed again"
    global_route -end_incremental
    set route_args [list -output_drc $::env(REPORTS_DIR)/eco1_drc_$round.rpt -droute_end_iter 64 -verbose 1]
    detailed_route {*}$route_args

    # Repair antennas on the rerouted nets
    for {set pass 1} {$pass <= 3 && [check_antennas]} {incr pass} {
        repair_antennas
        detailed_route {*}$route_args
    }
    check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas_$round.log

    # Fill and write
    filler_placement $::env(FDE_FILL_CELLS)
    global_connect
    check_placement
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

    # Time the new routing
    fde_extract_file $::env(RESULTS_DIR)/6_1_fill.odb $::env(OBJECTS_DIR)/eco1_round$round.spef
    read_sdc $::env(FDE_SDC)
    return $touched
}

set released_left {}
foreach net $released {
    if {![catch {$net getName}] && [$block findNet [$net getName]] ne "NULL"} {
        lappend released_left [$block findNet [$net getName]]
    }
}
set released_left [by_name $released_left]
set rerouted [route_edits $added [concat $released_left $sized_nets] 1]
report_state "after round 1"

# Repair what the new routing left
# Small margins, since the layout is extracted as sign-off extracts it.
for {set round 2} {$round <= 3} {incr round} {
    if {[worst_slack -max] >= 0 && [worst_slack -min] >= 0.01} {
        break
    }
    remove_fillers
    global_route -start_incremental
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    # Size up only the patch's own cells, with every cell of 1.0 held
    set held {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $added $inst] < 0 && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    repair_timing -setup -setup_margin 0.02 -sequence sizeup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
    foreach inst $held {
        $inst setDoNotTouch 0
    }
    if {[worst_slack -min] < 0.01} {
        repair_timing -hold -hold_margin 0.02
    }
    set edited {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            lappend edited $inst
            note "round $round: $name [[$inst getMaster] getName]"
        }
    }
    if {![llength $edited]} {
        note "round $round changed no cell"
        global_route -end_incremental
        filler_placement $::env(FDE_FILL_CELLS)
        global_connect
        orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
        break
    }
    set rerouted [concat $rerouted [route_edits $edited {} $round]]
    report_state "after round $round"
}

# Count what changed against the start
set added_count 0
set resized_count 0
set now {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict set now $name $master
    if {[string match sg13g2_fill* $master]} {
        continue
    }
    if {![dict exists $start_masters $name]} {
        incr added_count
    } elseif {[dict get $start_masters $name] ne $master} {
        incr resized_count
        note "resized $name [dict get $start_masters $name] -> $master"
    }
}
set removed_count 0
dict for {name master} $start_masters {
    if {![dict exists $now $name] && ![string match sg13g2_fill* $master]} {
        incr removed_count
    }
}
note "summary: cells added $added_count, removed $removed_count, resized $resized_count, nets routed again\
    [llength [lsort -unique $rerouted]]"
fde_clock_report $::env(REPORTS_DIR)/eco1_clock.txt
close $record
