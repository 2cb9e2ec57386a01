# Clock insertion delay and skew

# Sort the clock pins of clk by branch
# A branch is the clock gate above the pin, or "free" for the ungated registers and "sram" for the macros'
# clock pins. Arrivals are late ones at the slow corner and early ones at the fast corner, as the tree's
# limits are set.
proc fde_clock_branches {} {
    set block [ord::get_db_block]
    set branches [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            set iterm [$inst findITerm A_CLK]
            set branch sram
        } elseif {[regexp {^sg13g2_sdf} $name]} {
            set iterm [$inst findITerm CLK]
            set branch free
        } else {
            continue
        }
        if {[fde_clock_root $iterm] ne "clk"} {
            continue
        }
        set net [$iterm getNet]
        for {set depth 0} {$depth < 40} {incr depth} {
            set driver ""
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver [$candidate getInst]
                }
            }
            if {$driver eq "" || [llength [$net getBTerms]]} {
                break
            }
            if {[string match *gcp* [[$driver getMaster] getName]]} {
                set branch [$driver getName]
                break
            }
            set net [[$driver findITerm A] getNet]
        }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        dict lappend branches $branch [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
    return $branches
}

proc fde_clock_report {{file ""}} {
    set branches [fde_clock_branches]


    # Report each branch and the whole tree
    set lines {}
    set all {}
    lappend lines [format "%-40s %6s %7s %7s %7s %7s" branch pins "slow lo" "slow hi" "fast lo" "fast hi"]
    foreach branch [lsort [dict keys $branches]] {
        set arrivals [dict get $branches $branch]
        lappend all {*}$arrivals
        set slow [lsort -real [lmap arrival $arrivals {lindex $arrival 0}]]
        set fast [lsort -real [lmap arrival $arrivals {lindex $arrival 1}]]
        lappend lines [format "%-40s %6d %7.3f %7.3f %7.3f %7.3f" $branch [llength $arrivals] \
            [lindex $slow 0] [lindex $slow end] [lindex $fast 0] [lindex $fast end]]
    }
    set slow [lsort -real [lmap arrival $all {lindex $arrival 0}]]
    set fast [lsort -real [lmap arrival $all {lindex $arrival 1}]]
    set summary [format "fde clock: %d pins, slow insertion %.3f to %.3f ns (skew %.3f), fast %.3f to %.3f ns (skew %.3f)" \
        [llength $all] [lindex $slow 0] [lindex $slow end] [expr {[lindex $slow end] - [lindex $slow 0]}] \
        [lindex $fast 0] [lindex $fast end] [expr {[lindex $fast end] - [lindex $fast 0]}]]
    lappend lines $summary
    if {$file ne ""} {
        set channel [open $file w]
        puts $channel [join $lines \n]
        close $channel
    }
    puts [join $lines \n]
    return [list [lindex $slow end] [expr {[lindex $slow end] - [lindex $slow 0]}] \
        [lindex $fast end] [expr {[lindex $fast end] - [lindex $fast 0]}]]
}
