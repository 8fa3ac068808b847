# ----------------------------------------------------------------------------
# top_final.tcl  Top final database, extraction and timing by clock
# ----------------------------------------------------------------------------

source flow/final.tcl
source flow/top_timing.tcl

# ============================================================================
# Timing by clock
# ============================================================================
foreach line [report_clock_modes $build/reports/${stage}_clocks.rpt "after routing, extracted wires"] {
    puts "timing: $line"
}

set report $build/reports/${stage}_tree.rpt
file delete -force $report
foreach corner {ss ff} {
    report_clock_latency -include_internal_latency -corner $corner -digits 1 >> $report
    report_clock_skew -include_internal_latency -corner $corner -digits 1 >> $report
}
