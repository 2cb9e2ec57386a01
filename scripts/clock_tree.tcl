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

    # Stop where a net with loads has no parasitics
    # Drivers of nets without loads (dummy clock loads, unused SRAM outputs) are left unannotated by the extraction.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    set unannotated 0
    foreach line [split $report "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            puts "clock_tree: unannotated driver $name is no pin"
            incr unannotated
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || $net eq "NULL"} {
            continue
        }
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction==input"] \
            [get_ports -quiet -of_objects $net -filter "direction==output"]]
        if {[llength $loads] > 0} {
            puts "clock_tree: no parasitics on the net of $name"
            incr unannotated
        }
    }
    if {$unannotated > 0} {
        error "$unannotated loaded nets have no parasitics"
    }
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
