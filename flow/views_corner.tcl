# Parasitics and timing model of one corner and mode

source [file join [file dirname [info script]] views_load.tcl]
set mode $::env(VIEWS_MODE)

# Name the model
# The functional models keep the names that integrators already use, and the others carry their mode.
if {$mode eq "func"} {
    set library fde_$corner
} else {
    set library fde_${mode}_$corner
}

# Extract the parasitics with the kit's reference rules
# The rules are nominal only. Sign-off scales their capacitance by the spread of the kit's other rule sets, 12% up
# at the slow corner and 12% down at the fast one, and so does this. The functional session extracts them, and the
# other modes read its SPEF.
if {$::env(VIEWS_PARASITICS) eq "extract" && $mode eq "func"} {
    set routed [routed_nets]
    if {$routed == 0} {
        error "views: $::env(VIEWS_ODB) has no routed net to extract; VIEWS_PARASITICS=placement estimates them instead"
    }
    set scale [dict get {slow 1.12 typ 1.0 fast 0.88} [lindex [split $corner _] 0]]
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
    write_spef $views_dir/fde_$corner.spef
    puts "views: $routed routed nets extracted, capacitance scaled by $scale, into $views_dir/fde_$corner.spef"
}

# Read the mode's constraints without port drivers and loads, then the parasitics
# write_timing_model counts the clock port's driving cell into every arc. It sets the port loads aside itself,
# but parasitics read with them kept the 20 fF, which the output tables then counted twice.
read_mode_constraints $mode $::env(VIEWS_SDC) {set_driving_cell set_load}
load_corner_parasitics

# Write the timing model
set model $views_dir/$library.lib
write_timing_model -library_name $library -cell_name fde $model

# Record the libraries that the models were made with
if {$mode eq "func"} {
    set output [open $views_dir/work/libraries_$corner.txt w]
    puts $output [join $liberty_files "\n"]
    close $output
}

# Turn the supply ports into supply pins
# write_timing_model writes VDD and VSS as plain inputs, which a top level would time as signals.
set input [open $model]
set text [read $input]
close $input
if {![regexp {\n  nom_voltage\s*:\s*([0-9.]+);\n} $text voltage_line voltage]} {
    error "views: $model gives no nominal voltage"
}
set maps ""
foreach bterm [[ord::get_db_block] getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set plain "    pin(\"$name\") {\n      direction : input;\n      capacitance : 0.0000;\n    }\n"
    if {[string first $plain $text] < 0} {
        error "views: $model has no plain pin $name to turn into a supply pin"
    }
    if {$type eq "POWER"} {
        append maps "  voltage_map ($name, $voltage);\n"
        set supply "    pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : primary_power;\n    }\n"
    } else {
        append maps "  voltage_map ($name, 0.0);\n"
        set supply "    pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : primary_ground;\n    }\n"
    }
    set text [string map [list $plain $supply] $text]
}
set text [string map [list $voltage_line "$voltage_line$maps"] $text]
set output [open $model w]
puts -nonewline $output $text
close $output
puts "views: wrote $model"

# Write the early model beside the functional one
if {$mode eq "func"} {
    source [file join [file dirname [info script]] views_early.tcl]
    write_early_model $model $views_dir/fde_${corner}_early.lib fde_${corner}_early
}

# Record the mean clock arrival at the registers
# The model counts from the clock pins, but the port budgets count from the arrival with the SDC's port driver.
# The dropped lines are therefore put back and the arrival measured again.
set label [string range $library 4 end]
set report [open $views_dir/work/clock_$label.txt w]
foreach clock {clk pclk} {
    puts $report "$label $clock pin [format %.3f [mean_clock_arrival $clock]]"
}
foreach line $::views_dropped {
    uplevel #0 $line
}
load_corner_parasitics
foreach clock {clk pclk} {
    set mean [mean_clock_arrival $clock]
    puts $report "$label $clock driven [format %.3f $mean]"
    puts [format "views: %s mean %s arrival at the registers %.3f ns" $label $clock $mean]
}
close $report
