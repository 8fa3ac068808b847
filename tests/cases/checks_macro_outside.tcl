# ----------------------------------------------------------------------------
# checks_macro_outside.tcl  One run store bank pushed past the core edge
# ----------------------------------------------------------------------------
set moved [$block findInst u_store.u_bank1.u_mem]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 5400}] $y
$moved setPlacementStatus FIRM
