# Floorplan and scan check of the placed design

set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow setup.tcl]
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$root/build/flow/results/ihp-sg13g2/fde/base/3_place.odb"}]
set failures 0
set checks 0
set missed {}

# Read the listed misses
# A row of signoff/pending whose key has no colon belongs to the project's own checks. A check that fails under
# such a key is reported as a listed miss, and a listed key under which nothing fails is an error.
set listed {}
set pending_file [file join $root signoff pending]
if {[file exists $pending_file]} {
    set pending [open $pending_file]
    while {[gets $pending line] >= 0} {
        if {[regexp {^\s*([^\s#:]+)\s} $line -> key]} {
            lappend listed $key
        }
    }
    close $pending
}

proc verdict {ok message {key ""}} {
    upvar #0 failures failures checks checks listed listed missed missed
    incr checks
    if {$ok} {
        puts "check_floorplan: pass $message"
    } elseif {$key ne "" && $key in $listed} {
        puts "check_floorplan: listed miss ($key) $message"
        if {$key ni $missed} {
            lappend missed $key
        }
    } else {
        puts "check_floorplan: FAIL $message"
        incr failures
    }
}

# Read the flow settings
set settings [dict create]
set config [open [file join $root flow config.mk]]
while {[gets $config line] >= 0} {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config
foreach name {FDE_UTILIZATION FDE_ASPECT FDE_MARGIN FDE_HALO FDE_CHANNEL MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![dict exists $settings $name]} {
        verdict 0 "flow/config.mk sets $name"
    }
}
set utilization_target [dict get $settings FDE_UTILIZATION]
set halo [dict get $settings FDE_HALO]

puts "check_floorplan: reading $odb_file"
if {![file exists $odb_file]} {
    verdict 0 "placed database $odb_file exists"
    exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [fde_box [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [fde_box [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1

# Outline and utilization
# Placement adds buffers, so the placed design may exceed the starting 53% by the repair budget of 8 points.
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
verdict [expr {abs($die_width / $die_height - 1.5) < 0.01}] [format "die %.2f x %.2f um is 3:2" $die_width $die_height]
set margin [expr {min($core_x0 - $die_x0, $core_y0 - $die_y0, $die_x1 - $core_x1, $die_y1 - $core_y1)}]
verdict [expr {$margin >= 20.0}] [format "ring margin %.2f um is at least 20 um" $margin]
verdict [expr {$utilization_target == 0.53 && [dict get $settings FDE_ASPECT] == 1.5}] \
    "flow targets 53% utilization on a 3:2 die"
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
verdict [expr {$utilization >= $utilization_target - 0.01 && $utilization <= $utilization_target + 0.08}] \
    [format "utilization %.3f lies within 0.52 to 0.61" $utilization]

# Macro rows, orientations and channels
if {[catch {set macros [fde_macros]} message]} {
    verdict 0 "seven SRAMs found by master and name: $message"
    exit 1
}
dict for {role inst} $macros {
    dict set boxes $role [fde_box [$inst getBBox]]
    dict set orient $role [$inst getOrient]
}
set expected [dict create line R0 lines R0 feature_a R0 weights_a R0 feature_b MX weights_b MX scores MX]
dict for {role want} $expected {
    verdict [expr {[dict get $orient $role] eq $want}] "$role is $want ([dict get $orient $role])"
}
proc edge {role side} {
    upvar boxes boxes
    return [lindex [dict get $boxes $role] [dict get {x0 0 y0 1 x1 2 y1 3} $side]]
}
foreach role {line lines feature_a} {
    verdict [expr {$core_y1 - [edge $role y1] < 3.78}] "$role sits on the north edge"
}
foreach role {weights_b scores} {
    verdict [expr {abs([edge $role y0] - $core_y0) < 0.01}] "$role sits on the south edge"
}
verdict [expr {abs([edge weights_a y0] - [edge feature_b y0]) < 0.01 && [edge weights_a y0] > [edge weights_b y1] &&
    [edge feature_b y1] < [edge feature_a y0]}] "weights A and feature B form the middle row"
verdict [expr {abs([edge feature_a x1] - $core_x1) < 0.48}] "feature A sits on the east edge"
verdict [expr {abs([edge feature_b x0] - [edge feature_a x0]) < 0.01 && abs([edge scores x0] - [edge feature_a x0]) < 0.01}] \
    "feature B and scores sit under feature A"
verdict [expr {abs([edge weights_b x0] - [edge weights_a x0]) < 0.01}] "weights B sits under weights A"
verdict [expr {[edge line x1] < [edge lines x0] && [edge lines x1] < [edge feature_a x0]}] \
    "north row runs scaler line, gradient lines, feature A"
set channel [expr {[edge feature_b x0] - [edge weights_a x1]}]
verdict [expr {$channel >= 100.0 && $channel <= 140.0}] [format "column bus channel %.2f um is about 120 um" $channel]
set roles [dict keys $boxes]
set narrowest 1e9
foreach first $roles {
    foreach second $roles {
        if {$first >= $second} {
            continue
        }
        lassign [dict get $boxes $first] ax0 ay0 ax1 ay1
        lassign [dict get $boxes $second] bx0 by0 bx1 by1
        set gap [expr {max($bx0 - $ax1, $ax0 - $bx1, $by0 - $ay1, $ay0 - $by1)}]
        set narrowest [expr {min($narrowest, $gap)}]
    }
}
verdict [expr {$narrowest >= [dict get $settings FDE_CHANNEL]}] [format "narrowest channel %.2f um is at least 40 um" $narrowest]

# Halos
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    lassign [fde_box [$inst getBBox]] x0 y0 x1 y1
    dict for {role box} $boxes {
        lassign $box mx0 my0 mx1 my1
        if {$x0 < $mx1 + $halo && $mx0 - $halo < $x1 && $y0 < $my1 + $halo && $my0 - $halo < $y1} {
            incr intruders
        }
    }
}
verdict [expr {$intruders == 0}] "no cell inside a $halo um halo ($intruders found)"

# Pin edges
set sides [dict create]
foreach pattern {clk rst_n test_mode scan_en scan_in* pix_*} {
    dict set sides $pattern west
}
foreach pattern {box_* scan_out*} {
    dict set sides $pattern east
}
foreach pattern {reg_* irq pclk prst_n} {
    dict set sides $pattern south
}
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set want ""
    dict for {pattern side} $sides {
        if {[string match $pattern $name]} {
            set want $side
        }
    }
    set box [$bterm getBBox]
    lassign [fde_box $box] x0 y0 x1 y1
    set side [expr {$x0 <= $die_x0 ? "west" : $x1 >= $die_x1 ? "east" : $y0 <= $die_y0 ? "south" : $y1 >= $die_y1 ? "north" : "inside"}]
    if {$want eq "" || $side ne $want} {
        lappend misplaced "$name ($side)"
    }
    if {$name eq "clk"} {
        set middle [expr {($die_y0 + $die_y1) / 2.0}]
        verdict [expr {$side eq "west" && abs(($y0 + $y1) / 2.0 - $middle) <= 10.0}] \
            [format "clk enters at %.2f um, the middle of the west edge (%.2f um)" [expr {($y0 + $y1) / 2.0}] $middle]
    }
    if {[string match reg_* $name] && $x1 > [edge weights_b x0]} {
        lappend misplaced "$name (east of weights B)"
    }
}
verdict [expr {[llength $misplaced] == 0}] "every port on its edge [lrange $misplaced 0 9]"

# Layers
set high_pins 0
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer ne "TopMetal1"} {
                    incr high_pins
                }
            } elseif {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
                incr high_pins
            }
        }
    }
}
verdict [expr {$high_pins == 0}] "signal pins on Metal2 to Metal5 and supply pins on TopMetal1"
set top_metal2 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                incr top_metal2
            }
        }
    }
}
verdict [expr {$top_metal2 == 0}] "nothing on TopMetal2 ($top_metal2 shapes)"
verdict [expr {[dict get $settings MAX_ROUTING_LAYER] eq "Metal5" &&
    [dict get $settings MIN_ROUTING_LAYER] in {Metal1 Metal2}}] "flow routes signals on Metal1 to Metal5"
