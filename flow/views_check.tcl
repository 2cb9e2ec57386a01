# Timing model check of one corner and mode

set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set views_dir $::env(VIEWS_DIR)
if {$mode eq "func"} {
    set library fde_$corner
} else {
    set library fde_${mode}_$corner
}
set label [string range $library 4 end]
set model $views_dir/$library.lib
set failures 0

proc fail {message} {
    puts "views check: FAIL $::label $message"
    incr ::failures
}

# Constrain the ports that the check times
# Clocks are propagated, because with an ideal clock OpenSTA takes a model's insertion delay out of each arc. In
# shift both clocks run at 20 ns and test_mode is held high, and the last chain runs on pclk and the others on
# clk, as in the shift constraints. Outputs are loaded with 20 fF, and inputs arrive with the clock's edge at the
# port and no driver, which is how a model states its checks.
proc constrain {} {
    if {$::mode eq "shift"} {
        create_clock -name clk -period 20.0 [get_ports clk]
        create_clock -name pclk -period 20.0 [get_ports pclk]
        set_case_analysis 1 [get_ports test_mode]
        set chains [llength [get_ports {scan_in[*]}]]
        for {set chain 0} {$chain < $chains} {incr chain} {
            set clock [expr {$chain == $chains - 1 ? "pclk" : "clk"}]
            set_load 0.020 [get_ports "scan_out\[$chain\]"]
            set_output_delay 0.0 -clock $clock [get_ports "scan_out\[$chain\]"]
            set_input_delay 0.0 -clock $clock [get_ports "scan_in\[$chain\]"]
        }

        # The shift constraints bound scan_en and the resets by set_max_delay -ignore_clock_latency with no hold
        # relation. write_timing_model gives them plain setup arcs against the clock pins and no hold arc, so they
        # are timed here against clk with the hold side false.
        foreach port {scan_en rst_n prst_n} {
            set_input_delay 0.0 -clock clk [get_ports $port]
            set_false_path -hold -from [get_ports $port]
        }
    } else {
        create_clock -name clk -period 8.474 [get_ports clk]
        if {[llength [get_ports -quiet pclk]] > 0} {
            create_clock -name pclk -period 20.0 [get_ports pclk]
        }
        set_load 0.020 [get_ports {box_tdata[0]}]
        set_output_delay 0.0 -clock clk [get_ports {box_tdata[0]}]
    }
    set_propagated_clock [all_clocks]
}

# Time clock to output on a port, late and early
proc clock_to_output {port} {
    set delays {}
    foreach side {max min} {
        set path [lindex [find_timing_paths -to [get_ports $port] -path_delay $side] 0]
        if {$path eq ""} {
            error "views check: no clock-to-output path reaches $port at $::label"
        }
        lappend delays [format %.3f [expr {[$path data_arrival_time] * 1e9}]]
    }
    return $delays
}

# Time the setup and hold that an input needs at the block's clock port
# Setup is the 20 ns period of shift less the slack, and hold the slack negated. A side without a check gives
# none. The slack is taken before the next search, which frees the path.
proc input_checks {port} {
    set checks {}
    foreach side {max min} {
        set path [lindex [find_timing_paths -from [get_ports $port] -path_delay $side -sort_by_slack] 0]
        if {$path eq "" && $side eq "max"} {
            error "views check: no checked path starts at $port at $::label"
        } elseif {$path eq ""} {
            lappend checks none
        } elseif {$side eq "max"} {
            lappend checks [format %.3f [expr {20.0 - [$path slack] * 1e9}]]
        } else {
            lappend checks [format %.3f [expr {-[$path slack] * 1e9}]]
        }
    }
    return $checks
}

