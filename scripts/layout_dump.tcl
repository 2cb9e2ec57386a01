# Instances and nets of a database

read_db $::env(DUMP_ODB)
set block [ord::get_db_block]
set out [open $::env(DUMP_FILE) w]
puts $out "dbu\t[$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $out [join [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \t]

# Write the placed cells and their pins
# Fill cells are left out. Each pin line carries its net, so that nets can be read from the cells alone.
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set box [$inst getBBox]
    puts $out [join [list inst [$inst getName] [$master getName] [$master isBlock] [$inst getOrient] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        puts $out [join [list pin [$inst getName] [[$iterm getMTerm] getName] [$iterm getIoType] \
            [$net getName] [$net getSigType]] \t]
    }
    incr cells
}
close $out
puts "layout dump: $cells cells from $::env(DUMP_ODB) to $::env(DUMP_FILE)"
