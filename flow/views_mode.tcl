# Constraints of one mode

source [file join [file dirname [info script]] views_load.tcl]
set mode $::env(VIEWS_MODE)

# Read the parasitics of every corner
# The port budgets count from the register whose clock arrival lies nearest the mean at every corner loaded.
# One picked at the slow corner alone lay 24 ps off the fast corner's mean, which moved every port slack there.
load_corner_parasitics

# Write the constraints as read
read_mode_constraints $mode $::env(VIEWS_SDC)
write_sdc -no_timestamp -digits 4 $views_dir/fde_$mode.sdc
foreach chosen [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.+)$} $chosen -> clock pin
    puts "views: $mode budgets of $clock count from $pin"
}
puts "views: wrote $views_dir/fde_$mode.sdc"
