# ----------------------------------------------------------------------------
# cts.tcl  Clock tree, timing repair and legal placement
# ----------------------------------------------------------------------------

source flow/load.tcl
source flow/lane_timing.tcl
source tools/tree_options.tcl
load_stage

set block [ord::get_db_block]

# ============================================================================
# Clock tree
# ============================================================================
set_wire_rc -clock -layer $cfg(cts_wire_layer)

# The skew bound is an option of the tool's own, which tools/ supplies.
clock_tree_synthesis \
    -root_buf  $cfg(cts_buffer) \
    -buf_list  $cfg(cts_buffer) \
    {*}[tree_options $cfg(cts_max_skew)]

# Port budgets count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again before any repair.
set ::clock_tree_built 1
read_sdc $cfg(sdc)
estimate_parasitics -placement

set tree_report $build/reports/${stage}_tree.rpt
set file [open $tree_report w]
puts $file [format "%-14s %s" "wire layer" $cfg(cts_wire_layer)]
puts $file [format "%-14s %s" "buffer" $cfg(cts_buffer)]
puts $file [format "%-14s %s ps" "skew bound" $cfg(cts_max_skew)]
puts $file [format "%-14s %s ps" "hold margin" $cfg(hold_margin)]
close $file
report_clock_latency -corner ss -digits 1 >> $tree_report
report_clock_skew -corner ss -digits 1 >> $tree_report

# ============================================================================
# Memory clock pins
# ============================================================================
# The memories must sit on leaves of the register tree, never on a tree
# of their own, or their clock lands far from that of the flops that
# exchange data with them. Each memory clock pin must arrive within the
# skew bound of the registers' mean arrival at the slow corner.
set mean [mean_clock_arrival core_clk ss]
set memory_pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
            continue
        }
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        with_output_to_variable arrival {report_arrival -scene ss -digits 3 $pin}
        if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $arrival -> early late]} {
            error "cts: $pin has no rising core_clk arrival"
        }
        set offset [expr {($early + $late) / 2 - $mean}]
        set line [format "memory clock %-36s %-28s %6.1f ps from the mean" $pin [[$iterm getNet] getName] $offset]
        puts $line
        set file [open $tree_report a]
        puts $file $line
        close $file
        if {abs($offset) > $cfg(cts_max_skew)} {
            error "cts: $pin arrives [format %.1f $offset] ps from the registers' mean"
        }
        incr memory_pins
    }
}
if {!$memory_pins} {
    error "cts: no memory clock pin found"
}
puts [format "cts: %d memory clock pins within %s ps of the mean arrival, %.1f ps" $memory_pins $cfg(cts_max_skew) $mean]

report_modes $build/reports/${stage}_before_repair.rpt "after the tree, before repair"

# ============================================================================
# Repair
# ============================================================================
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $cfg(hold_margin)

detailed_placement
optimize_mirroring
check_placement -verbose

# ============================================================================
# Timing after the tree
# ============================================================================
estimate_parasitics -placement
foreach line [report_modes $build/reports/${stage}_modes.rpt "after the tree and repair, placement estimates"] {
    puts "timing: $line"
}

set report $build/reports/${stage}_timing.rpt
report_checks -corner ss -path_delay max -group_path_count $cfg(timing_paths) \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
report_checks -corner ff -path_delay min -group_path_count $cfg(timing_paths) \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

write_verilog $build/$stage.v
save_stage
