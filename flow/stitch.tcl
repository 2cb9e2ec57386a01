# Scan chain stitching

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set chain_limit 600

# Count the chains by their scan_in ports
set chains 0
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
        incr chains
    }
}
if {$chains < 2} {
    error "fde stitch: $chains scan_in ports, expected one chain a port and at least two"
}
puts "fde stitch: $chains chains of at most $chain_limit flops"

# Sort the scan flops by clock
set domains [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
        continue
    }
    set root [fde_clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
        error "fde stitch: no clock port reaches [$inst getName]"
    }
    dict lappend domains $root $inst
}
dict for {root flops} $domains {
    puts "fde stitch: [llength $flops] flops on $root"
}

# Share the chains between the clocks
# The last chain is pclk's and clk takes the rest, as the constraints time them, so no chain mixes clocks.
set pclk_flops [expr {[dict exists $domains pclk] ? [dict get $domains pclk] : {}}]
set clk_flops [expr {[dict exists $domains clk] ? [dict get $domains clk] : {}}]
if {[dict size $domains] != 2 || [llength $clk_flops] == 0 || [llength $pclk_flops] == 0} {
    error "fde stitch: expected flops on clk and pclk, found [dict keys $domains]"
}
set clk_chains [expr {$chains - 1}]

# Stitch longer chains than the limit rather than stop, so that placement and timing still go on. The floorplan
# check fails each chain over the limit.
if {[llength $clk_flops] > $clk_chains * $chain_limit} {
    puts "fde stitch: WARNING [llength $clk_flops] clk flops exceed $clk_chains chains of $chain_limit"
}
if {[llength $pclk_flops] > $chain_limit} {
    puts "fde stitch: WARNING [llength $pclk_flops] pclk flops exceed one chain of $chain_limit"
}

# Order one domain into chains
# The domain is cut into horizontal stripes of equal count, one a chain, and each chain runs west to east from
# scan_in on the west edge to scan_out on the east edge.
proc order_chains {flops count} {
    set placed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend placed [list $inst $x $y]
    }
    set placed [lsort -integer -index 2 $placed]
    set result {}
    set total [llength $placed]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set stripe [lsort -integer -index 1 [lrange $placed $first $last]]
        set members {}
        foreach entry $stripe {
            lappend members [lindex $entry 0]
        }
        lappend result $members
    }
    return $result
}

# Keep a synchronizer's first stage off the end of a chain
# Its output would reach scan_out, and the crossing check allows it no load but the second stage.
proc fix_end {members} {
    set index [expr {[llength $members] - 1}]
    while {$index > 0 && [fde_first_stage [lindex $members $index]]} {
        incr index -1
    }
    if {$index == 0} {
        error "fde stitch: a chain holds only synchronizer first stages"
    }
    set tail [lindex $members $index]
    set members [lreplace $members $index $index]
    lappend members $tail
    return $members
}

set ordered [order_chains $clk_flops $clk_chains]
lappend ordered {*}[order_chains $pclk_flops 1]

# Find or make the net on a port
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "fde stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Stitch each chain from scan_in to scan_out
set enable [port_net $block scan_en]
set index 0
foreach members $ordered {
    set members [fix_end $members]
    set previous [port_net $block "scan_in\[$index\]"]
    foreach inst $members {
        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect $enable
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_$index\_[$inst getId]"]
            $output connect $previous
        }
    }

    # Move scan_out off its tie cell and onto the last flop
    set port [$block findBTerm "scan_out\[$index\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set ties {}
        set loads 0
        foreach iterm [$old getITerms] {
            if {[regexp {^sg13g2_tie} [[[$iterm getInst] getMaster] getName]]} {
                lappend ties [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach tie $ties {
                odb::dbInst_destroy $tie
            }
            odb::dbNet_destroy $old
        }
    }

    set clock [fde_clock_root [[lindex $members 0] findITerm CLK]]
    puts "fde stitch: chain $index on $clock, [llength $members] flops, [[lindex $members 0] getName] to [[lindex $members end] getName]"
    incr index
}
