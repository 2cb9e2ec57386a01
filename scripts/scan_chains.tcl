# Scan chain trace and netlist of a layout

set odb_file $::env(SCAN_ODB)
set out_dir $::env(SCAN_OUT)

puts "scan: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]

# Follow a net through buffers, delay cells and inverters to its scan inputs and ports
# Each load comes with the number of inverters passed on the way.
proc scan_loads {net} {
    set loads {}
    set ports {}
    set pending [list [list $net 0]]
    set seen 0
    while {[llength $pending] > 0 && $seen < 256} {
        lassign [lindex $pending 0] net inversions
        set pending [lrange $pending 1 end]
        incr seen
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [list [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend loads [list $inst $inversions]
                continue
            } elseif {[regexp {^sg13g2_(buf|dlygate|dlygate4sd\d|clkbuf)_?} $master]} {
                set step 0
            } elseif {[regexp {^sg13g2_(inv|clkinv)_} $master]} {
                set step 1
            } else {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] [expr {$inversions + $step}]]
                }
            }
        }
    }
    return [list $loads $ports]
}

# Trace each chain from scan_in to scan_out
set table [open $out_dir/chains.tsv w]
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
        if {[regexp {^spare_} [$inst getName]]} {
            incr spare_flops
        } else {
            incr scan_flops
        }
    }
}
set chains 0
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
        incr chains
    }
}
puts "scan: $chains scan_in ports"
set chained 0
set members [dict create]
for {set index 0} {$index < $chains} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        puts "scan: chain $index has no net on scan_in\[$index\]"
        puts $table "$index\t-1\t0"
        continue
    }
    set net [$port getNet]
    set length 0
    set inversions 0
    set end ""
    while {$length <= 4000} {
        lassign [scan_loads $net] loads ports
        set out_port [lsearch -exact -inline -index 0 $ports "scan_out\[$index\]"]
        if {$out_port ne ""} {
            if {[llength $loads] == 0} {
                lassign $out_port end step
                incr inversions $step
            }
            break
        }
        if {[llength $loads] != 1} {
            break
        }
        lassign [lindex $loads 0] flop step
        dict lappend members $index $flop
        incr length
        incr inversions $step
        set net [[$flop findITerm Q] getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    if {$end ne "scan_out\[$index\]"} {
        puts "scan: chain $index does not trace from scan_in\[$index\] to scan_out\[$index\] (stopped after $length flops at [expr {$end eq {} ? {a fork or an open} : $end}])"
        puts $table "$index\t-1\t0"
        continue
    }
    puts $table "$index\t$length\t[expr {$inversions % 2}]"
    puts "scan: chain $index traced, $length flops, [expr {$inversions % 2 ? {inverting} : {not inverting}}]"
    incr chained $length
}
close $table
puts "scan: $chained of $scan_flops scan flops on the traced chains, $spare_flops spare flops off them"

# Break one chain on request
# SCAN_BREAK names a chain whose middle flop takes its scan enable from pix_tvalid, which the bench holds low. The
# trace cannot see this defect, so only the shift can catch it.
if {[info exists ::env(SCAN_BREAK)] && $::env(SCAN_BREAK) ne ""} {
    set broken $::env(SCAN_BREAK)
    if {![dict exists $members $broken]} {
        error "scan: chain $broken has no traced flops to break"
    }
    set flops [dict get $members $broken]
    set flop [lindex $flops [expr {[llength $flops] / 2}]]
    set enable [$flop findITerm SCE]
    $enable disconnect
    $enable connect [[$block findBTerm pix_tvalid] getNet]
    puts "scan: chain $broken broken, scan enable of [$flop getName] moved to pix_tvalid"
}

# Write the netlist for simulation
write_verilog $out_dir/fde.v
puts "scan: wrote $out_dir/fde.v"
