# ----------------------------------------------------------------------------
# checks_macro_off_grid.tcl  One stage buffer moved off the macro grid
# ----------------------------------------------------------------------------
set moved [$block findInst u_sort.u_cell6.u_buf.u_mem]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x - 10}] $y
$moved setPlacementStatus FIRM