# Time the ports of the mode
# func times a box record pin. shift times every chain's scan_out and scan_in, scan_en and the resets.
proc port_figures {} {
    if {$::mode ne "shift"} {
        return [dict create {box_tdata[0]} [clock_to_output {box_tdata[0]}]]
    }
    set figures [dict create]
    set chains [llength [get_ports {scan_in[*]}]]
    for {set chain 0} {$chain < $chains} {incr chain} {
        dict set figures "scan_out\[$chain\]" [clock_to_output "scan_out\[$chain\]"]
        dict set figures "scan_in\[$chain\]" [input_checks "scan_in\[$chain\]"]
    }
    foreach port {scan_en rst_n prst_n} {
        dict set figures $port [input_checks $port]
    }
    return $figures
}

# Compare the figures of a port in the model with the netlist
# A figure must lie within 1% or 5 ps of the netlist's, whichever is larger. An error to the safe side (a later
# late arrival, an earlier early one, a larger setup or hold) may reach 2% or 10 ps: a model's output table
# can't carry the load that a top level puts behind the resistance of a long port net, so its clock-to-output
# comes out a few ps short there (scan_out[15] runs across the whole block).
proc compare {name sides model netlist} {
    foreach side $sides value $model reference $netlist {
        if {$value eq "none" || $reference eq "none"} {
            if {$value eq $reference} {
                puts "views check: $::label $name has no $side check in the model or on the netlist"
            } else {
                fail "$name $side is $value in the model and $reference on the netlist"
            }
            continue
        }
        set error [expr {$value - $reference}]
        if {$side eq "early"} {
            set error [expr {-$error}]
        }
        if {abs($error) <= max(0.005, 0.01 * abs($reference))} {
            puts "views check: $::label $name $side $value ns in the model, $reference ns on the netlist"
        } elseif {$side in {late early setup hold} && $error > 0 && $error <= max(0.010, 0.02 * abs($reference))} {
            puts "views check: $::label $name $side $value ns in the model, $reference ns on the netlist, to the safe side"
        } else {
            fail "$name $side is $value ns in the model and $reference ns on the netlist"
        }
    }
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
# A functional model comes with its early copy, which the top level reads for min analysis, and so does this.
if {$mode eq "func"} {
    set early $views_dir/fde_${corner}_early.lib
    if {![file exists $early]} {
        error "views check: no early model $early"
    }
    read_liberty -max $model
    read_liberty -min $early
} else {
    read_liberty $model
}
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
    puts "views check: $label model has $ports ports, each with the abstract's direction"
}

# Time the model's ports in a wrapper that connects them
set wrapper $views_dir/work/check_$label.v
set output [open $wrapper w]
if {$mode eq "shift"} {
    set chains [llength [dict keys $signals {scan_in\[*\]}]]
    set last [expr {$chains - 1}]
    puts $output "module views_check (clk, pclk, test_mode, scan_en, rst_n, prst_n, scan_in, scan_out);"
    foreach port {clk pclk test_mode scan_en rst_n prst_n} {
        puts $output "  input $port;"
    }
    puts $output "  input \[$last:0\] scan_in;"
    puts $output "  output \[$last:0\] scan_out;"
    puts $output "  fde u_fde (.clk(clk), .pclk(pclk), .test_mode(test_mode), .scan_en(scan_en), .rst_n(rst_n),"
    puts $output "    .prst_n(prst_n), .scan_in(scan_in), .scan_out(scan_out));"
} else {
    puts $output "module views_check (clk, box_tdata);"
    puts $output "  input clk;"
    puts $output "  output \[63:0\] box_tdata;"
    puts $output "  fde u_fde (.clk(clk), .box_tdata(box_tdata));"
}
puts $output "endmodule"
close $output
read_verilog $wrapper
link_design views_check
constrain
set figures [port_figures]
dict for {pin pair} $figures {
    lassign $pair first second
    if {[dict get $signals $pin] eq "output"} {
        puts "views check: $label clk to $pin $first ns late, $second ns early, at 20 fF"
    } elseif {$second eq "none"} {
        puts "views check: $label $pin setup $first ns at the clock port, no hold check"
    } else {
        puts "views check: $label $pin setup $first ns, hold $second ns at the clock port"
    }
}

