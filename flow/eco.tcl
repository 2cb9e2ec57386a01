# Sizing ECO on the routed layout
# The flow runs this after the density fill step, on the routed database that it has just loaded, and the
# fill step's database is written again at the end.

# Run at global level
# The flow sources a hook inside a procedure, and the procedures below share their variables globally.
if {[info level] > 0} {
    uplevel #0 [list source [info script]]
    return
}

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] extract.tcl]

# Read the routed parasitics and the constraints
# The extraction is sign-off's own, with its capacitance scaling at each corner, so every edit below is judged
# on the figures that sign-off will report. Port budgets count from the mean arrival, so the constraints are
# read again once the parasitics are in.
set_propagated_clock [all_clocks]
fde_extract_file $::env(RESULTS_DIR)/5_route.odb $::env(OBJECTS_DIR)/6_0_eco_before.spef
set ::clock_tree_built 1
read_sdc $::env(FDE_SDC)

set block [ord::get_db_block]
set db [ord::get_db]

# Open the global route for edits
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental
set setup_target 0.08

proc report_state {label} {
    puts "fde eco: $label"
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
}
report_state "before"

# Find the next drive strength of a cell
proc stronger {inst} {
    set master [[$inst getMaster] getName]
    if {![regexp {^(sg13g2_\w+?)_(\d+)$} $master -> base size]} {
        return ""
    }
    set best ""
    foreach cell [get_lib_cells -quiet ${base}_*] {
        set name [get_name $cell]
        if {[regexp "^${base}_(\\d+)\$" $name -> other] && $other > $size} {
            if {$best eq "" || $other < $best} {
                set best $other
            }
        }
    }
    return [expr {$best eq "" ? "" : "${base}_$best"}]
}

# Swap a cell for a stronger one and remember it
set changed {}
proc size_up {inst reason} {
    upvar #0 changed changed
    set master [stronger $inst]
    if {$master eq "" || [dict exists $changed [$inst getName]]} {
        return 0
    }
    puts "fde eco: [$inst getName] [[$inst getMaster] getName] -> $master ($reason)"
    replace_cell [$inst getName] $master
    dict set changed [$inst getName] $master
    return 1
}

# Give the driver of a pin's net
proc driver_of {pin_name} {
    set split [string last / $pin_name]
    set inst [[ord::get_db_block] findInst [string range $pin_name 0 [expr {$split - 1}]]]
    set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Nets that the extraction leaves open
# The extraction orders each routed net from its driver and has left parts of a net, joined on the layout,
# without resistors to the rest: on layout-2.1-5 three spare tie-low nets, one of them with its tie cell cut
# off from all 35 loads, while LVS found every net whole. Sign-off then has no parasitics for those loads.
# flow/spef_opens.py lists the parts of every such net in a SPEF.
proc open_nets {spef} {
    set lines [split [string trim [exec python3 [file join [file dirname $::fde_extract_script] spef_opens.py] $spef]] "\n"]
    if {![regexp {^nets (\d+) open (\d+)$} [lindex $lines end] -> nets count]} {
        error "fde eco: spef_opens.py gave no summary for $spef"
    }
    set parts {}
    foreach line [lrange $lines 0 end-1] {
        lassign [split $line "\t"] net part kind pins
        dict lappend parts $net [list $kind [split $pins " "]]
    }
    if {[dict size $parts] != $count} {
        error "fde eco: spef_opens.py counted $count open nets in $spef but listed [dict size $parts]"
    }
    return $parts
}

# Give each cut-off part of a spare tie-low net a tie cell of its own
# A part without the tie cell moves to a new tie-low net, driven by a new tie cell at the middle of its pins;
# a tie cell left without loads goes with its net. The new net keeps the group's name with _low at the end,
# which the floorplan check asks of every spare flip-flop's inputs. Any other open net is an error, since no
# repair here is known to be right for it. Gives the cells to place and route again.
set mend_count 0
proc mend_opens {spef} {
    global block db mend_count
    set edited {}
    set parts_of [open_nets $spef]
    dict for {name parts} $parts_of {
        set net [$block findNet $name]
        if {$net eq "NULL" || ![regexp {^spare_.*_low$} $name]} {
            error "fde eco: $name is open in $spef and is no spare tie-low net: $parts"
        }
        set tie ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set tie [$iterm getInst]
            }
        }
        if {$tie eq "" || [[$tie getMaster] getName] ne "sg13g2_tielo"} {
            error "fde eco: $name has no tie-low driver"
        }
        # A dont_touch net gives up no pin, so the mark is lifted while the pins move
        $net setDoNotTouch 0
        foreach part $parts {
            lassign $part kind pins
            if {$kind eq "driver"} {
                continue
            }
            incr mend_count
            set new_net [odb::dbNet_create $block [regsub {_low$} $name "_eco${mend_count}_low"]]
            set new_tie [odb::dbInst_create $block [$tie getMaster] [regsub {_low$} $name "_eco${mend_count}_tie"]]
            set sum_x 0
            set sum_y 0
            foreach pin $pins {
                set split [string last / $pin]
                set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
                set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
                lassign [$iterm getAvgXY] ok x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                set kept [$inst isDoNotTouch]
                $inst setDoNotTouch 0
                $iterm disconnect
                $iterm connect $new_net
                $inst setDoNotTouch $kept
            }
            $new_tie setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
            $new_tie setPlacementStatus PLACED
            [$new_tie findITerm L_LO] connect $new_net
            lappend edited [$new_tie getName]
            puts "fde eco: [llength $pins] pins of $name cut off in its extraction move to [$new_net getName]"
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            puts "fde eco: [$tie getName] drives nothing now and goes with $name"
            $tie setDoNotTouch 0
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
        } else {
            $net setDoNotTouch 1
            lappend edited [$tie getName]
        }
    }
    global_connect
    foreach name $edited {
        set inst [$block findInst $name]
        $inst setDoNotTouch 1
        [[$inst findITerm L_LO] getNet] setDoNotTouch 1
    }
    return $edited
}
set mended [mend_opens $::env(OBJECTS_DIR)/6_0_eco_before.spef]

