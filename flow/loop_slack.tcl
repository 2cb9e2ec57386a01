# Routed slack of the scoring loop

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] setup.tcl]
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

# Find the loop's ends
# The loop starts at the column sums and the running score, adds, saturates and compares, and its decision
# steers the column index and the weight address of the next cycle.
set starts [get_cells {u_mac.column_sum* u_cascade.acc*}]
set index [get_pins -of_objects [get_cells u_cascade.column_index*] -filter "direction == input && name != CLK"]
set address {}
foreach role {weights_a weights_b} {
    lappend address {*}[get_pins "[[dict get [fde_macros] $role] getName]/A_ADDR*"]
}

# Report the worst path to each end at the slow corner
set out $::env(REPORTS_DIR)/6_loop_slack.rpt
close [open $out w]
set figures {}
foreach {name ends} [list column_index $index weight_address $address] {
    set paths [find_timing_paths -from $starts -to $ends -path_delay max -scenes slow -group_path_count 1]
    if {[llength $starts] == 0 || [llength $ends] == 0 || [llength $paths] == 0} {
        error "fde loop: no path from [llength $starts] starts to [llength $ends] pins of the [string map {_ " "} $name]"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    lappend figures [format "%s %.3f" $name $slack]
    puts [format "fde loop: worst slack to the %s %.3f ns (slow corner, func mode), %s to %s" [string map {_ " "} $name] \
        $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    report_checks -from $starts -to $ends -path_delay max -scenes slow -format full_clock_expanded \
        -fields {fanout cap slew} -digits 3 >> $out
}
set file [open $::env(REPORTS_DIR)/6_loop_slack.txt w]
puts $file [join $figures \n]
close $file
