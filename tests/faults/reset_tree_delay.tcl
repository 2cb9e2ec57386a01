# Delay cells at the root of the core reset tree
# Plants a deliberate test bug: every buffer that the core reset's test mode multiplexer drives takes the master of a
# delay cell, so the assertion reaches every clear pin later.

set odb_file build/flow/results/ihp-sg13g2/fde/base/6_final.odb
puts "reset_tree_delay: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]

# Give the cell that takes a net, other than the given one
proc loads {net} {
    set cells {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend cells [$iterm getInst]
        }
    }
    return $cells
}

# Give the cell that drives a net, or NULL
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Tell whether a net lies within three gates after a given net, buffers aside
proc follows {net source depth} {
    if {$net eq $source} {
        return 1
    }
    set cell [driver $net]
    if {$cell eq "NULL" || [string match sg13g2_sdf* [[$cell getMaster] getName]]} {
        return 0
    }
    # A buffer that placement put after the stage does not count as a gate
    set buffer [string match sg13g2_buf_* [[$cell getMaster] getName]]
    if {$depth == 0 && !$buffer} {
        return 0
    }
    set next [expr {$buffer ? $depth : $depth - 1}]
    foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [follows [$iterm getNet] $source $next]} {
            return 1
        }
    }
    return 0
}

# Find the multiplexer's output and its buffers
# Synthesis has mapped the test mode multiplexer to a mux2 cell (2.0) and to three gates (2.1). From every clear
# pin the tree's buffers are followed back to the first other cell, and the one that lies within three gates
# after the stage's output is the multiplexer's output. On layout-2.1-10 placement put two buffers after the stage.
set stage [$block findInst {u_reset_core.stage2$_DFF_P_}]
if {$stage eq "NULL"} {
    error "reset_tree_delay: no u_reset_core.stage2"
}
set stage_net [[$stage findITerm Q] getNet]
set roots {}
foreach inst [$block getInsts] {
    set clear [$inst findITerm RESET_B]
    if {$clear eq "NULL" || [$clear getNet] eq "NULL"} {
        continue
    }
    set net [$clear getNet]
    set cell [driver $net]
    while {$cell ne "NULL" && [string match sg13g2_buf_* [[$cell getMaster] getName]]} {
        set net [[$cell findITerm A] getNet]
        set cell [driver $net]
    }
    if {$cell ne "NULL" && [lsearch -exact $roots $net] < 0} {
        lappend roots $net
    }
}
set mux_net ""
foreach net $roots {
    if {[follows $net $stage_net 3]} {
        set mux_net $net
    }
}
if {$mux_net eq ""} {
    error "reset_tree_delay: no clear tree within three gates after u_reset_core.stage2"
}
puts "reset_tree_delay: the multiplexer drives [$mux_net getName]"
set buffers {}
foreach cell [loads $mux_net] {
    if {[string match sg13g2_buf_* [[$cell getMaster] getName]]} {
        lappend buffers $cell
    }
}
if {[llength $buffers] == 0} {
    error "reset_tree_delay: no buffer behind the reset multiplexer"
}

# Swap each buffer's master for the delay cell, which fits in its place
set_routing_layers -signal Metal2-Metal5
global_route -start_incremental
set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set nets {}
foreach buffer $buffers {
    set old [[$buffer getMaster] getName]
    if {![$buffer swapMaster $delay_cell]} {
        error "reset_tree_delay: [$buffer getName] cannot take the delay cell"
    }
    puts "reset_tree_delay: [$buffer getName] changed from $old to sg13g2_dlygate4sd3_1"
    foreach name {A X} {
        set net [[$buffer findITerm $name] getNet]
        dict set nets [$net getName] $net
    }
}

# Remove the wires of the touched nets once each, since the buffers share their input net
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts "reset_tree_delay: routing $name again"
}

# Route the touched nets again
global_route -end_incremental
detailed_route -droute_end_iter 64

write_db $odb_file
puts "reset_tree_delay: wrote $odb_file"
