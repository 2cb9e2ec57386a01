# Abstract and netlists

set views_dir $::env(VIEWS_DIR)
if {![file exists $::env(VIEWS_ODB)]} {
    error "views: no database at $::env(VIEWS_ODB)"
}
read_db $::env(VIEWS_ODB)
puts "views: layout views from $::env(VIEWS_ODB)"

# Write the abstract
# Every layer that the block uses is blocked over the whole block, apart from its pins.
write_abstract_lef -bloat_occupied_layers $views_dir/fde.lef
puts "views: wrote $views_dir/fde.lef"

# Check the supply pins and TopMetal2
# The supplies must be pins on TopMetal1 alone, and TopMetal2 stays free for the top level.
set input [open $views_dir/fde.lef]
set lef [read $input]
close $input
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {![regexp "\n  PIN $name\n(.*?)\n  END $name\n" $lef -> body]} {
        error "views: supply $name is no pin of fde.lef"
    }
    set layers [lsort -unique [regexp -all -inline {LAYER \S+} $body]]
    if {$layers ne [list "LAYER TopMetal1"]} {
        error "views: supply $name of fde.lef lies on [lmap layer $layers {lindex $layer 1}]"
    }
    puts "views: supply $name is a pin on TopMetal1 with [regexp -all {\mRECT\M} $body] shapes"
}
if {[string first TopMetal2 $lef] >= 0} {
    error "views: fde.lef uses TopMetal2"
}

# Find the cells without a signal pin
# Fill cells carry no logic, so they stay out of the netlist without supplies.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}

# Write the netlists
write_verilog -remove_cells $physical $views_dir/fde.v
write_verilog -include_pwr_gnd $views_dir/fde_power.v
puts "views: wrote $views_dir/fde.v without [llength $physical] physical cells and $views_dir/fde_power.v with supplies"
