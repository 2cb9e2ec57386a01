# Hold buffers of the final layout by unit
# A hold buffer is a cell that repair_timing named hold*. Each is counted against the unit of the load at the end
# of its chain, and against the SRAM pin or port that the load is, where it is one.

read_db $::env(HOLD_ODB)
set block [ord::get_db_block]

# Follow a buffer's output through further hold buffers to its loads
proc chain_loads {inst} {
    set loads {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set next [$load getInst]
            if {[string match hold* [$next getName]] || [string match */hold* [$next getName]]} {
                lappend loads {*}[chain_loads $next]
            } else {
                lappend loads [list [$next getName] [[$load getMTerm] getName] [[$next getMaster] isBlock]]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend loads [list port [$bterm getName] 0]
        }
    }
    return $loads
}

# Count the buffers and their area
set count 0
set area 0.0
set units {}
set kinds {}
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {(^|/)hold\d+$} $name]} {
        continue
    }
    incr count
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    dict incr kinds [$master getName]
    set driver_is_hold 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal] && [regexp {(^|/)hold\d+$} [[$other getInst] getName]]} {
                    set driver_is_hold 1
                }
            }
        }
    }
    if {$driver_is_hold} {
        continue
    }
    foreach load [chain_loads $inst] {
        lassign $load load_name pin is_macro
        if {$load_name eq "port"} {
            set unit "port $pin"
        } else {
            regexp {^([A-Za-z0-9_]+)} $load_name -> unit
            if {![string match u_* $unit]} {
                set unit "unnamed logic"
            }
            if {$is_macro} {
                set unit "$unit SRAM [regsub {\[.*} $pin {}]"
            }
        }
        dict incr units $unit
    }
}

# Report
puts [format "hold buffers: %d cells, %.0f um2" $count $area]
dict for {kind number} $kinds {
    puts [format "hold buffers: %-26s %5d" $kind $number]
}
foreach {unit number} [lsort -stride 2 -index 1 -integer -decreasing $units] {
    puts [format "hold buffers: loads behind them in %-36s %5d" $unit $number]
}
if {$count == 0} {
    puts "hold buffers: none found"
}