# Size up weak drivers on the failing paths
# A stage is weak when its output slew passes 0.4 ns at the slow corner. Each round sizes the weak stages of
# every path under the target once, and timing is updated before the next. A weak stage without a stronger
# size and with a slew of FDE_BUFFER_SLEW or more gets a buffer behind it below: on layout-2.1-7 a nor2_2, the
# largest nor2, drove 0.235 pF in 1.3 ns with 1.5 ns of slew on the worst path (-0.434 ns into
# u_cascade.window_y).
set weak_pins {}
for {set round 1} {$round <= 4} {incr round} {
    set swaps 0
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
            -slack_max $setup_target] {
        foreach ref [get_property $path points] {
            set pin [get_property $ref pin]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set slew [get_property $pin slew_max]
            if {$slew < 0.4} {
                continue
            }
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {[stronger $inst] eq "" && $slew >= $::env(FDE_BUFFER_SLEW) && ![[$inst getMaster] isBlock]} {
                set iterm [sta::sta_to_db_pin $pin]
                if {$iterm ne "NULL" && [lsearch -exact $weak_pins $iterm] < 0} {
                    lappend weak_pins $iterm
                    puts "fde eco: [$inst getName] ([[$inst getMaster] getName]) has no stronger size, slew [format %.2f $slew] ns on a path at [format %.3f [get_property $path slack]] ns"
                }
                continue
            }
            incr swaps [size_up $inst "slew [format %.2f $slew] ns on a path at [format %.3f [get_property $path slack]] ns"]
        }
    }
    report_state "sizing round $round, $swaps swaps"
    if {$swaps == 0} {
        break
    }
}

# List the pins that break a limit at a corner
proc violators {check scene} {
    set file [file join $::env(OBJECTS_DIR) eco_$check.rpt]
    report_check_types -$check -violators -scenes $scene -digits 4 > $file
    set stream [open $file]
    set pins {}
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin] && $pin ni $pins} {
            lappend pins $pin
        }
    }
    close $stream
    return $pins
}

# SRAM inputs near their slew limit
# An SRAM input allows 0.5952 ns of slew at the slow corner, a quarter of a standard cell's, and layout-2.1-5
# left two data inputs 0.5 ps over it after the ECO had routed its neighbours again. Every SRAM input within
# FDE_SRAM_SLEW_MARGIN of the smallest limit in the slow SRAM views counts as over it, so that the ECO sizes
# its driver up.
proc sram_slew_limit {} {
    set limit ""
    foreach file $::env(SLOW_LIB_FILES) {
        if {![string match *RM_IHPSG13* [file tail $file]]} {
            continue
        }
        set stream [open $file]
        foreach {all value} [regexp -all -inline {\smax_transition\s*:\s*"?([\d.]+)"?\s*;} [read $stream]] {
            if {$limit eq "" || $value < $limit} {
                set limit $value
            }
        }
        close $stream
    }
    if {$limit eq ""} {
        error "fde eco: no max_transition in the slow SRAM views of SLOW_LIB_FILES"
    }
    return $limit
}
set sram_slew_bound [expr {[sram_slew_limit] - $::env(FDE_SRAM_SLEW_MARGIN)}]
proc sram_slow_inputs {} {
    global block sram_slew_bound
    set found {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach pin [get_pins -quiet "[$inst getName]/A_*"] {
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            set slew [get_property $pin slew_max]
            if {$slew > $sram_slew_bound} {
                lappend found [get_full_name $pin] $slew
            }
        }
    }
    return $found
}

