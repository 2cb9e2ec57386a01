# Routed slack of the scoring loop

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# Find sign-off's slow-corner parasitics of this layout
if {[info exists ::env(LOOP_SPEF)] && $::env(LOOP_SPEF) ne ""} {
    set spef $::env(LOOP_SPEF)
} else {
    set spef $::env(FDE_ROOT)/build/signoff-full/parasitics/slow_1p08V_125C.spef
}
if {![file exists $spef]} {
    error "fde loop: no parasitics $spef; run signoff on this layout first"
}
if {[file mtime $spef] < [file mtime $::env(RESULTS_DIR)/6_final.odb]} {
    error "fde loop: $spef is older than 6_final.odb; run signoff on this layout first"
}
puts "fde loop: slow-corner parasitics from $spef"

# Drop the escapes in names as sign-off's extraction does
# The tree builder escapes the slash of a kept module in the names it makes, and sign-off extracts after
# removing the escape, so its SPEF matches only the plain names.
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
        $object rename $plain
    }
}

# Read the parasitics with sign-off's divider
# Sign-off writes flat names that hold a slash and marks hierarchy with its own divider.
proc read_signoff_spef {spef} {
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    read_spef -corner slow $spef
    sta::set_path_divider /
}
read_signoff_spef $spef

# Read the functional mode as sign-off does
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(FDE_ROOT)/constraints/func.sdc
read_sdc $::env(FDE_SDC)

# Read the parasitics again after the loads
# The mean arrival in the constraints leaves each net's reduced model in the timer, which a later load
# does not reach.
read_signoff_spef $spef

# Stop where a loaded net has no parasitics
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
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] > 0} {
        puts "fde loop: no parasitics on the net of $name"
        incr unannotated
    }
}
if {$unannotated > 0} {
    error "fde loop: $unannotated loaded nets have no parasitics"
}

# Find the decision's ends
# The stage threshold feeds only the compare, so a pin that depends on both the threshold and the running score
# lies behind the decision. Its timing ends are the decision's ends in this cycle, found by query alone.
set starts [get_cells {u_mac.column_sum* u_cascade.acc*}]
set thresholds [get_cells {u_cascade.threshold*}]
if {[llength $starts] == 0 || [llength $thresholds] == 0} {
    error "fde loop: [llength $starts] start registers and [llength $thresholds] threshold registers found"
}
set start_pins [get_pins -of_objects $starts -filter "direction == output"]
set score_cone [get_fanout -from $start_pins -flat]
set score_ends [get_fanout -from $start_pins -flat -endpoints_only]
set threshold_cone [get_fanout -from [get_pins -of_objects $thresholds -filter "direction == output"] -flat]

# Keep the pins that both cones reach
set behind {}
foreach pin $threshold_cone {
    dict set behind $pin 1
}
set ends {}
set score_end {}
foreach pin $score_ends {
    dict set score_end $pin 1
    if {[dict exists $behind $pin]} {
        dict set ends $pin 1
    }
}

