# Supply shapes and via cuts of a layout

read_db $::env(GRID_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set table [open $::env(GRID_OUT) w]

proc microns {args} {
    lmap value $args {format %.4f [expr {$value / double($::dbu)}]}
}

proc shape {net layer box} {
    puts $::table [join [list shape $net [$layer getName] {*}[microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] \t]
}

foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    puts $table "net\t$name\t[$net getSigType]"

    # Write straps, rails and via enclosures, and each via's cuts
    set vias 0
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                shape $name [$box getTechLayer] $box
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            lassign [$box getViaXY] x y
            set cuts {}
            foreach via_box [$via getBoxes] {
                set layer [$via_box getTechLayer]
                set corners [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                    [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
                if {[$layer getRoutingLevel] == 0} {
                    lappend cuts [list [$layer getName] {*}[microns {*}$corners]]
                } else {
                    puts $table [join [list shape $name [$layer getName] {*}[microns {*}$corners]] \t]
                }
            }
            foreach cut $cuts {
                puts $table [join [list cut $name $vias {*}$cut] \t]
            }
            incr vias
        }
    }

    # Write the block pins, which the sign-off run turns into wires
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[$box getTechLayer] ne "NULL"} {
                    shape $name [$box getTechLayer] $box
                }
            }
        }
    }

    # Write the supply pins of cells and macros
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$inst isPlaced]} {
            continue
        }
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {[$layer getRoutingLevel] > 0} {
                shape $name $layer $rect
            }
        }
    }
    puts "power_grid_em: $name written, $vias vias"
}
close $table