# Size up drivers over slew or capacitance
set macro_pins {}
set strong_pins {}
foreach {pin slew} [sram_slow_inputs] {
    set iterm [driver_of $pin]
    if {$iterm ne "" && ![[[$iterm getInst] getMaster] isBlock]} {
        size_up [$iterm getInst] "slew [format %.4f $slew] ns at $pin, within [format %.3f $::env(FDE_SRAM_SLEW_MARGIN)] ns of the SRAM limit"
    }
}
foreach check {max_slew max_capacitance} {
    foreach scene {slow typ} {
        foreach pin [violators $check $scene] {
            set iterm [driver_of $pin]
            if {$iterm eq ""} {
                continue
            }
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lappend macro_pins [$iterm getNet]
            } elseif {![size_up [$iterm getInst] "$check at $pin, $scene"] && $check eq "max_capacitance"
                    && ![dict exists $changed [[$iterm getInst] getName]]} {
                lappend strong_pins $iterm
            }
        }
    }
}

# Buffer macro outputs over capacitance
# An SRAM output can't be sized, so a buffer beside its pin takes the long wire. The buffer's gate gets a diode,
# as every gate that an SRAM output drives does.
set dbu [$block getDbUnitsPerMicron]
set diode [$db findMaster sg13g2_antennanp]
set inserted {}
foreach net [lsort -unique $macro_pins] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin $iterm
        }
    }
    set macro [$pin getInst]
    lassign [$pin getAvgXY] ok x y
    set box [$macro getBBox]
    set y [expr {[$macro getOrient] eq "R0" ? [$box yMin] - 8 * $dbu : [$box yMax] + 8 * $dbu}]
    set name eco_buffer_[llength $inserted]
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -location [list [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}]] -buffer_name $name -net_name ${name}_in
    set buffer ""
    foreach load [[$pin getNet] getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] eq "sg13g2_buf_4"} {
            set buffer [$load getInst]
        }
    }
    set name [$buffer getName]
    set guard [odb::dbInst_create $block $diode ${name}_diode]
    $guard setLocation [expr {$x + 2 * $dbu}] $y
    $guard setPlacementStatus PLACED
    [$guard findITerm A] connect [[$buffer findITerm A] getNet]
    lappend inserted $name ${name}_diode
    puts "fde eco: $name after [$macro getName]/[[$pin getMTerm] getName]"
}

# Buffer drivers over capacitance, and weak stages of failing paths, that have no stronger size
foreach iterm [lsort -unique [concat $strong_pins $weak_pins]] {
    lassign [$iterm getAvgXY] ok x y
    set name eco_buffer_[llength $inserted]
    insert_buffer -net [[$iterm getNet] getName] -buffer_cell sg13g2_buf_8 \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name ${name}_net
    foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] eq "sg13g2_buf_8"} {
            set name [[$load getInst] getName]
        }
    }
    lappend inserted $name
    puts "fde eco: $name after [[$iterm getInst] getName]"
}

