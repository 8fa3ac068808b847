# ----------------------------------------------------------------------------
# checks_macro_overlap.tcl  One run store bank moved onto the other
# ----------------------------------------------------------------------------
set moved [$block findInst u_store.u_bank0.u_mem]
set fixed [[$block findInst u_store.u_bank1.u_mem] getBBox]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[$fixed xMin] - 1080}] [$fixed yMin]
$moved setPlacementStatus FIRM
