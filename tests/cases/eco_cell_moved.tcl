# eco_cell_moved.tcl : one filler moved by a site during the ECO
# expect: 1 cells added, removed, moved or resized

set filler [[ord::get_db_block] findInst FILLER_0_1013]
lassign [$filler getLocation] x y
$filler setLocation [expr {$x + 54}] $y
