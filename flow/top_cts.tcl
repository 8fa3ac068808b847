# ----------------------------------------------------------------------------
# top_cts.tcl  Top clock trees, timing repair and legal placement
# ----------------------------------------------------------------------------

source flow/load.tcl
source flow/lane_timing.tcl
source flow/top_timing.tcl
source tools/tree_options.tcl
load_stage

set block [ord::get_db_block]

proc clock_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return $iterm
        }
    }
    error "cts: [$inst getName] has no clock pin"
}

# ============================================================================
# Scheduler memories
# ============================================================================
# The builder puts memories and hardened blocks on one tree of their own,
# which clocks a memory well before the flops that it trades data with.
# Each memory's clock comes through a clock gate of its own, whose clock
# pin is a leaf of the register tree like any flop's, so the memory is
# clocked with the registers. Its arrival is judged below.
set memories {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pattern $cfg(tree_memories) {
        if {[string match $pattern $name]} {
            set pin [clock_iterm $inst]
            set driver [[$pin getNet] getFirstOutput]
            if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
                error "cts: the clock of $name does not come from a clock gate"
            }
            lappend memories $pin
            break
        }
    }
}
if {![llength $memories]} {
    error "cts: no memory matches $cfg(tree_memories)"
}

# ============================================================================
# Clock trees
# ============================================================================
set_wire_rc -clock -layer $cfg(cts_wire_layer)

# The skew bound is an option of the tool's own, which tools/ supplies.
clock_tree_synthesis \
    -root_buf  $cfg(cts_buffer) \
    -buf_list  $cfg(cts_buffers) \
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
close $file
foreach corner {ss ff} {
    report_clock_latency -include_internal_latency -corner $corner -digits 1 >> $tree_report
    report_clock_skew -include_internal_latency -corner $corner -digits 1 >> $tree_report
}

# ============================================================================
# Macro clock arrivals
# ============================================================================
# Every memory clock pin must arrive within the skew bound of the
# registers' mean arrival at the slow corner. A lane's pin must arrive
# early by the latency of the lane's own tree, which the lane's views give
# as the clock tree path, so its offset is listed for the report only.
proc pin_arrival {pin corner} {
    with_output_to_variable arrival {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $arrival -> early late]} {
        error "cts: $pin has no rising core_clk arrival"
    }
    expr {($early + $late) / 2}
}

set mean [mean_clock_arrival core_clk ss]
set lines {}
foreach iterm $memories {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set offset [expr {[pin_arrival $pin ss] - $mean}]
    lappend lines [format "memory clock %-36s %6.1f ps from the mean" $pin $offset]
    if {abs($offset) > $cfg(cts_max_skew)} {
        error "cts: $pin arrives [format %.1f $offset] ps from the registers' mean"
    }
}
foreach {name row column orient} $cfg(lanes) {
    set pin $name/core_clk
    lappend lines [format "lane clock   %-36s %6.1f ps from the mean" $pin [expr {[pin_arrival $pin ss] - $mean}]]
}
set file [open $tree_report a]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
puts [format "cts: %d memory clock pins within %s ps of the mean arrival, %.1f ps" \
    [llength $memories] $cfg(cts_max_skew) $mean]

report_modes $build/reports/${stage}_before_repair.rpt "after the tree, before repair"

# ============================================================================
# Repair
# ============================================================================
# Pins and logic stay as synthesized, as at placement. Hold is repaired
# once, on global routes, where the wires are nearer to the final ones.
repair_design
repair_timing -setup -skip_pin_swap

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
foreach line [report_clock_modes $build/reports/${stage}_clocks.rpt "after the tree and repair, placement estimates"] {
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
