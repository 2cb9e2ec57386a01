# Global routing congestion by region

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] setup.tcl]
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(FASTROUTE_TCL)
set out $::env(REPORTS_DIR)

# Route again to fill the congestion map
# The map lives in the router, so this runs under a virtual display with the GUI loaded.
global_route -allow_congestion

# Find the regions
# The channel is the gap between weights A and feature B over the middle row's height. The column store is the
# middle 80% of its cells in each direction.
set macros [fde_macros]
lassign [fde_box [[dict get $macros weights_a] getBBox]] - channel_bottom channel_left -
lassign [fde_box [[dict get $macros feature_b] getBBox]] channel_right - - channel_top
set xs {}
set ys {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_columns* [$inst getName]]} {
        lassign [fde_box [$inst getBBox]] x y
        lappend xs $x
        lappend ys $y
    }
}
set xs [lsort -real $xs]
set ys [lsort -real $ys]
set count [llength $xs]
set store [list [lindex $xs [expr {$count / 10}]] [lindex $ys [expr {$count / 10}]] \
    [lindex $xs [expr {$count * 9 / 10}]] [lindex $ys [expr {$count * 9 / 10}]]]
set regions [dict create \
    channel [list $channel_left $channel_bottom $channel_right $channel_top] \
    column_store $store \
    core [fde_box [[ord::get_db_block] getCoreArea]]]

# Dump the map of each layer and sum it by region
# A tile's value is its used and blocked tracks over all its tracks, as the GUI's routing congestion map shows it.
set lines [list [format "%-14s %-32s %-7s %8s %8s %8s %8s" region box layer tiles mean max full]]
foreach layer {Metal2 Metal3 Metal4 Metal5} {
    gui::set_heatmap Routing Layer $layer
    gui::set_heatmap Routing rebuild
    set file $out/5_congestion_$layer.csv
    gui::dump_heatmap Routing $file
    dict for {region box} $regions {
        lassign $box left bottom right top
        set values {}
        set channel [open $file]
        gets $channel
        while {[gets $channel line] >= 0} {
            lassign [split $line ,] x0 y0 x1 y1 value
            if {$x0 >= $left && $x1 <= $right && $y0 >= $bottom && $y1 <= $top} {
                lappend values $value
            }
        }
        close $channel
        set total 0.0
        foreach value $values {
            set total [expr {$total + $value}]
        }
        set mean [expr {[llength $values] ? $total / [llength $values] : 0.0}]
        set max [expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : 0.0}]
        set full [llength [lmap value $values {expr {$value >= 99.95 ? 1 : [continue]}}]]
        lappend lines [format "%-14s %-32s %-7s %8d %7.1f%% %7.1f%% %8d" $region [lmap value $box {format %.0f $value}] \
            $layer [llength $values] $mean $max $full]
    }
}
set report [open $out/5_congestion.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
