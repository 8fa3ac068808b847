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

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}

# ============================================================================
# Scheduler memories off the tree
# ============================================================================
# The builder puts memories and hardened blocks on one tree of their own,
# which clocks a memory well before the flops that it trades data with.
# The memories' clock pins are taken off the net while the tree is built.
set memories {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pattern $cfg(tree_memories) {
        if {[string match $pattern $name]} {
            set iterm [clock_iterm $inst]
            lappend memories $iterm [$iterm getNet]
            $iterm disconnect
            break
        }
    }
}
if {![llength $memories]} {
    error "cts: no memory matches $cfg(tree_memories)"
}
puts "cts: [expr {[llength $memories] / 2}] memory clock pins held off the tree"

# ============================================================================
# Clock trees
# ============================================================================
set_wire_rc -clock -layer $cfg(cts_wire_layer)

# The skew bound is an option of the tool's own, which tools/ supplies.
clock_tree_synthesis \
    -root_buf  $cfg(cts_buffer) \
    -buf_list  $cfg(cts_buffers) \
    {*}[tree_options $cfg(cts_max_skew)]

# ============================================================================
# Memories on the register tree
# ============================================================================
# Each memory goes onto the leaf net whose driver lies nearest to its
# clock pin, among the nets that drive core_clk flops. The lanes count as
# registers to the timer and are passed over. A leaf behind a clock gate
# runs only while its enable is on, so only leaves whose buffers lead back
# to the clock port without a gate are taken.
proc ungated_leaf {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [expr {[llength [$net getBTerms]] > 0}]
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return 0
        }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
                break
            }
        }
        if {$input eq ""} {
            return 0
        }
        set net $input
    }
    return 0
}

set leaves {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
        continue
    }
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net ne "NULL" && [$net getFirstOutput] ne "NULL" && [ungated_leaf $net]} {
        dict set leaves [$net getName] $net
    }
}
if {![dict size $leaves]} {
    error "cts: no leaf net of core_clk found"
}

set memory_count 0
foreach {iterm old} $memories {
    lassign [iterm_xy $iterm] x y
    set best ""
    set nearest inf
    dict for {name net} $leaves {
        lassign [iterm_xy [$net getFirstOutput]] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set best $net
        }
    }
    # A memory's clock pin and wire on the leaf itself slowed the edges of
    # that leaf's flops past the clock slew limit. Each memory therefore
    # gets a buffer of its own, beside the leaf's driver and on its input.
    set driver [[$best getFirstOutput] getInst]
    set parent ""
    foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set parent [$input getNet]
        }
    }
    set name "clkbuf_memory_[incr memory_count]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cfg(cts_buffer)] $name]
    set net [odb::dbNet_create $block "clknet_memory_$memory_count"]
    $net setSigType CLOCK
    foreach output [$buffer getITerms] {
        if {[$output isOutputSignal]} {
            $output connect $net
        } elseif {[$output isInputSignal]} {
            $output connect $parent
        }
    }
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    $iterm connect $net
    puts [format "cts: %s/%s from %s onto %s under %s, driver %.1f um away" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$old getName] [$net getName] [$parent getName] \
        [expr {$nearest / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
}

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
foreach {iterm old} $memories {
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
    [expr {[llength $memories] / 2}] $cfg(cts_max_skew) $mean]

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
