# ----------------------------------------------------------------------------
# top_detail_place.tcl  Top repair, legal placement and placed timing
# ----------------------------------------------------------------------------

source flow/load.tcl
source tools/repair_options.tcl
load_stage

# ============================================================================
# Repair and legalization
# ============================================================================
# The repairs of this and every later stage buffer for the Liberty and SDC
# limits and for timing, not against crosstalk, which sign-off does not
# time and the clocks' uncertainty covers (doc/plan.rst, settings by stage).
crosstalk_repair $cfg(crosstalk_repair)
estimate_parasitics -placement
buffer_ports

# The pw_ and pe_ port buffers join the placement area of their stage.
# Left out, each stood just past the area's edge, so every bit of the bus
# crossed that edge three times, and global routing overflowed there.
set block [ord::get_db_block]
foreach {pattern side} {pw_* west pe_* east} {
    set group [$block findGroup passthru_$side]
    if {$group eq "NULL"} {
        error "detail_place: no placement area passthru_$side"
    }
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            foreach iterm [[$bterm getNet] getITerms] {
                $group addInst [$iterm getInst]
            }
        }
    }
}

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
