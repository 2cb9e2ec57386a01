# Scan chain walk for the scan faults

# List the flops of a chain in shift order, following each Q through buffers, delay cells and inverters
proc chain_flops {block index} {
    set flops {}
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    while {[llength $flops] < 4000} {
        set found {}
        set pending [list $net]
        set seen 0
        while {[llength $pending] > 0 && $seen < 256} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            incr seen
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    lappend found $inst
                } elseif {[regexp {^sg13g2_(buf|dlygate|clkbuf|inv|clkinv)} [[$inst getMaster] getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend pending [$output getNet]
                        }
                    }
                }
            }
        }
        if {[llength $found] != 1} {
            break
        }
        set flop [lindex $found 0]
        lappend flops $flop
        set net [[$flop findITerm Q] getNet]
    }
    return $flops
}

# Write the damaged layout over the copy's own
# Delete the file first, so that a hard link into another build is never written through.
proc replace_db {odb_file tag} {
    file delete $odb_file
    write_db $odb_file
    puts "$tag: wrote $odb_file"
}
