# Timing repair after the clock tree

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

# Read the constraints again
# Port budgets count from the built tree's mean arrival, so the flow's constraints are read afresh.
set ::clock_tree_built 1
read_sdc $::env(FDE_SDC)
estimate_parasitics -placement

# Split clock nets over the fanout limit
# Liberty's limit of 8 binds the clock too, and the builder gave a tree root 16 leaves (clkbuf_0_pclk). The loads
# beyond the first 8, taken from west to east, move to a copy of the driver placed beside it.
set block [ord::get_db_block]
set split 0
set nets [$block getNets]
while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lassign [$iterm getAvgXY] ok x y
            lappend loads [list $x $iterm]
        }
    }
    if {$driver eq "" || [llength $loads] <= 8 || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set inst [$driver getInst]
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split"]
    lassign [$inst getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    set copy_net [odb::dbNet_create $block "[$net getName]_split"]
    $copy_net setSigType CLOCK
    [$copy findITerm X] connect $copy_net
    foreach load [lrange [lsort -integer -index 0 $loads] 8 end] {
        set iterm [lindex $load 1]
        $iterm disconnect
        $iterm connect $copy_net
    }
    lappend nets [[$inst findITerm A] getNet] $copy_net
    incr split
}
puts "fde cts: $split clock nets split to 8 loads"
estimate_parasitics -placement

# Report insertion delay and skew by branch
fde_clock_report $::env(REPORTS_DIR)/4_clock.txt

# Keep hold delay off the scoring loop
# The cascade's decision reaches A_ADDR of the weight SRAMs through the address select. Hold repair put a
# 0.65 ns delay cell between two gates of that select, so every net in the fan-in of A_ADDR that carries the
# loop is held. Loop nets are told by their setup slack, which is about 2 ns on the loop and over 4 ns on the
# register-fed select inputs, where hold repair is free to add delay.
set loop_slack_limit 3.5
set macros [fde_macros]
set visited {}
set held 0
set queue {}
foreach role {weights_a weights_b} {
    foreach iterm [[dict get $macros $role] getITerms] {
        if {[string match A_ADDR* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
        }
    }
}
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $visited [$net getName]]} {
        continue
    }
    dict set visited [$net getName] 1
    set driver ""
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
            set driver $candidate
        }
    }
    if {$driver eq ""} {
        continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(sdf|df|dl|tie)} [$master getName]]} {
        continue
    }
    set slack [get_property [get_pins [$inst getName]/[[$driver getMTerm] getName]] slack_max]
    if {$slack eq "INF" || $slack > $loop_slack_limit} {
        continue
    }
    $net setDoNotTouch 1
    incr held
    foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend queue [$input getNet]
        }
    }
}
puts "fde cts: $held loop nets into the weight addresses held"

# Strengthen the reset synchronizers' second stage
# It drives the test mode multiplexer in front of the reset tree and the gates that hold the stream ports low. As
# sg13g2_sdfrbpq_1 on layout-2.1-6 it drove 0.142 pF with 0.738 ns of slew, which delayed every clear by about
# 0.4 ns and left a weight SRAM's select 0.109 ns late in the reset assertion check. The flow's own timing leaves
# the clear arcs off, so no repair sees it.
foreach name {u_reset_core.stage2$_DFF_P_ u_reset_periph.stage2$_DFF_P_} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "fde cts: no $name"
    }
    set master [[$inst getMaster] getName]
    if {![regsub {_1$} $master _2 stronger]} {
        error "fde cts: $name is $master, which has no _2 size named here"
    }
    puts "fde cts: $name $master -> $stronger"
    replace_cell $name $stronger
}
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
