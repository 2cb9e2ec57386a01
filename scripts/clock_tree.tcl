# Clock arrival at every register and SRAM clock pin, one corner and mode

set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set out_file $::env(CLOCK_OUT)
set ::SIGNOFF_MODE $mode

# Read the corner's libraries, the layout and its parasitics
foreach library $::env(CLOCK_LIBS) {
    read_liberty $library
}
read_db $::env(CLOCK_ODB)
if {$::env(CLOCK_SPEF) eq "estimate"} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    puts "clock_tree: $corner $mode with placement estimates of the parasitics"
} else {
    read_spef $::env(CLOCK_SPEF)
    puts "clock_tree: $corner $mode with parasitics from $::env(CLOCK_SPEF)"
}

# Read the mode's constraints with the clocks propagated
set ::clock_tree_built 1
foreach sdc $::env(CLOCK_SDC) {
    source $sdc
}

# Arrival of one edge of one clock at a pin, early or late
proc arrival {vertex clock side} {
    set found ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {\S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> name mark kind]} {
            continue
        }
        if {$name ne $clock || $mark ne "^"} {
            continue
        }
        set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
        if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
            set found $time
        }
    }
    $paths finish
    return $found
}

# Write the late and early arrival at each rising-edge clock pin
sta::worst_slack_cmd max
set table [open $out_file w]
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [[[$pin instance] cell] name]
    if {[regexp {gcp_} $cell]} {
        continue
    }
    set vertex [lindex [$pin vertices] 0]
    set kind [expr {[regexp {^RM_} $cell] ? "sram" : "flop"}]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    set ideal [sta::is_ideal_clock $pin]
    if {[llength $clocks] == 0} {
        puts $table "[get_full_name $pin]\t$kind\t-\t-\t-\t$ideal"
        continue
    }
    foreach clock $clocks {
        set early [arrival $vertex $clock min]
        set late [arrival $vertex $clock max]
        puts $table "[get_full_name $pin]\t$kind\t$clock\t$early\t$late\t$ideal"
    }
    incr count
}
close $table
puts "clock_tree: $count clock pins written to $out_file"
