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
