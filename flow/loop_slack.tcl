# Routed slack of the scoring loop

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] setup.tcl]
load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef

# Read the functional mode as sign-off does
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(FDE_ROOT)/constraints/func.sdc
read_sdc $::env(FDE_SDC)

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
set figures {}
foreach {name ends} [list column_index $index weight_address $address] {
    set paths [find_timing_paths -from $starts -to $ends -path_delay max -scenes slow -group_path_count 1]
    set slack [get_property [lindex $paths 0] slack]
    lappend figures [format "%s %.3f" $name $slack]
    puts [format "fde loop: worst slack to the %s %.3f ns (slow corner, func mode)" [string map {_ " "} $name] $slack]
}
report_checks -from $starts -to [concat $index $address] -path_delay max -scenes slow -format full_clock_expanded \
    -fields {fanout cap slew} -digits 3 > $out
set file [open $::env(REPORTS_DIR)/6_loop_slack.txt w]
puts $file [join $figures \n]
close $file
