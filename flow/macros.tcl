# SRAM placement

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
lassign [fde_box [$block getCoreArea]] core_left core_bottom core_right core_top
set core_height [expr {$core_top - $core_bottom}]
set channel $::env(FDE_CHANNEL)
set macros [fde_macros]
set dbu [$block getDbUnitsPerMicron]
dict for {role inst} $macros {
    set master [$inst getMaster]
    dict set size $role [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Snap a corner down onto the site and row grid of the core
proc snap_x {x} {
    upvar core_left left
    return [expr {$left + floor(($x - $left) / 0.48) * 0.48}]
}
proc snap_y {y} {
    upvar core_bottom bottom
    return [expr {$bottom + floor(($y - $bottom) / 3.78) * 3.78}]
}

# Place one macro
proc put {role x y orientation} {
    upvar macros macros
    place_macro -macro_name [[dict get $macros $role] getName] -location [list $x $y] -orientation $orientation -exact
}

# Place the north row, pins facing south
# Feature A sits flush with the east edge, the gradient lines one channel west of it and the scaler line in the
# north-west corner, next to the pixel input.
lassign [dict get $size feature_a] feature_width feature_height
lassign [dict get $size lines] lines_width lines_height
lassign [dict get $size line] line_width line_height
set feature_x [snap_x [expr {$core_right - $feature_width}]]
set lines_x [snap_x [expr {$feature_x - $channel - $lines_width}]]
if {$lines_x < $core_left + $line_width + $channel} {
    error "fde macros: the north row needs [format %.2f [expr {$line_width + $channel + $lines_width + $channel + $feature_width}]] um of core width"
}
put line $core_left [snap_y [expr {$core_top - $line_height}]] R0
put lines $lines_x [snap_y [expr {$core_top - $lines_height}]] R0
put feature_a $feature_x [snap_y [expr {$core_top - $feature_height}]] R0

# Place the middle row at mid-height
# Weights A moves west of the gradient lines to open a wide channel to feature B for the column bus and the clock.
lassign [dict get $size weights_a] weights_width weights_height
set middle_y [snap_y [expr {$core_bottom + 0.5 * $core_height}]]
set weights_x [snap_x [expr {$lines_x - $::env(FDE_WEIGHTS_SHIFT)}]]
put weights_a $weights_x $middle_y R0
put feature_b $feature_x $middle_y MX

# Place the south row, pins facing north
put weights_b $weights_x $core_bottom MX
put scores $feature_x $core_bottom MX

# Fix the macros
dict for {role inst} $macros {
    $inst setPlacementStatus LOCKED
}

# Report the channels
puts [format "fde macros: channels of %.2f um (gradient to feature A), %.2f um (weights A to feature B), %.2f um (scaler to gradient)" \
    [expr {$feature_x - $lines_x - $lines_width}] \
    [expr {$feature_x - $weights_x - $weights_width}] \
    [expr {$lines_x - $core_left - $line_width}]]