# Set aside loads that are never timed
# Antenna diodes on the decision's nets have no output and no timing check.
set aside 0
foreach pin [dict keys $ends] {
    if {[llength [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"]] == 0} {
        dict unset ends $pin
        incr aside
    }
}
puts "fde loop: [dict size $ends] ends behind the decision, $aside antenna diode inputs set aside"
if {[dict size $ends] == 0} {
    error "fde loop: the query finds no end behind the decision"
}

# Keep the decision's inner inputs as the points a path must pass
# A path that reaches an end only through the adder, such as the accumulator's own sum, does not count.
set decision {}
foreach pin $score_cone {
    if {[dict exists $behind $pin] && ![dict exists $score_end $pin] && [get_property $pin direction] eq "input"} {
        lappend decision $pin
    }
}
puts "fde loop: [llength $decision] cell inputs inside the decision"
if {[llength $decision] == 0} {
    error "fde loop: the query finds no cell inside the decision"
}

# Sort the ends into groups by register
# The groups only name what the query found, so an end in no group and a group with no end both stop the script.
set groups {
    column_index      {^u_cascade\.column_index\[}
    weight_address    {^u_weights\.u_weights_[ab][./]u_macro/A_ADDR\[}
    accumulator       {^u_cascade\.acc\[}
    store_clock_gate  {^u_columns\.u_gate_store\.u_cell/GATE$}
    pending_row       {^u_cascade\.pending_row\[}
    pending_window    {^u_cascade\.(pending_(x|y|next_stage|row_last|level_last)|weight_restart_address)[[$]}
    issuing_window    {^u_cascade\.(window_(x|y|row)|stage|column|offset|weight_next_address)[[$]}
    controller_state  {^u_cascade\.state\[}
    unit_tags         {^u_cascade\.tag_(valid|last|stage1)[[$]}
    column_fetch      {^u_columns\.(staging_(enable|valid)|stage_column|store_slot|ahead_(row|requested|received))[[$]}
    frame_progress    {^u_cascade\.(levels_done|free_row|store_stale|outstanding)[[$]}
    decision_record   {^u_cascade\.decision_(pulse|survivor)[[$]}
    scoring_counters  {^u_cascade\.(scoring|cycle_pulse|pass_pulse|row_end_pulse)[[$]}
}
set members [dict map {name pattern} $groups {list}]
set unsorted {}
foreach pin [dict keys $ends] {
    set pin_name [get_full_name $pin]
    set found ""
    foreach {name pattern} $groups {
        if {[regexp $pattern $pin_name]} {
            set found $name
            break
        }
    }
    if {$found eq ""} {
        lappend unsorted $pin_name
    } else {
        dict lappend members $found $pin
    }
}
foreach pin_name [lsort $unsorted] {
    puts "fde loop: end $pin_name is in no group"
}
if {[llength $unsorted] > 0} {
    error "fde loop: [llength $unsorted] of the ends behind the decision fall in no group"
}

# Report the worst path to each group at the slow corner
set out $::env(REPORTS_DIR)/6_loop_slack.rpt
close [open $out w]
set listing [open $::env(REPORTS_DIR)/6_loop_ends.txt w]
set figures {}
set worst {}
foreach {name pattern} $groups {
    set pins [dict get $members $name]
    set label [string map {_ " "} $name]
    if {[llength $pins] == 0} {
        error "fde loop: the query finds no end of the $label ($pattern)"
    }
    set registers {}
    foreach pin $pins {
        puts $listing "$name [get_full_name $pin]"
        lappend registers [regsub {(\[\d+\])?(\$[^/]*)?/[^/]+$} [get_full_name $pin] ""]
    }
    set count [llength $pins]
    puts "fde loop: $count [expr {$count == 1 ? "end" : "ends"}] of the $label in [join [lsort -unique $registers]]"

    set paths [find_timing_paths -from $starts -through $decision -to $pins -path_delay max -scenes slow \
        -group_path_count 1]
    if {[llength $paths] == 0} {
        error "fde loop: no timed path from the decision to the $label"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    lappend figures [format "%s %.3f" $name $slack]
    puts [format "fde loop: worst slack to the %s %.3f ns (slow corner, func mode), %s to %s" $label $slack $from $to]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $label $from $to]
    }

    set report [open $out a]
    puts $report "fde loop: worst path to the $label"
    close $report
    report_checks -from $starts -through $decision -to $pins -path_delay max -scenes slow \
        -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $out
}
close $listing

# Report the loop's worst end
lassign $worst slack label from to
lappend figures [format "loop %.3f" $slack]
puts [format "fde loop: worst slack of the loop %.3f ns (slow corner, func mode, %s), %s to %s" $slack $label \
    $from $to]
set file [open $::env(REPORTS_DIR)/6_loop_slack.txt w]
puts $file [join $figures \n]
close $file