# Read the clock insertion that the model gives its clock pins
# OpenSTA does not report the clock tree path arcs of a model as latency, so they are read from the text.
set insertion [dict create]
foreach clock {clk pclk} {
    if {![regexp [format {\n    pin\("%s"\) \{\n(.*?)\n    \}\n} $clock] $text -> body]} {
        fail "$clock is no pin of the model"
        continue
    }
    set pair {}
    foreach side {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $side]
        if {[regexp $pattern $body -> value]} {
            lappend pair [format %.3f $value]
        } else {
            fail "$clock has no rising ${side}_clock_tree_path"
            lappend pair 0.0
        }
    }
    dict set insertion $clock $pair
    puts "views check: $label $clock insertion [lindex $pair 0] ns to [lindex $pair 1] ns in the model"
}

# Read the clock insertion at the registers of a netlist
proc netlist_insertion {clock} {
    sta::with_output_to_variable report [list report_clock_latency -clock $clock -digits 4]
    if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n} $report -> early late]} {
        error "views check: no clock latency of $clock at $::label"
    }
    return [list [format %.3f $early] [format %.3f $late]]
}

# Time the same ports on the netlist with the corner's parasitics
# The model must give the timing of the layout that it stands for. Without a SPEF the parasitics were estimated,
# and nothing is compared.
set spef $views_dir/fde_$corner.spef
if {[file exists $spef]} {
    set input [open $views_dir/work/libraries_$corner.txt]
    foreach file [split [string trim [read $input]] "\n"] {
        read_liberty $file
    }
    close $input
    read_verilog $views_dir/fde.v
    link_design fde

    # Constrain the ports before the parasitics are read
    # A load set after the SPEF is timed on a stale net model.
    constrain
    read_spef $spef
    set netlist [port_figures]
    dict for {pin pair} $figures {
        if {[dict get $signals $pin] eq "output"} {
            compare "clk to $pin" {late early} $pair [dict get $netlist $pin]
        } else {
            compare $pin {setup hold} $pair [dict get $netlist $pin]
        }
    }
    dict for {clock pair} $insertion {
        compare "$clock insertion" {earliest latest} $pair [netlist_insertion $clock]
    }
} else {
    puts "views check: $label has no SPEF, so the model is not compared with the netlist"
}

# Compare with the slow corner
# Every clock-to-output of the record must be shorter at the fast corner.
if {[info exists ::env(VIEWS_SLOW_CHECK)]} {
    set input [open $::env(VIEWS_SLOW_CHECK)]
    set slow_lines [split [string trim [read $input]] "\n"]
    close $input
    set compared 0
    foreach line $slow_lines {
        lassign $line slow_label pin slow_late slow_early
        if {![dict exists $signals $pin] || [dict get $signals $pin] ne "output"} {
            continue
        }
        incr compared
        if {![dict exists $figures $pin]} {
            fail "$pin of $slow_label is not timed at $label"
            continue
        }
        set late [lindex [dict get $figures $pin] 0]
        if {$late < $slow_late} {
            puts "views check: clk to $pin $late ns at $label against $slow_late ns at $slow_label"
        } else {
            fail "clk to $pin is $late ns, not less than $slow_late ns at $slow_label"
        }
    }
    if {$compared == 0} {
        fail "$::env(VIEWS_SLOW_CHECK) holds no clock-to-output"
    }
}

# Record the figures of a passing model
if {$failures > 0} {
    error "views check: $failures failures at $label"
}
set record [open $views_dir/work/check_$label.txt w]
dict for {pin pair} $figures {
    puts $record "$label $pin [join $pair { }]"
}
if {$mode eq "shift"} {
    dict for {clock pair} $insertion {
        puts $record "$label $clock [join $pair { }]"
    }
}
close $record
puts "views check: $label passed"