# Split clock leaves with slow pins
# Sign-off allows 0.15 ns of clock slew at the typical corner, which Liberty doesn't carry. Register clock pins
# at the end of a long leaf wire move to a copy of the leaf's driver placed among them and fed from the driver's
# own input, so they keep the same number of stages. A buffer in series added 0.1 ns to those pins and took the
# skew over its limit. SRAM clocks stay as built, since a buffer between SRAMs delayed them into 60 hold misses
# at their inputs. Pins are picked at the slow corner, whose slew is never below the typical one.
set leaves {}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] eq "NULL"
            || [get_property $pin slew_max] <= 0.15} {
        continue
    }
    dict lappend leaves [[$iterm getNet] getName] $iterm
}
dict for {name iterms} $leaves {
    set net [$block findNet $name]
    set driver ""
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
            set driver [$candidate getInst]
        }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
        puts "fde eco: $name has no buffer driving it, left as it is"
        continue
    }
    set feed [[$driver findITerm A] getNet]
    if {[llength [$feed getITerms]] > 8} {
        puts "fde eco: [$feed getName] already drives 8 loads, $name left as it is"
        continue
    }

    # Group the slow pins by place
    # One copy among pins that lie far apart keeps a long wire, as a copy for the column store's staging pins did
    # over 600 um in the first 2.0 run, so pins within 150 um (half the box's perimeter) share a copy.
    set sorted {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] ok x y
        lappend sorted [list $x $y $iterm]
    }
    set groups {}
    set group {}
    foreach item [lsort -integer -index 0 $sorted] {
        set trial [concat $group [list $item]]
        set xs [lmap member $trial {lindex $member 0}]
        set ys [lmap member $trial {lindex $member 1}]
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {[llength $group] > 0 && $span > 150 * $dbu} {
            lappend groups $group
            set group [list $item]
        } else {
            set group $trial
        }
    }
    lappend groups $group
    if {[llength [$feed getITerms]] + [llength $groups] > 9} {
        puts "fde eco: [$feed getName] can't take [llength $groups] more loads, $name left as it is"
        continue
    }

    # Copy the driver into each group
    foreach group $groups {
        set sum_x 0
        set sum_y 0
        foreach item $group {
            set sum_x [expr {$sum_x + [lindex $item 0]}]
            set sum_y [expr {$sum_y + [lindex $item 1]}]
        }
        set count [llength $group]
        set copy [odb::dbInst_create $block [$driver getMaster] eco_clock_[llength $inserted]]
        $copy setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $copy setPlacementStatus PLACED
        [$copy findITerm A] connect $feed
        # A net named as its driver would make the SPEF's node names ambiguous to the reader
        set copy_net [odb::dbNet_create $block [$copy getName]_net]
        $copy_net setSigType CLOCK
        [$copy findITerm X] connect $copy_net
        foreach item $group {
            set iterm [lindex $item 2]
            $iterm disconnect
            $iterm connect $copy_net
        }
        lappend inserted [$copy getName]
        puts "fde eco: [$copy getName] ([[$driver getMaster] getName]) takes $count clock pins of $name from [$driver getName]"
    }
}

# Feed the latest clock leaves one stage higher
# The specification holds clk's skew to 0.6 ns. On layout-2.1-9 seven of the eight registers of one leaf of the
# ungated register tree (clkbuf_leaf_27_clk_regs) were the only pins more than 0.58 ns after the earliest, and the
# skew came out at 0.619 ns. A leaf buffer with a pin later than FDE_SKEW_TARGET after the earliest clk register
# pin at the slow corner takes the input of its own driver instead, when that driver is a plain buffer, which
# takes one buffer stage (about 0.12 ns) out of its pins' insertion. A leaf whose earliest pin lies within 0.15 ns
# of the earliest stays, so that no pin becomes the new earliest, and clock gates are never passed.
set clk_pins {}
set pin_arrival {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    lappend clk_pins [list $arrival $pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
        dict set pin_arrival $iterm $arrival
    }
}
set clk_pins [lsort -real -index 0 $clk_pins]
set earliest [lindex $clk_pins 0 0]
set late_bound [expr {$earliest + 1.05 * $::env(FDE_SKEW_TARGET)}]
set late_leaves {}
foreach item $clk_pins {
    lassign $item arrival pin
    if {$arrival <= $late_bound} {
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
    }
    dict set late_leaves [[$iterm getNet] getName] 1
}
foreach name [dict keys $late_leaves] {
    set net [$block findNet $name]
    set leaf ""
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
            set leaf [$candidate getInst]
        }
    }
    if {$leaf eq "" || ![regexp {^sg13g2_buf_} [[$leaf getMaster] getName]]} {
        puts "fde eco: $name has no buffer driving it, left as it is"
        continue
    }
    set feed [[$leaf findITerm A] getNet]
    set parent ""
    foreach candidate [$feed getITerms] {
        if {[$candidate isOutputSignal]} {
            set parent [$candidate getInst]
        }
    }
    if {$parent eq "" || ![regexp {^sg13g2_buf_} [[$parent getMaster] getName]]} {
        puts "fde eco: [$leaf getName] is fed by no plain buffer, left as it is"
        continue
    }
    set upper [[$parent findITerm A] getNet]
    if {[llength [$upper getITerms]] >= 9} {
        puts "fde eco: [$upper getName] already drives 8 loads, [$leaf getName] left as it is"
        continue
    }
    set early_pins 0
    set leaf_earliest ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [dict exists $pin_arrival $iterm]} {
            set arrival [dict get $pin_arrival $iterm]
            if {$arrival <= $late_bound} {
                incr early_pins
            }
            if {$leaf_earliest eq "" || $arrival < $leaf_earliest} {
                set leaf_earliest $arrival
            }
        }
    }
    if {$leaf_earliest eq "" || $leaf_earliest - 0.15 < $earliest} {
        puts "fde eco: [$leaf getName] has a pin too early to take a stage off, left as it is"
        continue
    }
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $upper
    # Both buffers go on the list, so that the nets on either side of them are routed again
    lappend inserted [$leaf getName] [$parent getName]
    puts [format "fde eco: %s moves from %s to %s (%d of its pins within %.3f ns of the earliest at %.3f ns)" \
        [$leaf getName] [$feed getName] [$upper getName] $early_pins [expr {$late_bound - $earliest}] $earliest]
}

