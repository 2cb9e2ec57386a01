# ECO cell inside a macro halo
# Plants a deliberate test bug in the 1.1 layout: the cell added by the ECO that lies nearest to an SRAM is moved
# into that SRAM's halo, one row height clear of its edge, as an ECO placement that ignored the halo would leave it.

set odb_file build/flow/results/ihp-sg13g2/fde/eco1/6_final.odb
puts "eco_cell_halo: reading $odb_file"
read_db $odb_file
source flow/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Halo of the flow (FDE_HALO)
set halo 10.0

# Find the added cell nearest to an SRAM
set best ""
set best_gap 1e9
dict for {role macro} [fde_macros] {
    lassign [fde_box [$macro getBBox]] mx0 my0 mx1 my1
    foreach inst [$block getInsts] {
        if {![string match *eco1_* [$inst getName]]} {
            continue
        }
        lassign [fde_box [$inst getBBox]] x0 y0 x1 y1
        set gap [expr {max($mx0 - $x1, $x0 - $mx1, $my0 - $y1, $y0 - $my1)}]
        if {$gap < $best_gap} {
            set best_gap $gap
            set best [list $inst $role $macro]
        }
    }
}
if {$best eq ""} {
    error "eco_cell_halo: no cell of the ECO in $odb_file"
}
lassign $best inst role macro
lassign [fde_box [$macro getBBox]] mx0 my0 mx1 my1
lassign [fde_box [$inst getBBox]] x0 y0 x1 y1
puts [format "eco_cell_halo: %s (%s) lies %.2f um from %s" [$inst getName] [[$inst getMaster] getName] $best_gap $role]

# Put it one row height clear of the macro's nearer long edge, within the macro's span
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set x [expr {min(max($x0, $mx0), $mx1 - ($x1 - $x0))}]
if {($y0 + $y1) / 2.0 < ($my0 + $my1) / 2.0} {
    set y [expr {$my0 - 2 * $row_height}]
} else {
    set y [expr {$my1 + $row_height}]
}
$inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
lassign [fde_box [$inst getBBox]] x0 y0 x1 y1
set gap [expr {max($mx0 - $x1, $x0 - $mx1, $my0 - $y1, $y0 - $my1)}]
if {$gap <= 0 || $gap >= $halo} {
    error [format "eco_cell_halo: the moved cell lies %.2f um from %s, not inside its %.1f um halo" $gap $role $halo]
}
puts [format "eco_cell_halo: %s moved to (%.2f, %.2f) um, %.2f um from %s" [$inst getName] $x0 $y0 $gap $role]

# Write the damaged layout over the copy's own
# Delete the file first, so that a hard link into another build is never written through.
file delete $odb_file
write_db $odb_file
puts "eco_cell_halo: wrote $odb_file"
