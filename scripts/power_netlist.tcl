# Netlist of a database for the power estimate

read_db $::env(POWER_ODB)
set block [ord::get_db_block]

# Drop the cells without logic
# Fill and tap cells have no signal pins and no model, so they stay out of the simulation. Antenna diodes, tie
# cells and every clock tree cell stay.
set removed {}
set kept 0
set gates 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *fill* $master] || [string match *tap* $master] || [string match *decap* $master]} {
        dict incr removed $master
    } else {
        incr kept
        if {[string match sg13g2_slgcp* $master]} {
            incr gates
        }
    }
}
dict for {master count} $removed {
    puts "power_netlist: leaving out $count $master"
}
puts "power_netlist: $kept cells kept, $gates of them clock gates"

# Write the netlist
write_verilog -remove_cells [dict keys $removed] $::env(POWER_OUT)/fde.v
puts "power_netlist: wrote $::env(POWER_OUT)/fde.v"
