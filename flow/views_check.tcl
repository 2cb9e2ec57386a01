# Timing model check of one corner

set corner $::env(VIEWS_CORNER)
set views_dir $::env(VIEWS_DIR)
set model $views_dir/fde_$corner.lib
set library fde_$corner
set failures 0

proc fail {message} {
    puts "views check: FAIL $::corner $message"
    incr ::failures
}

# Time clock to output on a port at 20 fF, late and early
# Clocks are propagated, because with an ideal clock OpenSTA takes a model's insertion delay out of each arc.
proc clock_to_output {port} {
    create_clock -name clk -period 8.474 [get_ports clk]
    set_propagated_clock [all_clocks]
    set_load 0.020 [get_ports $port]
    set_output_delay 0.0 -clock clk [get_ports $port]
    set delays {}
    foreach side {max min} {
        set path [lindex [find_timing_paths -to [get_ports $port] -path_delay $side] 0]
        if {$path eq ""} {
            error "views check: no clock-to-output path reaches $port at $::corner"
        }
        lappend delays [format %.3f [expr {[$path data_arrival_time] * 1e9}]]
    }
    return $delays
}

# Read the abstract's pins
set input [open $views_dir/fde.lef]
set lef [read $input]
close $input
set signals [dict create]
set supplies {}
set name ""
foreach line [split $lef "\n"] {
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
        set direction ""
        set use SIGNAL
    } elseif {$name eq ""} {
        continue
    } elseif {[regexp {^\s+DIRECTION (\w+) ;} $line -> direction]} {
        continue
    } elseif {[regexp {^\s+USE (\w+) ;} $line -> use]} {
        continue
    } elseif {$line eq "  END $name"} {
        if {$direction eq ""} {
            error "views check: $name has no direction in fde.lef"
        }
        if {$use in {POWER GROUND}} {
            lappend supplies $name
        } else {
            dict set signals $name [string tolower $direction]
        }
        set name ""
    }
}
puts "views check: fde.lef has [dict size $signals] signal pins and supplies $supplies"
if {[dict size $signals] == 0} {
    error "views check: no signal pin found in fde.lef"
}

# Read the model
read_liberty $model
if {[llength [get_lib_cells -quiet $library/fde]] != 1} {
    error "views check: $model holds no cell fde in library $library"
}

# Compare its ports with the abstract
set ports 0
foreach port [get_lib_pins $library/fde/*] {
    if {[$port is_bus]} {
        continue
    }
    incr ports
    set name [get_name $port]
    set direction [get_property $port direction]
    if {![dict exists $signals $name]} {
        fail "$name is in the model but not in the abstract"
    } elseif {[dict get $signals $name] ne $direction} {
        fail "$name is $direction in the model and [dict get $signals $name] in the abstract"
    }
}
if {$ports != [dict size $signals]} {
    fail "the model has $ports signal ports and the abstract [dict size $signals]"
}
set input [open $model]
set text [read $input]
close $input
foreach supply $supplies {
    if {![regexp "pg_pin\\(\"$supply\"\\)" $text]} {
        fail "supply $supply is no pg_pin in the model"
    }
}
if {$failures == 0} {
    puts "views check: $corner model has $ports ports, each with the abstract's direction"
}

# Time a box record pin on the model
set wrapper $views_dir/work/check_$corner.v
set output [open $wrapper w]
puts $output "module views_check (clk, box_tdata);"
puts $output "  input clk;"
puts $output "  output \[63:0\] box_tdata;"
puts $output "  fde u_fde (.clk(clk), .box_tdata(box_tdata));"
puts $output "endmodule"
close $output
read_verilog $wrapper
link_design views_check
set pin {box_tdata[0]}
lassign [clock_to_output $pin] late early
puts "views check: $corner clk to $pin $late ns late, $early ns early, at 20 fF"

# Time the same pin on the netlist with the corner's parasitics
# The model must give the clock-to-output of the layout that it stands for. Without a SPEF the parasitics were
# estimated, and nothing is compared.
set spef $views_dir/fde_$corner.spef
if {[file exists $spef]} {
    set input [open $views_dir/work/libraries_$corner.txt]
    foreach file [split [string trim [read $input]] "\n"] {
        read_liberty $file
    }
    close $input
    read_verilog $views_dir/fde.v
    link_design fde
    read_spef $spef
    foreach side {late early} model [list $late $early] netlist [clock_to_output $pin] {
        if {abs($model - $netlist) <= max(0.005, 0.01 * $netlist)} {
            puts "views check: $corner clk to $pin $side $model ns in the model, $netlist ns on the netlist"
        } else {
            fail "clk to $pin $side is $model ns in the model and $netlist ns on the netlist"
        }
    }
} else {
    puts "views check: $corner has no SPEF, so the model is not compared with the netlist"
}

# Compare with the slow corner
if {[info exists ::env(VIEWS_SLOW_CHECK)]} {
    set input [open $::env(VIEWS_SLOW_CHECK)]
    lassign [read $input] slow_corner slow_pin slow_late slow_early
    close $input
    if {$late < $slow_late} {
        puts "views check: clk to $pin $late ns at $corner against $slow_late ns at $slow_corner"
    } else {
        fail "clk to $pin is $late ns, not less than $slow_late ns at $slow_corner"
    }
}

# Record the figures of a passing model
if {$failures > 0} {
    error "views check: $failures failures at $corner"
}
set record [open $views_dir/work/check_$corner.txt w]
puts $record "$corner $pin $late $early"
close $record
puts "views check: $corner passed"
