# Timing repair after the clock tree

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

# Read the constraints again
# Port budgets count from the built tree's mean arrival, so the flow's constraints are read afresh.
set ::clock_tree_built 1
read_sdc $::env(FDE_SDC)
estimate_parasitics -placement

# Balance the trunk's branches
# The mean arrival moves with the delay, so the constraints are read once more.
if {[[ord::get_db_block] findInst clk_free] ne "NULL"} {
    fde_balance_clock
    read_sdc $::env(FDE_SDC)
    estimate_parasitics -placement
}
fde_clock_report $::env(REPORTS_DIR)/4_clock.txt

# Keep hold delay off the weight address pins
# The cascade decision reaches A_ADDR through the last select. Delay on the nets into the macros would slow the
# loop, so they are left untouched and hold repair works on the register-fed inputs of the select.
# Buffers that placement put between the select and the pins are held with their nets.
set macros [fde_macros]
set held {}
foreach role {weights_a weights_b} {
    foreach iterm [[dict get $macros $role] getITerms] {
        if {![string match A_ADDR* [[$iterm getMTerm] getName]]} {
            continue
        }
        set net [$iterm getNet]
        while {$net ne "NULL" && [lsearch -exact $held $net] < 0} {
            $net setDoNotTouch 1
            lappend held $net
            set driver [lindex [lmap load [$net getITerms] {expr {[$load isOutputSignal] ? $load : [continue]}}] 0]
            if {$driver eq "" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
    }
}
puts "fde cts: [llength $held] weight address nets held"

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
