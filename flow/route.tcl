# Global routing setup

source [file join [file dirname [info script]] setup.tcl]
source $::env(FASTROUTE_TCL)

# Repair with margins
# Sign-off reads the routed wires at 1.12 times their nominal capacitance at the slow corner, and the SRAM data
# inputs at the typical corner too, where their limit is 0.48 ns. With 30% of slew margin they still reached
# 0.63 ns there, behind the smallest buffer that fanout repair had put in front of five pins and their diodes.
# Hold at the fast corner came out 0.03 ns short with 0.05 ns of margin.
set ::env(SLEW_MARGIN) 50
set ::env(CAP_MARGIN) 30
set ::env(HOLD_SLACK_MARGIN) 0.1
set_dont_use sg13g2_buf_1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

# Tell a net that a tie cell drives
proc tied {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Put one diode on a net beside a point
proc add_diode {net x y} {
    upvar block block diode diode count count
    set inst [odb::dbInst_create $block $diode "fde_antenna_$count"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    # Held nets take the diode too, and stay held
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm A] connect $net
    $net setDoNotTouch $held
    incr count
}

# Protect the SRAM pins
# The macros' abstracts carry no antenna values, so the router's check passes nets that break the rule in the
# layout. Every driven input gets a diode beside its pin, and every gate that an output drives gets one beside
# the gate. Tied inputs and the clock need none.
set count 0
dict for {role macro} [fde_macros] {
    set bottom [expr {[$macro getOrient] eq "R0"}]
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [tied $net]} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] ok x y
            set y [expr {$bottom ? [$box yMin] - 12 * $dbu : [$box yMax] + 12 * $dbu}]
            add_diode $net $x $y
            continue
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                set inst_box [[$load getInst] getBBox]
                add_diode $net [$inst_box xMax] [$inst_box yMin]
            }
        }
    }
}
puts "fde route: $count diodes on SRAM nets"

# Legalize the diodes
global_connect
detailed_placement
check_placement -verbose

# Route the tree's delay nets without non-default rules
# The maze router stopped on a delay net of the tree with the builder's rule (GRT-0183, heap underflow, on
# delaynet_60_clk in the first 2.0 run). With the rule off every clock net the latest clock pin routed at 2.811 ns
# against the limit of 2.7, so only the delay nets lose it.
set cleared 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [string match delaynet_* [$net getName]]} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
puts "fde route: non-default rules taken off $cleared nets"
