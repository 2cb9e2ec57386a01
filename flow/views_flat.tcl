# Flat timing on the views

set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set views_dir $::env(VIEWS_DIR)

# Read the libraries that the model was written with
set input [open $views_dir/work/libraries_$corner.txt]
set liberty_files [split [string trim [read $input]] "\n"]
close $input
foreach file $liberty_files {
    read_liberty $file
}

# Read the netlist, the constraints and the parasitics
# The parasitics come after the constraints, because a load set after them is timed on a stale net model.
read_verilog $views_dir/fde.v
link_design fde
read_sdc $views_dir/fde_$mode.sdc
set_operating_conditions -analysis_type on_chip_variation
read_spef $views_dir/fde_$corner.spef
puts "views flat: $mode at $corner from fde.v, fde_$mode.sdc and fde_$corner.spef"

# Report the worst slack of each side
report_parasitic_annotation
set record [open $views_dir/work/flat_${mode}_$corner.txt w]
foreach side {max min} check {setup hold} {
    set slack [sta::worst_slack_cmd $side]
    set path [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
    set endpoint [get_full_name [$path pin]]
    puts $record [format "%s %s %s %.4f %s" $mode $corner $check [expr {$slack * 1e9}] $endpoint]
    puts [format "views flat: %s %s %s worst slack %.4f ns at %s" $mode $corner $check [expr {$slack * 1e9}] $endpoint]
    report_checks -path_delay $side -format full_clock_expanded -digits 4 > $views_dir/work/flat_${mode}_${corner}_$check.rpt
}

# Report the worst slack at the scan ports in shift
# These are the paths that the shift timing models stand for at a top level.
if {$mode eq "shift"} {
    foreach {direction ports} {from scan_in[*] to scan_out[*] from scan_en from rst_n from prst_n} {
        foreach side {max min} check {setup hold} {
            set path [lindex [find_timing_paths -$direction [get_ports $ports] -path_delay $side -sort_by_slack] 0]
            if {$path eq ""} {
                set line [format "%s %s %s %s none" $mode $corner $check $ports]
            } else {
                set slack [expr {[$path slack] * 1e9}]
                set line [format "%s %s %s %s %.4f %s" $mode $corner $check $ports $slack [get_full_name [$path pin]]]
            }
            puts $record $line
            puts "views flat: $line"
        }
    }
}
close $record
