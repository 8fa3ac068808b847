# ----------------------------------------------------------------------------
# route.tcl  Global and detailed routing, antennas and fill
# ----------------------------------------------------------------------------

source flow/load.tcl
source flow/lane_timing.tcl
set ::clock_tree_built 1
load_stage

# ============================================================================
# Global route
# ============================================================================
# The router accepts a route that overflows the adjusted capacity, and
# then lists every overfull gcell in the congestion report. Any such report
# stops the stage before time goes into detailed routing.
proc check_overflow {report when} {
    if {[file exists $report] && [file size $report] > 0} {
        set file [open $report]
        set overfull [regexp -all {violation type:} [read $file]]
        close $file
        error "route: $overfull overfull gcells $when, see $report"
    }
    puts "route: no overflow $when"
}

foreach {layer adjustment} $cfg(route_adjust) {
    set_global_routing_layer_adjustment $layer $adjustment
}

set congestion $build/reports/${stage}_congestion.rpt
file delete -force $congestion
global_route -congestion_report_file $congestion -verbose
check_overflow $congestion "on the first global route"

# ============================================================================
# Repair on global routes
# ============================================================================
estimate_parasitics -global_routing
report_modes $build/reports/${stage}_global.rpt "on global routes, before repair"

global_route -start_incremental
repair_design
repair_timing -setup
if {[info exists cfg(hold_cells)]} {
    unset_dont_use $cfg(hold_cells)
}
repair_timing -hold -hold_margin $cfg(hold_margin)
if {[info exists cfg(hold_cells)]} {
    set_dont_use $cfg(hold_cells)
}
detailed_placement
global_route -end_incremental
check_overflow $congestion "after repair"

estimate_parasitics -global_routing
foreach line [report_modes $build/reports/${stage}_global_repaired.rpt "on global routes, after repair"] {
    puts "timing: $line"
}

# ============================================================================
# Antennas
# ============================================================================
# The kit's technology LEF states no antenna rules and the kit has no
# diode cell, so the check must find nothing. Any violation after
# detailed routing stops the stage.
set antennas [check_antennas -report_file $build/reports/${stage}_antennas.rpt]
puts "route: $antennas antenna violations on global routes"

# ============================================================================
# Detailed route
# ============================================================================
set top_layer [lindex [split $cfg(signal_layers) -] end]
set violations_report $build/reports/${stage}_violations.rpt
detailed_route \
    -output_drc          $violations_report \
    -droute_end_iter     $cfg(route_iters) \
    -top_routing_layer   $top_layer \
    -verbose             1

set file [open $violations_report]
set markers [regexp -all {violation type:} [read $file]]
close $file
puts "route: $markers violations after detailed routing"
if {$markers} {
    error "route: $markers violations left, see $violations_report"
}

set antennas [check_antennas -report_file $build/reports/${stage}_antennas.rpt]
if {$antennas} {
    error "route: $antennas antenna violations after detailed routing"
}

# ============================================================================
# Fill
# ============================================================================
filler_placement $cfg(fill_cells)
global_connect
check_placement -verbose

save_stage
