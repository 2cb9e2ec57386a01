# Early power estimate of a placed database

set out $::env(POWER_OUT)

# Read the typical views and the database
foreach library $::env(POWER_LIBS) {
    read_liberty $library
}
read_db $::env(POWER_ODB)
read_sdc $::env(POWER_SDC)
puts "power_estimate: read $::env(POWER_ODB) and $::env(POWER_SDC)"

# Estimate the wires from the placement
source $::env(POWER_SETRC)
estimate_parasitics -placement
puts "power_estimate: parasitics estimated from the placement"

# Load the toggle densities by net
set stream [open $::env(POWER_ACTIVITY)]
set densities [dict create]
while {[gets $stream line] >= 0} {
    lassign [split $line \t] name density duty
    dict set densities $name [list $density $duty]
}
close $stream
puts "power_estimate: [dict size $densities] nets in the activity file"

# Annotate every pin of each simulated net
# The density is in transitions per ns, the time unit of the session, and the duty is the share of samples at 1. A
# pin without a net, or on a net that the simulation did not count, stays unannotated and takes the activity that
# the tool propagates to it.
set annotated [dict create]
set unmatched 0
foreach net [get_nets *] {
    set name [get_full_name $net]
    if {![dict exists $densities $name]} {
        incr unmatched
        continue
    }
    set pins [get_pins -quiet -of_objects $net]
    if {$pins eq {}} {
        continue
    }
    lassign [dict get $densities $name] density duty
    set_power_activity -pins $pins -density $density -duty $duty
    foreach pin $pins {
        dict set annotated [get_full_name $pin] 1
    }
}
puts "power_estimate: $unmatched nets of the database have no count"

# Count the pins left unannotated
set total 0
set missing [open $out/unannotated.txt w]
set missed 0
foreach inst [get_cells *] {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[get_property $pin direction] in {power ground}} {
            continue
        }
        incr total
        set name [get_full_name $pin]
        if {![dict exists $annotated $name]} {
            incr missed
            puts $missing $name
        }
    }
}
close $missing
puts "power_estimate: annotated [expr {$total - $missed}] of $total pins, $missed unannotated"
report_activity_annotation

# Report by group
report_power
report_power -format json -digits 6 > $out/power.json

# Report by instance
set scene [sta::cmd_scene]
set stream [open $out/instances.tsv w]
puts $stream "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    puts $stream "[get_full_name $inst]\t[get_property $inst ref_name]\t$internal\t$switching\t$leakage\t$total"
}
close $stream
puts "power_estimate: wrote $out/instances.tsv"
