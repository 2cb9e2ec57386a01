# Sign-off parasitics for the flow

# Capacitance scale of each corner
# Sign-off reads the slow corner at 1.12 and the fast one at 0.88 times the nominal extraction.
set ::fde_corner_scale {slow 1.12 typ 1.0 fast 0.88}
set ::fde_extract_script [file normalize [info script]]

# Give the cut resistances of the technology LEF
proc fde_cut_resistances {lef} {
    set stream [open $lef]
    set cuts {}
    set layer ""
    set type ""
    foreach line [split [read $stream] "\n"] {
        set line [string trim $line]
        if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set type ""
        } elseif {[regexp {^TYPE\s+(\S+)\s*;} $line -> word]} {
            set type $word
        } elseif {[regexp {^RESISTANCE\s+([\d.eE+-]+)\s*;} $line -> ohms] && $type eq "CUT" && $layer ne ""} {
            dict set cuts $layer $ohms
        } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
        }
    }
    close $stream
    if {![dict size $cuts]} {
        error "fde extract: no cut resistance in $lef"
    }
    return $cuts
}

# Copy a SPEF with its capacitance unit scaled
# The unit line is the only change, so every value in the copy is read as scale times its own.
proc fde_scaled_spef {source target scale} {
    set in [open $source]
    set out [open $target w]
    set found 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\*C_UNIT\s+([\d.eE+-]+)\s+(\S+)} $line -> value unit]} {
            puts $out "*C_UNIT [expr {$value * $scale}] $unit"
            set found 1
            break
        }
        puts $out $line
    }
    fcopy $in $out
    close $in
    close $out
    if {!$found} {
        error "fde extract: no *C_UNIT line in $source"
    }
}

# Extract the loaded design as sign-off does
# The kit's rules and the LEF's cut resistances give one nominal SPEF, and a copy per corner at sign-off's
# scale is written beside it (NAME_slow.spef and so on).
proc fde_extract_spef {spef} {
    set scales $::fde_corner_scale
    file mkdir [file dirname $spef]
    set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    set tech [ord::get_db_tech]
    dict for {layer ohms} [fde_cut_resistances $::env(TECH_LEF)] {
        set found [$tech findLayer $layer]
        if {$found ne "NULL"} {
            $found setResistance $ohms
        }
    }
    # A second definition in one session, as after the stock final report, is only refused.
    catch {define_process_corner -ext_model_index 0 X}
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    file delete -force $::env(DESIGN_NAME).totCap
    dict for {corner scale} $scales {
        fde_scaled_spef $spef [file rootname $spef]_$corner.spef $scale
    }
    puts "fde extract: wrote $spef and its corner copies"
}

# Read each defined corner's copy
proc fde_read_corners {spef} {
    set corners [sta::scenes]
    foreach corner $corners {
        set copy [file rootname $spef]_$corner.spef
        if {![file exists $copy]} {
            error "fde extract: no parasitics for corner $corner in $copy"
        }
        read_spef -corner $corner $copy
    }
    puts "fde extract: read [join $corners {, }] beside $spef"
}

# Extract and read every corner
# The design loaded in the session is extracted. The database is read only when none is loaded.
proc fde_extract_corners {odb spef} {
    if {[[ord::get_db] getChip] eq "NULL"} {
        read_db $odb
    }
    fde_extract_spef $spef
    fde_read_corners $spef
}

# Extract a database file in a session of its own
# Extraction drops the router's patches from the database it reads, so a session that goes on to write its
# database extracts the file it started from in a child session and reads the corner copies.
proc fde_extract_file {odb spef} {
    set job [file rootname $spef]_job.tcl
    set channel [open $job w]
    puts $channel "source $::fde_extract_script"
    puts $channel "read_db $odb"
    puts $channel "fde_extract_spef $spef"
    close $channel
    exec openroad -no_init -no_splash -threads 4 -exit $job > [file rootname $spef].log 2>@1
    fde_read_corners $spef
}
