# eco_cell_moved.tcl : one filler moved by a site during the ECO
# expect: 1 cells added, removed, moved or resized

# The first filler cell of the layout, so that the case serves either level
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        set filler $inst
        break
    }
}
lassign [$filler getLocation] x y
$filler setLocation [expr {$x + 54}] $y
