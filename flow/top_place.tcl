# ----------------------------------------------------------------------------
# top_place.tcl  Top global placement, legalized within the band
# ----------------------------------------------------------------------------

source flow/load.tcl
load_stage

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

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
set blockages [list \
    [odb::dbBlockage_create $block [$die xMin] [$die yMin] [$die xMax] $south] \
    [odb::dbBlockage_create $block [$die xMin] $north [$die xMax] [$die yMax]]]

# ============================================================================
# Corridor keep-out
# ============================================================================
# The corridor under the named memories is closed to global placement, so
# that the logic which combines their searches stays in the channels beside
# them, off the pass-through bus. The bus's repeaters may go there later.
set lane_top [$die yMin]
foreach {name row column orient} $cfg(lanes) {
    if {$row eq "south"} {
        set lane_top [expr {max($lane_top, [[[$block findInst $name] getBBox] yMax])}]
    }
}
foreach pattern $cfg(corridor_keepout) {
    set found [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] $pattern]
    if {[llength $found] != 1} {
        error "place: $pattern matches [llength $found] instances"
    }
    set box [[$block findInst [lindex $found 0]] getBBox]
    lappend blockages [odb::dbBlockage_create $block [$box xMin] $lane_top [$box xMax] [$box yMin]]
    puts [format "place: corridor closed under %s from x %.3f to %.3f um" [lindex $found 0] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}

# ============================================================================
# Placement
# ============================================================================
# Placement weights nets by timing but leaves the netlist alone. Its own
# buffering put 11,499 buffers on the first placement (release 1.0), most
# of which the repairs after it took out again.
global_placement -timing_driven -routability_driven -density $cfg(density) \
    -keep_resize_below_overflow 0
detailed_placement

foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1

write_verilog $build/$stage.v
save_stage
