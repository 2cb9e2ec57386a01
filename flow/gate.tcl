# Placement gate for continuous integration

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [expr {[info exists ::env(GATE_ODB)] ? $::env(GATE_ODB) : "$::env(RESULTS_DIR)/3_3_place_gp.odb"}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
    upvar failures failures
    puts "fde gate: FAIL $message"
    incr failures
}

# Refuse any object query that matches nothing
# Each pattern of every get_* call in the constraints must find something, so a renamed port or pin stops the gate.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::gate_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set flags {}
        set patterns {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {$word in {-filter -of_objects}} {
                lappend flags $word [lindex $args [incr index]]
            } elseif {[string match -* $word]} {
                lappend flags $word
            } else {
                lappend patterns {*}$word
            }
        }
        if {"-quiet" ni $flags && "-of_objects" ni $flags} {
            foreach pattern $patterns {
                if {[llength [::gate_COMMAND -quiet {*}$flags $pattern]] == 0} {
                    error "COMMAND $pattern matches nothing"
                }
            }
        }
        return [::gate_COMMAND {*}$args]
    }]
}

# Read the constraints as the flow wrote them
puts "fde gate: reading $::env(FDE_SDC)"
if {[catch {read_sdc $::env(FDE_SDC)} message]} {
    fail "constraints: $message"
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::gate_$command ::$command
}
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Find unconstrained endpoints
puts "fde gate: checking endpoints"
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
set unconstrained [regexp -all -line {^  \S} $report]
if {$unconstrained > 0} {
    puts $report
    fail "$unconstrained unconstrained endpoints"
}

# Give every output that a path reaches a setup and a hold check
# check_setup counts an output with only a -min delay as constrained. Outputs tied to a constant have no path.
foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "output"} {
        continue
    }
    foreach side {max min} {
        sta::redirect_string_begin
        report_checks -path_delay $side -to $port -unconstrained -format end
        set report [sta::redirect_string_end]
        if {[regexp {unconstrained} $report]} {
            fail "[get_full_name $port] has no $side check"
        }
    }
}

# Check each macro against the core and the others
puts "fde gate: checking macros"
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "LOCKED"} {
        fail "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        fail "$name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "$name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {[llength $macros] != 7} {
    fail "found [llength $macros] macros, expected 7"
}

# Connect every supply pin to a supply net
# Placement adds buffers that the flow connects later, so the flow's own connection rules are applied first.
puts "fde gate: checking supplies"
global_connect
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr floating
        }
    }
}
if {$floating > 0} {
    fail "$floating supply pins are on no supply net"
}

# Reach every SRAM supply pin from the grid
# The cells are dropped from this session's copy, because unlegalized cells sit off their rails, and the grid
# is then traced from the block pins to every macro pin.
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $::env(REPORTS_DIR)/3_gate_grid_$net.rpt} message]} {
        fail "an SRAM supply pin on $net reaches no strap ($message, see 3_gate_grid_$net.rpt)"
    }
}

if {$failures > 0} {
    puts "fde gate: $failures failures"
    exit 1
}
puts "fde gate: pass"
