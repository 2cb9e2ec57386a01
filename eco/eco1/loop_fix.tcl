# Scoring loop nets in ECO 1

# Nets with less start slack than this count as the loop's
# The loop's ends of 1.0 lie 0.09 to 0.6 ns from their limit, and every other net that the patch reads has over
# 1.2 ns at the start.
set loop_fix_bound 1.0

# Weak stages of the loop in 1.0, sized in place
# Each is the slowest stage on the worst path to one of the loop's ends (store clock gate, pending row, frame
# progress, column index, column fetch, pending window, issuing window, weight address), and has free sites on its
# right in the 1.0 layout.
set loop_fix_sizes {
    place17197 sg13g2_buf_8
    place17217 sg13g2_buf_2
    _27757_ sg13g2_nand2_2
    _26626_ sg13g2_nor2_2
    place17181 sg13g2_buf_2
    place17212 sg13g2_buf_2
    place17194 sg13g2_buf_2
    place17239 sg13g2_buf_2
}

# Give the setup slack at an instance pin
proc loop_fix_pin_slack {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "" || $pin eq "NULL"} {
        return 1e9
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} {
        return 1e9
    }
    return $slack
}

# Give the driver of a net
proc loop_fix_driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Count the timed loads of a net
proc loop_fix_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            incr count
        }
    }
    return $count
}

# Note the start's critical nets and their buffers
# Run this on the start layout with its parasitics and constraints read, before any edit. Each signal net under
# the bound gets its driver's slack, and the buffers that placement and repair put on it their output's.
proc loop_fix_start {} {
    global loop_fix_bound loop_fix_slack loop_fix_repeaters
    set loop_fix_slack {}
    set loop_fix_repeaters {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver [loop_fix_driver_of $net]
        if {$driver eq ""} {
            continue
        }
        set slack [loop_fix_pin_slack $driver]
        if {$slack >= $loop_fix_bound} {
            continue
        }
        dict set loop_fix_slack [$net getName] $slack
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                dict lappend loop_fix_repeaters [$net getName] [list $output [loop_fix_pin_slack [$inst findITerm X]]]
            }
        }
    }
    return [dict size $loop_fix_slack]
}

# Move the patch's readers of critical nets behind their buffers
# The plan names a net of 1.0 by its driver, but the gates that the patch replaces often read it behind a buffer
# of placement. Each new reader of a critical net moves to the buffer with the most slack, if that buffer's output
# is not critical itself and has room under the fanout limit, so that the critical net keeps its 1.0 loads and wire.
proc loop_fix_retap {cells limit} {
    global loop_fix_bound loop_fix_slack loop_fix_repeaters
    set moves {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            set name [$net getName]
            if {![dict exists $loop_fix_repeaters $name]} {
                continue
            }
            set best ""
            set best_slack [dict get $loop_fix_slack $name]
            foreach repeater [dict get $loop_fix_repeaters $name] {
                lassign $repeater output slack
                if {$slack >= $loop_fix_bound && $slack > $best_slack && [loop_fix_loads $output] < $limit} {
                    set best $output
                    set best_slack $slack
                }
            }
            if {$best ne ""} {
                move_iterm $iterm $best
                lappend moves "[$inst getName]/[[$iterm getMTerm] getName] from $name to [$best getName]"
            }
        }
    }
    return $moves
}

# Give the driver of a cell's most critical input net
# A new cell that still reads a critical net starts beside its driver, so that its branch stays short.
proc loop_fix_anchor {inst} {
    global loop_fix_slack
    set anchor ""
    set least 1e9
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || ![dict exists $loop_fix_slack [$net getName]]} {
            continue
        }
        set slack [dict get $loop_fix_slack [$net getName]]
        set driver [loop_fix_driver_of $net]
        if {$slack < $least && $driver ne ""} {
            set anchor [$driver getInst]
            set least $slack
        }
    }
    return $anchor
}

# Size 1.0 cells of the loop in place
# Frozen placement keeps every 1.0 cell's origin, so a wider cell takes only free sites on its right, fill aside.
# The nets on its pins are returned for routing, and the cell stays locked while the new cells legalize.
proc loop_fix_size {sizes} {
    set block [ord::get_db_block]
    set nets {}
    foreach {name master} $sizes {
        set inst [$block findInst $name]
        set wider [[ord::get_db] findMaster $master]
        if {$inst eq "NULL" || $wider eq "NULL"} {
            error "loop fix: no instance $name or master $master"
        }
        set box [$inst getBBox]
        set right [expr {[$box xMin] + [$wider getWidth]}]
        foreach other [$block getInsts] {
            set other_box [$other getBBox]
            set spacer [expr {[[$other getMaster] getType] eq "CORE_SPACER"}]
            if {$other eq $inst || $spacer || [$other_box yMin] != [$box yMin]} {
                continue
            }
            if {[$other_box xMin] < $right && [$other_box xMax] > [$box xMin]} {
                error "loop fix: $master at $name would overlap [$other getName]"
            }
        }
        $inst swapMaster $wider
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    return $nets
}
