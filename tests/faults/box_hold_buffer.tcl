# Buffer in place of a box hold delay
# Plants a deliberate test bug: the hold delay cell on the data path of box_tdata[49] is sized down to a buffer.

set odb_file build/flow/results/ihp-sg13g2/fde/base/6_final.odb
puts "box_hold_buffer: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]

# Give the cell that drives a net
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Find the hold delay cell on the port's data path
# Follows the A input back from the port through the output buffer and, from release 2.1, the inverter and the gate
# that the synchronized reset joins at B, up to six cells, and stops at the first delay cell.
set delay ""
set inst [driver [[$block findBTerm "box_tdata\[49\]"] getNet]]
for {set stage 0} {$stage < 6 && $inst ne ""} {incr stage} {
    if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        set delay $inst
        break
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        break
    }
    set inst [driver [$input getNet]]
}
if {$delay eq ""} {
    error "box_hold_buffer: no delay cell within six cells before box_tdata\[49\]"
}
puts "box_hold_buffer: [$delay getName] is the delay cell, $stage cells before box_tdata\[49\]"

# Swap its master for the smallest buffer, which fits in its place
set_routing_layers -signal Metal2-Metal5
global_route -start_incremental
set old [[$delay getMaster] getName]
if {![$delay swapMaster [[ord::get_db] findMaster sg13g2_buf_1]]} {
    error "box_hold_buffer: [$delay getName] cannot take the buffer"
}
puts "box_hold_buffer: [$delay getName] changed from $old to [[$delay getMaster] getName]"

# Route its nets again to the new pins
foreach name {A X} {
    set net [[$delay findITerm $name] getNet]
    odb::dbWire_destroy [$net getWire]
    puts "box_hold_buffer: routing [$net getName] again"
}
global_route -end_incremental
detailed_route -droute_end_iter 64

write_db $odb_file
puts "box_hold_buffer: wrote $odb_file"
