# Layout and libraries of one corner or several

set corners $::env(VIEWS_CORNER)
set views_dir $::env(VIEWS_DIR)

# Read the layout
if {![file exists $::env(VIEWS_ODB)]} {
    error "views: no database at $::env(VIEWS_ODB)"
}
read_db $::env(VIEWS_ODB)
puts "views: [join $corners {, }] from $::env(VIEWS_ODB)"

# Find the SRAM macros
set macros {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock]} {
            lappend macros [$master getName]
        }
    }
}

# Read the cell and SRAM libraries
# The kit has no SRAM view at -40 C, so the fast corner takes the -55 C one, as the flow does. A session of one
# corner keeps its list for the model check.
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set liberty_files [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib]
    set sram_corner [string map {m40C m55C} $corner]
    foreach macro $macros {
        lappend liberty_files $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_corner.lib
    }
    foreach file $liberty_files {
        if {[llength $corners] > 1} {
            read_liberty -corner $corner $file
        } else {
            read_liberty $file
        }
    }
}

# Count the routed nets
proc routed_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            incr count
        }
    }
    return $count
}

# Read each corner's parasitics, or estimate them from placement
proc load_corner_parasitics {} {
    if {$::env(VIEWS_PARASITICS) eq "extract" && [llength $::corners] > 1} {
        foreach corner $::corners {
            read_spef -corner $corner $::views_dir/fde_$corner.spef
        }
    } elseif {$::env(VIEWS_PARASITICS) eq "extract"} {
        read_spef $::views_dir/fde_$::corner.spef
    } else {
        source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
        estimate_parasitics -placement
        puts "views: parasitics estimated from placement, not extracted"
    }
}

# Read the constraints of a mode with the clocks propagated
# The commands named in drop are left out of a copy written next to the views, and their lines are kept in
# views_dropped.
proc read_mode_constraints {mode files {drop {}}} {
    set ::views_dropped {}
    set ::SIGNOFF_MODE $mode
    set ::clock_tree_built 1
    foreach file $files {
        if {[llength $drop] > 0} {
            set input [open $file]
            set kept {}
            set count [llength $::views_dropped]
            foreach line [split [read $input] "\n"] {
                if {[lindex [regexp -inline {^\s*(\w+)} $line] 1] in $drop} {
                    lappend ::views_dropped $line
                } else {
                    lappend kept $line
                }
            }
            close $input
            foreach command $drop {
                if {[regexp "\\m$command\\M" [join $kept "\n"]]} {
                    error "views: $file has $command in a form that the copy can't leave out"
                }
            }
            set copy $::views_dir/work/[file rootname [file tail $file]]_${mode}_$::corner.sdc
            set output [open $copy w]
            puts $output "# Copy of $file without [join $drop {, }], written by flow/views_load.tcl"
            puts -nonewline $output [join $kept "\n"]
            close $output
            puts "views: $file read as $copy, [expr {[llength $::views_dropped] - $count}] lines left out"
            set file $copy
        }
        source $file
    }
    set_propagated_clock [all_clocks]
}