set signal_layers 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && ![$net isSpecial]} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > 5} {
                incr signal_layers
            }
        }
    }
}
verdict [expr {$signal_layers == 0}] "no signal wire above Metal5 ($signal_layers found)"

# Scan flops and chains
# A spare flip-flop stays out of the chains. It must hold its reset, data and scan inputs on its group's tie-low net,
# so that it never leaves reset.
proc held_spare {inst} {
    if {![regexp {^spare_} [$inst getName]]} {
        return 0
    }
    foreach pin {RESET_B D SCD SCE} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || ![regexp {^spare_.*_low$} [$net getName]]} {
            return 0
        }
        set tied 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
                set tied 1
            }
        }
        if {!$tied} {
            return 0
        }
    }
    return 1
}
set plain 0
set scan_flops {}
set spares 0
set loose_spares {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_sdf} $master] && [regexp {^spare_} [$inst getName]]} {
        if {[held_spare $inst]} {
            incr spares
        } else {
            lappend loose_spares [$inst getName]
        }
    } elseif {[regexp {^sg13g2_sdf} $master]} {
        lappend scan_flops $inst
    } elseif {[regexp {^sg13g2_df} $master]} {
        incr plain
    }
}
verdict [expr {$plain == 0 && [llength $scan_flops] > 0}] "every flop is a scan flop ([llength $scan_flops] scan, $plain plain)"
verdict [expr {[llength $loose_spares] == 0}] \
    "spare flops hold reset, data and scan inputs on a tie-low net ($spares held[expr {[llength $loose_spares] ? ", not held: [lrange $loose_spares 0 4]" : ""}])"
