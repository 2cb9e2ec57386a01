# Rails fed from their west ends
# Plants a deliberate test bug: every rail loses the Via1 cuts of its stacks but the westernmost.

set odb_file build/flow/results/ihp-sg13g2/fde/base/6_final.odb
puts "rail_vias: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]

foreach name {VDD VSS} {
    set net [$block findNet $name]

    # Collect the rails and the Via1 cuts of the stacks on them
    set rails {}
    set cuts {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                if {[$box getWireShapeType] eq "FOLLOWPIN"} {
                    lappend rails $box
                }
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            if {[[$via getBottomLayer] getName] eq "Metal1"} {
                lappend cuts [list {*}[$box getViaXY] $box]
            }
        }
    }

    # Keep the westernmost cut of each rail
    set removed 0
    foreach rail $rails {
        set on {}
        foreach cut $cuts {
            lassign $cut x y
            if {$x >= [$rail xMin] && $x <= [$rail xMax] && $y >= [$rail yMin] && $y <= [$rail yMax]} {
                lappend on $cut
            }
        }
        foreach cut [lrange [lsort -integer -index 0 $on] 1 end] {
            odb::dbSBox_destroy [lindex $cut 2]
            incr removed
        }
    }
    puts "rail_vias: $name keeps [expr {[llength $cuts] - $removed}] of [llength $cuts] Via1 arrays on [llength $rails] rails"
}

write_db $odb_file
puts "rail_vias: wrote $odb_file"
