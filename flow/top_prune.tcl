# ----------------------------------------------------------------------------
# top_prune.tcl  Hold cells that no analysis needs taken out
# ----------------------------------------------------------------------------

source flow/load.tcl
set ::clock_tree_built 1
load_stage

set block [ord::get_db_block]

# ============================================================================
# Extraction
# ============================================================================
# The cuts take sign-off's resistances, as in the timing ECO.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/${stage}_routed.spef
set ::env(START_SPEF) $build/${stage}_routed.spef

# ============================================================================
# Hold cells
# ============================================================================
source flow/eco_hold_cells.tcl

remove_fillers
global_route -start_incremental

set loads_of {}
foreach name $removable {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        lappend loads_of [[[$inst findITerm A] getNet] getName]
    }
}
set removed [remove_hold_cells $removable]

# ============================================================================
# Routing of the changed nets
# ============================================================================
# Each removed cell's input net takes over its loads, so it is routed again.
set rerouted {}
foreach name [lsort -unique $loads_of] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
}
global_route -end_incremental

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
if {$markers} {
    error "prune: $markers violations left after detailed routing, see $violations_report"
}
set antennas [check_antennas -report_file $build/reports/${stage}_antennas.rpt]
if {$antennas} {
    error "prune: $antennas antenna violations after detailed routing"
}

filler_placement $cfg(fill_cells)
global_connect
check_placement -verbose

# ============================================================================
# Report
# ============================================================================
set report [open $build/reports/$stage.rpt w]
puts $report [format "# %-24s %8d" "hold cells removed" [llength $removed]]
puts $report [format "# %-24s %8d" "nets routed again" [llength $rerouted]]
puts $report ""
foreach item $removed {
    puts $report "hold     [join $item {  }]"
}
close $report
puts "prune: [llength $removed] hold cells removed, [llength $rerouted] nets routed again"

save_stage
