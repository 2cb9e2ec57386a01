# Constraints of one mode

source [file join [file dirname [info script]] views_load.tcl]
set mode $::env(VIEWS_MODE)

# Read the slow corner's parasitics
# The port budgets count from the mean clock arrival, which picks its reference register from them.
load_corner_parasitics

# Write the constraints as read
read_mode_constraints $mode $::env(VIEWS_SDC)
write_sdc -no_timestamp -digits 4 $views_dir/fde_$mode.sdc
puts "views: wrote $views_dir/fde_$mode.sdc"
