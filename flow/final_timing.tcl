# Final timing at the sign-off corners

source [file join [file dirname [info script]] extract.tcl]

# Give the worst line of a limit report
# Returns pin, limit, value and slack, or an error when the report has no such line.
proc fde_worst_limit {check corner} {
    set text [sta::redirect_string_begin]
    report_check_types -$check -scenes $corner -no_line_splits -digits 6
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+([\d.eE+-]+)\s+([\d.eE+-]+)\s+([\d.eE+-]+)\s+\((MET|VIOLATED)\)} $line \
                -> pin limit value slack]} {
            return [list $pin $limit $value $slack]
        }
    }
    error "fde final: no $check line for corner $corner"
}

# Give the worst slack of one side at a corner
proc fde_worst_slack {side corner} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "fde final: no $side path at corner $corner"
    }
    return $worst
}

# Time one mode at every corner
# The session reads the layout, each corner's parasitics and the mode's constraints as sign-off does, with the
# parasitics read again after the constraints, since the port budgets ask for clock arrivals while they load.
proc fde_time_mode {mode odb spef} {
    define_corners slow typ fast
    foreach corner {slow typ fast} {
        foreach file $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $file
        }
    }
    read_db $odb
    fde_read_corners $spef

    set ::SIGNOFF_MODE $mode
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    set constraints [file dirname $::env(FDE_SDC)]
    read_sdc [file join $constraints $mode.sdc]
    read_sdc $::env(FDE_SDC)
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    fde_read_corners $spef

    set_cmd_units -time ns -capacitance fF
    foreach corner {slow typ fast} {
        set setup [fde_worst_slack max $corner]
        set hold [fde_worst_slack min $corner]
        lassign [fde_worst_limit max_slew $corner] slew_pin slew_limit slew slew_slack
        lassign [fde_worst_limit max_capacitance $corner] cap_pin cap_limit cap cap_slack
        puts [format "fde final: %s %s setup %.3f hold %.3f slew %.3f %s %.3f/%.3f cap %.1f %s %.1f/%.1f" \
            $mode $corner $setup $hold $slew_slack $slew_pin $slew $slew_limit $cap_slack $cap_pin $cap $cap_limit]
    }
}

# Extract the final layout and time both modes
proc fde_final_timing {} {
    # Extract the final layout
    # The stock report reads one nominal SPEF for every corner. This one writes sign-off's scaled copies instead.
    if {[[ord::get_db] getChip] eq "NULL"} {
        read_db $::env(RESULTS_DIR)/6_final.odb
    }
    set spef [file join $::env(OBJECTS_DIR) 6_final_timing.spef]
    fde_extract_spef $spef

    # Time each mode in a session of its own
    # Sign-off reads one mode per session, and the stock session holds neither the typical corner nor the mode's
    # constraints, so both modes run as child sessions side by side.
    set script [file normalize [info script]]
    set ::env(FDE_TIMING_ODB) $::env(RESULTS_DIR)/6_final.odb
    set ::env(FDE_TIMING_SPEF) $spef
    set jobs {}
    foreach mode {func shift} {
        set log [file join $::env(LOG_DIR) 6_final_timing_$mode.log]
        lappend jobs "FDE_TIMING_MODE=$mode openroad -no_init -no_splash -threads 3 -exit $script > $log 2>&1 &"
        lappend jobs "pids=\"\$pids \$!\""
    }
    lappend jobs {status=0; for pid in $pids; do wait $pid || status=1; done; exit $status}
    if {[catch {exec sh -c [join $jobs "\n"]} message]} {
        error "fde final: a timing session failed, see [file join $::env(LOG_DIR) 6_final_timing_*.log]"
    }

    # Collect the figures
    set report [open [file join $::env(REPORTS_DIR) 6_final_timing.txt] w]
    foreach mode {func shift} {
        set stream [open [file join $::env(LOG_DIR) 6_final_timing_$mode.log]]
        set lines [lsearch -all -inline -regexp [split [read $stream] "\n"] {^fde final: }]
        close $stream
        if {[llength $lines] != 3} {
            error "fde final: [llength $lines] of 3 corner lines for mode $mode"
        }
        foreach line $lines {
            puts $line
            puts $report $line
        }
    }
    close $report
}

if {[info exists ::env(FDE_TIMING_MODE)]} {
    fde_time_mode $::env(FDE_TIMING_MODE) $::env(FDE_TIMING_ODB) $::env(FDE_TIMING_SPEF)
} else {
    fde_final_timing
}
