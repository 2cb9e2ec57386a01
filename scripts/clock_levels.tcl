# Clock tree cells and sinks by level

set odb $::env(POWER_ODB)
set out $::env(POWER_TREE)
set root $::env(POWER_CLOCK)
read_db $odb
set block [ord::get_db_block]
set net [$block findNet $root]
if {$net eq "NULL"} {
    puts "Error: no net $root in $odb"
    exit 1
}

# Walk from the clock port through buffers, inverters and gates
set table [open $out w]
puts $table "kind\tinstance\tcell\tlevel\tgate\tnet\toutput"
set queue [list [list $net 0 "-"]]
set cells 0
set sinks 0
while {[llength $queue]} {
    lassign [lindex $queue 0] net level gate
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|slgcp|dlygate)} $master]} {
            set below $gate
            if {[string match sg13g2_slgcp* $master]} { set below [$inst getName] }
            set driven "-"
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set driven [[$output getNet] getName]
                    lappend queue [list [$output getNet] [expr {$level + 1}] $below]
                }
            }
            puts $table "cell\t[$inst getName]\t$master\t[expr {$level + 1}]\t$gate\t[$net getName]\t$driven"
            incr cells
        } else {
            puts $table "sink\t[$inst getName]\t$master\t$level\t$gate\t[$net getName]\t[[$iterm getMTerm] getName]"
            incr sinks
        }
    }
}
close $table
puts "TREE $cells cells $sinks sinks"