# Repair hold at the fast corner
# The scoring loop's nets into the weight addresses stay held, as the tree stage left them. New cells are
# found by name, since repair_timing reports none.
set before [lmap inst [$block getInsts] {$inst getName}]
if {[sta::worst_slack_cmd min] < $::env(FDE_HOLD_MARGIN)} {
    repair_timing -hold -hold_margin $::env(FDE_HOLD_MARGIN)
}
foreach inst [$block getInsts] {
    if {[$inst getName] ni $before} {
        lappend inserted [$inst getName]
        puts "fde eco: [$inst getName] [[$inst getMaster] getName] for hold"
    }
}

# Raise the clk insertion delay to the plan's target
# The DMA and the ISP close their trees to a mean of 2.2 ns at the slow corner. Buffers between the clk port
# and the tree delay every sink alike, so skew and the block's own paths stay as they are. A stage adds about
# FDE_CLOCK_STAGE ns, measured on the routed layout, and the chain stands beside the port. The mean is sign-off's,
# midway between early and late arrival at the registers.
proc mean_insertion {} {
    return [mean_clock_arrival clk slow]
}
set insertion_target 2.2
set stage_delay $::env(FDE_CLOCK_STAGE)
set mean [mean_insertion]
set stages [expr {max(0, int(round(($insertion_target - $mean) / $stage_delay)))}]
puts [format "fde eco: mean clk insertion %.3f ns at the slow corner, %d root stages for %.1f ns" $mean $stages \
    $insertion_target]

# Keep the latest clock pin under the cap
# Late arrivals carry the 5% derate, so they bound the cap of 2.7 ns from above, with 0.05 ns to spare.
set latest 0.0
dict for {branch arrivals} [fde_clock_branches] {
    foreach arrival $arrivals {
        set latest [expr {max($latest, [lindex $arrival 0])}]
    }
}
set allowed [expr {max(0, int(floor((2.65 - $latest) / (1.05 * $stage_delay))))}]
if {$stages > $allowed} {
    puts [format "fde eco: latest clk pin at %.3f ns, so %d root stages instead" $latest $allowed]
    set stages $allowed
}
set port [$block findBTerm clk]
set port_box [$port getBBox]
set core [$block getCoreArea]
for {set stage 0} {$stage < $stages} {incr stage} {
    set x [expr {([$core xMin] + (20 + 12 * $stage) * $dbu) / double($dbu)}]
    set y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
    insert_buffer -net [[$port getNet] getName] -buffer_cell sg13g2_buf_16 -location [list $x $y] \
        -buffer_name fde_clock_root_$stage -net_name fde_clock_net_$stage
    set buffer [[lindex [[$port getNet] getITerms] 0] getInst]
    foreach iterm [$buffer getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            [$iterm getNet] setSigType CLOCK
        }
    }
    lappend inserted [$buffer getName]
    puts "fde eco: [$buffer getName] at the clk root"
}

report_state "after buffering"
report_check_types -max_capacitance -violators -scenes slow
puts "fde eco: slew over at the slow corner: [lsearch -all -inline -not [violators max_slew slow] */CLK]"
foreach name $inserted {
    if {[string match *_diode $name]} {
        continue
    }
    report_checks -through [get_pins $name/X] -path_delay min_max -scenes {slow fast} -format end
}

