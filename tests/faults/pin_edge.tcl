# Pixel ready pin on the east edge
# Plants a deliberate test bug: pix_tready is placed on the east edge among the box pins, not on the west edge.

set odb_file build/flow/results/ihp-sg13g2/fde/base/6_final.odb
puts "pin_edge: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Mirror the pin onto the east edge at its own height
set box [lindex [[lindex [[$block findBTerm pix_tready] getBPins] 0] getBoxes] 0]
set layer [[$box getTechLayer] getName]
set x [expr {[[$block getDieArea] xMax] / double($dbu)}]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
set size [list [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]]
place_pin -pin_name pix_tready -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
set moved [[$block findBTerm pix_tready] getBBox]
puts [format "pin_edge: pix_tready on %s from %.2f to %.2f um, %.2f to %.2f um" $layer \
    [expr {[$moved xMin] / double($dbu)}] [expr {[$moved xMax] / double($dbu)}] \
    [expr {[$moved yMin] / double($dbu)}] [expr {[$moved yMax] / double($dbu)}]]

write_db $odb_file
puts "pin_edge: wrote $odb_file"
