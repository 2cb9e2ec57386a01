# Common procedures for the fde flow scripts

# Find one macro by master and instance name
proc fde_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "fde: [llength $found] instances of $master match $pattern"
    }
    return [lindex $found 0]
}

# Find every SRAM by its role
proc fde_macros {} {
    set 256x16 RM_IHPSG13_1P_256x16_c2_bm_bist
    set 512x64 RM_IHPSG13_1P_512x64_c2_bm_bist
    set 64x64 RM_IHPSG13_1P_64x64_c2_bm_bist
    return [dict create \
        line [fde_macro $256x16 {(^|[./])u_line[./]u_macro$}] \
        lines [fde_macro $512x64 {(^|[./])u_lines[./]u_macro$}] \
        feature_a [fde_macro $512x64 {(^|[./])u_feature_a[./]u_macro$}] \
        feature_b [fde_macro $512x64 {(^|[./])u_feature_b[./]u_macro$}] \
        weights_a [fde_macro $64x64 {(^|[./])u_weights_a[./]u_macro$}] \
        weights_b [fde_macro $64x64 {(^|[./])u_weights_b[./]u_macro$}] \
        scores [fde_macro $512x64 {(^|[./])u_scores[./]u_macro$}]]
}

# Give a box in microns
proc fde_box {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Trace a clock pin back to its port
# Clock gates pass the clock from GCLK to CLK, and buffers and inverters from their output to A.
proc fde_clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {gcp_} $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# Tell a synchronizer's first stage by its name
proc fde_first_stage {inst} {
    return [regexp {(^|[./])u_(sync|reset)_\w+[./]stage1\M} [$inst getName]]
}
