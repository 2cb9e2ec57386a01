# Placed timing report

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] setup.tcl]
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set out $::env(REPORTS_DIR)

# Write the worst paths at the slow corner
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 \
    > $out/3_setup_paths.rpt
report_checks -path_delay max -corner slow -group_path_count 200 -sort_by_slack -format end -digits 3 \
    > $out/3_setup_endpoints.rpt
report_checks -path_delay min -group_path_count 200 -sort_by_slack -format end -digits 3 > $out/3_hold_endpoints.rpt

# Write the worst register-launched paths
# The scan_en tree leads the full list in the flow, where scan_en is timed as a clk input.
report_checks -path_delay max -corner slow -from [all_registers] -group_path_count 5 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 > $out/3_setup_registers.rpt

# Write the weight address paths
set macros [fde_macros]
set weight_address {}
foreach role {weights_a weights_b} {
    lappend weight_address {*}[get_pins "[[dict get $macros $role] getName]/A_ADDR*"]
}
report_checks -path_delay max -corner slow -to $weight_address -group_path_count 4 -fields {fanout} -digits 3 \
    > $out/3_weight_address.rpt

# Count the SRAM inputs that need hold delay
# Clocks are still ideal, so this is the budget that hold repair must meet after the tree.
set hold_pins 0
set hold_total 0.0
dict for {role inst} $macros {
    foreach pin [get_pins -quiet "[$inst getName]/A_*"] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set slack [get_property $pin slack_min]
        if {$slack ne "INF" && $slack < 0.0} {
            incr hold_pins
            set hold_total [expr {$hold_total - $slack}]
        }
    }
}
puts [format "fde placed: %d SRAM inputs short of hold by %.1f ns in all" $hold_pins $hold_total]

# Report the figures
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set block [ord::get_db_block]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set figures [format "setup_wns %.3f setup_tns %.2f hold_wns %.3f cells %d cell_area %.0f" \
    [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold_wns] $cells $cell_area]
puts "fde placed: $figures"
set file [open $out/3_figures.txt w]
puts $file $figures
close $file

# Count unconstrained endpoints
check_setup -verbose -unconstrained_endpoints
