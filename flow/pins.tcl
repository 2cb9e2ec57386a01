# Pin edges

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
lassign [fde_box [$block getDieArea]] die_left die_bottom die_right die_top
set macros [fde_macros]
set halo $::env(FDE_HALO)
lassign [fde_box [[dict get $macros line] getBBox]] line_x0 line_y0
lassign [fde_box [[dict get $macros weights_a] getBBox]] weights_x0 weights_y0 weights_x1 weights_y1
lassign [fde_box [[dict get $macros scores] getBBox]] scores_x0 scores_y0 scores_x1 scores_y1
lassign [fde_box [[dict get $macros feature_b] getBBox]] feature_x0 feature_y0

# Keep the released pins
# A derivative that replaces a released block keeps its pins, so with FDE_PIN_TABLE set every signal pin is placed at
# its released box, and the placer leaves placed pins where they are. The edge constraints below are then left out,
# since the pin placer stops on constraints whose pins are all placed.
if {[info exists ::env(FDE_PIN_TABLE)] && $::env(FDE_PIN_TABLE) ne ""} {
    set table [open $::env(FDE_PIN_TABLE)]
    set placed 0
    while {[gets $table line] >= 0} {
        if {[string match "#*" $line] || $line eq ""} {
            continue
        }
        lassign [split $line \t] name layer x0 y0 x1 y1
        place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
            -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        incr placed
    }
    close $table
    set signal_pins 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    if {$placed != $signal_pins} {
        error "fde pins: the table places $placed pins, the design has $signal_pins signal pins"
    }
    puts "fde pins: $placed pins placed from $::env(FDE_PIN_TABLE)"
    return
}

# Enter the clock at the middle of the west edge
set middle [expr {($die_bottom + $die_top) / 2.0}]
set_io_pin_constraint -pin_names {clk} -region [format "left:%.2f-%.2f" [expr {$middle - 10}] [expr {$middle + 10}]]

# Bring the pixel stream in beside the scaler
set pixel_pins {pix_tdata[*] pix_tvalid pix_tready pix_tuser pix_tlast}
set_io_pin_constraint -pin_names [get_ports $pixel_pins] \
    -region [format "left:%.2f-%.2f" [expr {$weights_y1 + 2 * $halo}] [expr {$line_y0 - $halo}]]

# Put reset and test inputs on the lower west edge
set test_pins {rst_n test_mode scan_en scan_in[*]}
set_io_pin_constraint -pin_names [get_ports $test_pins] \
    -region [format "left:%.2f-%.2f" [expr {$die_bottom + $halo}] [expr {$middle - 2 * $halo}]]

# Send boxes and scan data out on the east edge above the scores SRAM
set box_pins {box_tdata[*] box_tvalid box_tready scan_out[*]}
set_io_pin_constraint -pin_names [get_ports $box_pins] \
    -region [format "right:%.2f-%.2f" [expr {$scores_y1 + $halo}] [expr {$feature_y0 - $halo}]]

# Put the register port in the south-west corner, west of weights B
set register_pins {reg_* irq pclk prst_n}
set_io_pin_constraint -pin_names [get_ports $register_pins] \
    -region [format "bottom:%.2f-%.2f" [expr {$die_left + $halo}] [expr {$weights_x0 - $halo}]]