# Follow a net through buffers and delay cells to its scan inputs and ports
proc scan_loads {net} {
    set loads {}
    set ports {}
    set pending [list $net]
    set seen 0
    while {[llength $pending] > 0 && $seen < 64} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        incr seen
        foreach bterm [$net getBTerms] {
            lappend ports [$bterm getName]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend loads $inst
            } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return [list $loads $ports]
}

# Count the scan ports
# Chains 0 to 14 run on clk and chain 15 on pclk, as the constraints time them.
set chain_count 16
set chain_limit 600
set scan_inputs 0
set scan_outputs 0
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
        incr scan_inputs
    } elseif {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
        incr scan_outputs
    }
}
verdict [expr {$scan_inputs == $chain_count && $scan_outputs == $chain_count}] \
    "$chain_count chains ($scan_inputs scan_in and $scan_outputs scan_out ports)"

# Trace each chain from scan_in to scan_out
set chained 0
for {set index 0} {$index < $chain_count} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set want [expr {$index == $chain_count - 1 ? "pclk" : "clk"}]
    set clocks {}
    set length 0
    set last ""
    set reaches 0
    while {$net ne "NULL" && $length <= 2000} {
        lassign [scan_loads $net] loads ports
        if {[llength $loads] == 1} {
            set last [lindex $loads 0]
            incr length
            dict set clocks [fde_clock_root [$last findITerm CLK]] 1
            set net [[$last findITerm Q] getNet]
        } else {
            set reaches [expr {[llength $loads] == 0 && "scan_out\[$index\]" in $ports}]
            break
        }
    }
    set first_stage [expr {$last ne "" && [fde_first_stage $last]}]
    set on [expr {[dict size $clocks] > 0 ? [join [dict keys $clocks] " and "] : "no clock"}]
    verdict [expr {$reaches && $length > 0 && $length <= $chain_limit && [dict keys $clocks] eq $want && !$first_stage}] \
        "chain $index: $length flops (limit $chain_limit) on $on (expected $want),\
        [expr {$reaches ? {scan_in to scan_out} : {does not reach scan_out}}][expr {$first_stage ? {, ends on a synchronizer's first stage} : {}}]" \
        scan_chain_length
    incr chained $length
}
verdict [expr {$chained == [llength $scan_flops]}] "chains hold all [llength $scan_flops] scan flops but the spares ($chained)"

# Hold the list to what still fails
foreach key {scan_chain_length} {
    if {$key in $listed && $key ni $missed} {
        verdict 0 "signoff/pending lists $key, but it no longer fails: remove the row"
    }
}

puts "check_floorplan: $checks checks, $failures failed, [llength $missed] listed misses"
exit [expr {$failures > 0}]
