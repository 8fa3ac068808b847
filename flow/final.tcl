# ----------------------------------------------------------------------------
# final.tcl  Final database and netlist, timing on extracted wires
# ----------------------------------------------------------------------------

source flow/load.tcl
source flow/lane_timing.tcl
set ::clock_tree_built 1
load_stage

# ============================================================================
# Final database
# ============================================================================
# Written before extraction, which drops the router's patches.
write_verilog -remove_cells $cfg(fill_cells) $build/$stage.v
save_stage

# ============================================================================
# Extraction
# ============================================================================
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.spef
read_spef $build/$stage.spef

# ============================================================================
# Timing after routing
# ============================================================================
# The modes go first, since they read the constraints again and so set the
# port budgets from the extracted clock tree.
foreach line [report_modes $build/reports/${stage}_modes.rpt "after routing, extracted wires"] {
    puts "timing: $line"
}

set report $build/reports/${stage}_timing.rpt
report_checks -corner ss -path_delay max -group_path_count $cfg(timing_paths) \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
report_checks -corner ff -path_delay min -group_path_count $cfg(timing_paths) \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
foreach corner {ss ff} {
    report_clock_latency -corner $corner -digits 1 >> $report
    report_clock_skew -corner $corner -digits 1 >> $report
}
