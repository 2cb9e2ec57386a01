# Die and core from the synthesized area

set block [ord::get_db_block]
set db [ord::get_db]

# Sum cell and macro area
# ABC's buffers are left out, since the flow removes them right after this step.
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set name [$master getName]
    if {[regexp {^sg13g2_buf_} $name]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]

    # Add the growth of each flop into its scan twin
    if {[regexp {^sg13g2_(df\w+)$} $name -> base]} {
        set twin [$db findMaster sg13g2_s$base]
        if {$twin ne "NULL"} {
            incr flops
            set twin_area [expr {[$twin getWidth] * [$twin getHeight] / 1e6}]
            set scan_growth [expr {$scan_growth + $twin_area - $area}]
        }
    }
}

# Size a 3:2 die around the core
# The core edges must lie on the site grid (0.48 um) and the row grid (3.78 um), so each margin is rounded up
# onto its grid.
set utilization $::env(FDE_UTILIZATION)
set aspect $::env(FDE_ASPECT)
set site_width 0.48
set row_height 3.78
set margin_x [expr {ceil($::env(FDE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(FDE_MARGIN) / $row_height) * $row_height}]
set core_area [expr {($cell_area + $scan_growth + $macro_area) / $utilization}]
set slack [expr {2.0 * $margin_x - 2.0 * $aspect * $margin_y}]
set core_height [expr {($slack + sqrt($slack * $slack + 4.0 * $aspect * $core_area)) / (2.0 * $aspect)}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin_y}]
set core_width [expr {round(($aspect * $die_height - 2.0 * $margin_x) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2.0 * $margin_x}]

# Report the derivation
puts [format "fde floorplan: cells %.0f um2, scan growth %.0f um2 over %d flops, macros %.0f um2" \
    $cell_area $scan_growth $flops $macro_area]
puts [format "fde floorplan: core %.2f x %.2f um, die %.2f x %.2f um, utilization %.3f" \
    $core_width $core_height $die_width $die_height \
    [expr {($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]]

# Keep the released outline
# A derivative that replaces a released block keeps its outline, so a set FDE_DIE overrides the derived die, and the
# core keeps the same margins.
if {[info exists ::env(FDE_DIE)] && $::env(FDE_DIE) ne ""} {
    lassign $::env(FDE_DIE) die_width die_height
    set core_width [expr {$die_width - 2.0 * $margin_x}]
    set core_height [expr {$die_height - 2.0 * $margin_y}]
    puts [format "fde floorplan: die kept at %.2f x %.2f um, core %.2f x %.2f um, utilization %.3f" \
        $die_width $die_height $core_width $core_height \
        [expr {($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]]
}

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
