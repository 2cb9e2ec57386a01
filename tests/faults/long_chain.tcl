# Long scan chain
# Plants a deliberate test bug: flops from the head of chain 1 move to the end of chain 0, which then holds 601.

set odb_file build/flow/results/ihp-sg13g2/fde/base/6_final.odb
set length 601
puts "long_chain: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]

# Find the scan inputs that a net reaches through buffers and delay cells
proc scan_inputs {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $iterm
            } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

# List the scan inputs of a chain in shift order
proc chain {index} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
    set inputs {}
    while {[llength $inputs] < 4000} {
        set next [scan_inputs $net]
        if {[llength $next] != 1} {
            break
        }
        lappend inputs [lindex $next 0]
        set net [[[[lindex $next 0] getInst] findITerm Q] getNet]
    }
    return $inputs
}

# Pick the flops to move
set first [chain 0]
set second [chain 1]
set moved [expr {$length - [llength $first]}]
puts "long_chain: chain 0 holds [llength $first] flops, chain 1 [llength $second], moving $moved"
if {$moved < 1 || $moved >= [llength $second]} {
    error "long_chain: chain 1 cannot give $moved flops"
}
set head [lindex $second 0]
set head_net [$head getNet]
set cut [lindex $second $moved]
set cut_net [$cut getNet]
set tail_net [[[[lindex $first end] getInst] findITerm Q] getNet]

# Hang the head of chain 1 on the end of chain 0
$head disconnect
$head connect $tail_net

# Start chain 1 at the first flop left
$cut disconnect
$cut connect $head_net

# Take scan_out[0] from the last flop moved
set port [$block findBTerm "scan_out\[0\]"]
$port disconnect
$port connect $cut_net
puts "long_chain: chain 0 now ends at [[[lindex $second [expr {$moved - 1}]] getInst] getName]"

write_db $odb_file
puts "long_chain: wrote $odb_file"
