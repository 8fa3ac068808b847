# ----------------------------------------------------------------------------
# top_place.tcl  Top global placement, legalized within the band
# ----------------------------------------------------------------------------

source flow/load.tcl
load_stage

set block [ord::get_db_block]

# ============================================================================
# Port strips
# ============================================================================
# The port strips are kept for the port buffers, which come later. Left
# open, they take band logic a lane's height away from its paths, and the
# repeaters that the placer leaves over the lanes are legalized into them.
# Hard blockages close them until the netlist is legal.
set die   [$block getDieArea]
set south [$die yMax]
set north [$die yMin]
foreach {name row column orient} $cfg(lanes) {
    set box [[$block findInst $name] getBBox]
    set south [expr {min($south, [$box yMin])}]
    set north [expr {max($north, [$box yMax])}]
}
set strips [list \
    [odb::dbBlockage_create $block [$die xMin] [$die yMin] [$die xMax] $south] \
    [odb::dbBlockage_create $block [$die xMin] $north [$die xMax] [$die yMax]]]

# ============================================================================
# Placement
# ============================================================================
global_placement -timing_driven -routability_driven -density $cfg(density)
detailed_placement

foreach strip $strips {
    odb::dbBlockage_destroy $strip
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1

write_verilog $build/$stage.v
save_stage