# Place, route, fill and extract the edited cells
# Unchanged cells are locked, so only new and resized cells move, and are placed again afterwards. The database is
# written before its extraction, which would drop the router's patches.
proc route_edits {edited round} {
    global block
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getName] ni $edited && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect

    # Route the touched nets again
    set touched {}
    foreach name $edited {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [lsearch -exact $touched $net] < 0} {
                lappend touched $net
            }
        }
    }
    foreach net $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "fde eco: round $round, [llength $edited] cells edited, [llength $touched] nets routed again"
    global_route -end_incremental
    set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc_$round.rpt -droute_end_iter 64 -verbose 1]
    detailed_route {*}$route_args

    # Repair antennas on the rerouted nets
    # Rerouted long nets can break the rule again, and one round has left one behind.
    for {set pass 1} {$pass <= 3 && [check_antennas]} {incr pass} {
        repair_antennas
        detailed_route {*}$route_args
    }
    check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas_$round.log

    # Fill and write
    filler_placement $::env(FDE_FILL_CELLS)
    global_connect
    check_placement
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

    # Time the new routing
    fde_extract_file $::env(RESULTS_DIR)/6_1_fill.odb $::env(OBJECTS_DIR)/6_0_eco_round$round.spef
    read_sdc $::env(FDE_SDC)
}

# Give every cell's master, to find what a repair changed
proc masters {} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        dict set found [$inst getName] [[$inst getMaster] getName]
    }
    return $found
}

route_edits [concat [dict keys $changed] $inserted $mended] 1
puts [format "fde eco: mean clk insertion %.3f ns at the slow corner after the ECO" [mean_insertion]]
fde_clock_report $::env(REPORTS_DIR)/6_0_eco_clock.txt
report_state "after round 1"

# Mend what the new routing left
# The wires of new cells are unknown while they are placed, which left 5 ps of hold behind a split clock leaf
# and 5 ps of setup at a clock gate. Up to two more rounds repair the extracted layout with small margins, with the
# moves of every setup repair, size up the drivers of SRAM inputs that the new routing took near their slew
# limit, and give a tie cell to each part of a spare tie-low net that the new extraction cuts off.
set last_spef $::env(OBJECTS_DIR)/6_0_eco_round1.spef
for {set round 2} {$round <= 3} {incr round} {
    set slow_inputs [sram_slow_inputs]
    set open_count [dict size [open_nets $last_spef]]
    set setup_met [expr {[sta::worst_slack_cmd max] >= 0}]
    set hold_met [expr {[sta::worst_slack_cmd min] >= 0}]
    if {$setup_met && $hold_met && ![llength $slow_inputs] && $open_count == 0} {
        break
    }
    remove_fillers
    global_route -start_incremental
    set before [masters]
    if {!$setup_met} {
        repair_timing -setup -setup_margin 0.03 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
            -sequence $::env(SETUP_MOVE_SEQUENCE)
    }
    if {!$hold_met} {
        repair_timing -hold -hold_margin 0.03
    }
    set edited {}
    dict for {name master} [masters] {
        if {![dict exists $before $name] || [dict get $before $name] ne $master} {
            lappend edited $name
            puts "fde eco: round $round, $name $master"
        }
    }
    foreach {pin slew} $slow_inputs {
        set iterm [driver_of $pin]
        if {$iterm eq "" || [[[$iterm getInst] getMaster] isBlock] || [[$iterm getInst] getName] in $edited} {
            continue
        }
        set master [stronger [$iterm getInst]]
        if {$master ne ""} {
            puts "fde eco: round $round, [[$iterm getInst] getName] -> $master (slew [format %.4f $slew] ns at $pin)"
            replace_cell [[$iterm getInst] getName] $master
            lappend edited [[$iterm getInst] getName]
        }
    }
    lappend edited {*}[mend_opens $last_spef]
    if {![llength $edited]} {
        puts "fde eco: round $round changed no cell"
        global_route -end_incremental
        filler_placement $::env(FDE_FILL_CELLS)
        global_connect
        break
    }
    route_edits $edited $round
    set last_spef $::env(OBJECTS_DIR)/6_0_eco_round$round.spef
    report_state "after round $round"
}

# Stop on an open net
# Sign-off would find the same open nets in its own extraction.
set left [open_nets $last_spef]
if {[dict size $left]} {
    error "fde eco: [dict size $left] nets stay open in $last_spef: [dict keys $left]"
}
foreach {pin slew} [sram_slow_inputs] {
    puts "fde eco: $pin keeps a slew of [format %.4f $slew] ns at the slow corner, within the margin of its limit"
}
fde_clock_report $::env(REPORTS_DIR)/6_0_eco_clock.txt
