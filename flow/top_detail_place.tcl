# ----------------------------------------------------------------------------
# top_detail_place.tcl  Top repair, legal placement and placed timing
# ----------------------------------------------------------------------------

source flow/load.tcl
load_stage

# ============================================================================
# Repair and legalization
# ============================================================================
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# Setup is repaired on the legal placement, because repair_design sizes
# and buffers for slew and length alone. Pins and logic are kept as
# synthesized, so that the layout's netlist stays quick to prove equal.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement -verbose

# ============================================================================
# Timing at placement
# ============================================================================
# Ideal clock at the slow corner, with derates, uncertainty, scan flops
# and clock gates in.
estimate_parasitics -placement
set report $build/reports/${stage}_timing.rpt
report_checks -corner ss -path_delay max -group_path_count $cfg(timing_paths) \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
report_tns -max -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set worst [sta::worst_slack -max]
set line [format "worst slack %.1f ps (setup, ss)" $worst]
set file [open $report a]
puts $file $line
close $file
puts $line

write_verilog $build/$stage.v
save_stage
