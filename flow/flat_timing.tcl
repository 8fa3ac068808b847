# ----------------------------------------------------------------------------
# flat_timing.tcl  Top and lanes timed as one netlist
# ----------------------------------------------------------------------------

set corner   $::env(CORNER)
set platform $::env(PLATFORM_DIR)
set report   $::env(REPORT)
set started  [clock seconds]

source flow/top_timing.tcl

# The lane's settings first, so that the top's are left in cfg
source flow/smj_lane.cfg.tcl
set lane_vt  $cfg(vt)
set lane_tap $cfg(tap_cell)
source flow/smj_top.cfg.tcl

# ============================================================================
# Inputs
# ============================================================================
set top_netlist  $::env(TOP_NETLIST)
set top_spef     $::env(TOP_SPEF)
set lane_netlist $::env(LANE_NETLIST)
set lane_spef    $::env(LANE_SPEF)

set missing {}
foreach file [list $top_netlist $top_spef $lane_netlist $lane_spef $::env(MEMORY_LIST)] {
    if {![file isfile $file] || [file size $file] == 0} {
        lappend missing $file
    }
}
if {[llength $missing]} {
    error "flat: missing or empty input: [join $missing {, }]"
}

# Setup is judged at the slow corner, hold at both, as in sign-off
set corner_checks {
    ss  {setup max hold min}
    ff  {hold min}
}
if {![dict exists $corner_checks $corner]} {
    error "flat: corner $corner is none of [dict keys $corner_checks]"
}
set checks [dict get $corner_checks $corner]

# A subset of the corner's checks may be asked for
if {[info exists ::env(FLAT_CHECKS)]} {
    foreach check $::env(FLAT_CHECKS) {
        if {![dict exists $checks $check]} {
            error "flat: check $check is not judged at $corner, only [dict keys $checks]"
        }
    }
    set checks [dict filter $checks script {check side} {
        expr {$check in $::env(FLAT_CHECKS)}
    }]
    if {![dict size $checks]} {
        error "flat: FLAT_CHECKS names no check"
    }
}

# ============================================================================
# Timing libraries
# ============================================================================
# One corner a session, so that the parasitics and every cell's delays
# belong to that corner alone.
define_corners $corner
set tag [string toupper $corner]

foreach vt [lsort -unique [concat $lane_vt $cfg(vt)]] {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                   SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group ${vt}VT $tag]
    }
}

set memories {}
set memory_file [open $::env(MEMORY_LIST)]
foreach {name lef lib} [read $memory_file] {
    read_liberty $lib
    lappend memories $name
}
close $memory_file

# ============================================================================
# Netlists
# ============================================================================
# The lane is linked from its own netlist. Its timing views are never
# read, so every lane instance must come out as a module.
read_verilog $lane_netlist
read_verilog $top_netlist
if {![link_design $cfg(top)]} {
    error "flat: $cfg(top) did not link"
}

set lanes {}
foreach {lane row column orientation} $cfg(lanes) {
    lappend lanes $lane
}
foreach lane $lanes {
    set instance [get_cells -quiet $lane]
    if {![llength $instance] || ![get_property $instance is_hierarchical]} {
        error "flat: $lane is not linked as the lane's module"
    }
}

# Taps are the only cells that may lack a timing view
set unlinked {}
foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical] || [$instance liberty_cell] ne "NULL"} {
        continue
    }
    set master [get_property $instance ref_name]
    if {$master ni [list $lane_tap $cfg(tap_cell)]} {
        dict incr unlinked $master
    }
}
if {[dict size $unlinked]} {
    error "flat: cells without a timing view: $unlinked"
}

# ============================================================================
# Parasitics
# ============================================================================
# Every coupling capacitor is grounded at the given multiple of its
# value. Twice bounds setup against a neighbour that switches the other
# way, zero bounds hold against one that switches along. Without a factor
# it is counted once.
set coupling {}
if {[info exists ::env(COUPLING_FACTOR)]} {
    set factor $::env(COUPLING_FACTOR)
    if {![string is double -strict $factor] || $factor < 0} {
        error "flat: COUPLING_FACTOR $factor is not a number of zero or more"
    }
    set coupling [list -coupling_reduction_factor $factor]
}

read_spef {*}$coupling $top_spef
foreach lane $lanes {
    read_spef {*}$coupling -path $lane $lane_spef
}

# A driver may be left without parasitics only where its net reaches no
# other pin and no port, so there is no wire to extract. A pin of a lane's
# edge counts as a load.
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set partial 0
set dangling 0
set unannotated {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {[regexp {^Found (\d+) partially} $name -> count]} {
        set partial $count
    }
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set net [get_nets -of_objects [get_pins $name]]
    set others [lmap pin [get_pins -of_objects $net] {
        expr {[get_full_name $pin] eq $name ? [continue] : $pin}
    }]
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $others] || [llength $ports]} {
        lappend unannotated $name
    } else {
        incr dangling
    }
}
set annotation_line "drivers without a load $dangling, unannotated [llength $unannotated], partly annotated $partial"
puts "flat: parasitics: $annotation_line"
if {[llength $unannotated] || $partial} {
    error "flat: parasitics incomplete, for example [lrange $unannotated 0 4]"
}

# ============================================================================
# Timing by mode
# ============================================================================
set ::clock_tree_built 1

proc worst_slack_of {side args} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -corner $::corner \
                      -group_path_count 1 -sort_by_slack {*}$args] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc slack_text {value} {
    expr {$value eq "" ? "-" : [format %.1f $value]}
}

# Lane edges, without the clock pin
set lane_outputs {}
set lane_inputs {}
foreach lane $lanes {
    lappend lane_outputs {*}[get_pins $lane/* -filter "direction == output"]
    foreach pin [get_pins $lane/* -filter "direction == input"] {
        if {[get_full_name $pin] ne "$lane/core_clk"} {
            lappend lane_inputs $pin
        }
    }
}

foreach lane $lanes {
    set lane_registers($lane) {}
}
foreach register [all_registers -cells] {
    set lane [lindex [split [get_full_name $register] /] 0]
    if {[info exists lane_registers($lane)]} {
        lappend lane_registers($lane) $register
    }
}

set groups {core_clk fab_clk reg_clk max_delay}
set columns [concat $groups lane_out lane_in]
set lines [list [format "%-6s %-6s %-7s[string repeat { %10s} [llength $columns]]" mode check corner {*}$columns]]
set lane_lines [list [format "%-6s %-6s %-7s[string repeat { %10s} [llength $lanes]]" mode check corner {*}$lanes]]
set paths ""
set negative {}

# The port budgets count from the mean clock arrival of every register of
# the clock, which here takes in the lanes' registers too. The top's own
# flow sees the lanes as blocks and counts only its own, so the port paths
# of core_clk can differ from its report by a few ps.
foreach mode {func shift} {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc $cfg(sdc)
    set_propagated_clock [all_clocks]

    # The kit's memories have a typical view only. The top's constraints
    # derate only the top's memory by 10%, so the lanes' memories are given
    # the same 10% here, as their own constraints do.
    set typical_only [get_lib_cells [lmap name $memories { format */%s $name }]]
    set_timing_derate -early 0.90 -cell_delay $typical_only
    set_timing_derate -late  1.10 -cell_delay $typical_only

    foreach {check side} $checks {
        set worst [worst_by_clock $corner $side]
        set values [lmap group $groups {
            expr {[dict exists $worst $group] ? [dict get $worst $group] : ""}
        }]
        lappend values [worst_slack_of $side -through $lane_outputs]
        lappend values [worst_slack_of $side -through $lane_inputs]
        lappend lines [format "%-6s %-6s %-7s[string repeat { %10s} [llength $values]]" \
                           $mode $check $corner {*}[lmap value $values { slack_text $value }]]

        set inside {}
        foreach lane $lanes {
            lappend inside [worst_slack_of $side -from $lane_registers($lane) -to $lane_registers($lane)]
        }
        lappend lane_lines [format "%-6s %-6s %-7s[string repeat { %10s} [llength $inside]]" \
                                $mode $check $corner {*}[lmap value $inside { slack_text $value }]]

        foreach value [concat $values $inside] {
            if {$value ne "" && $value < 0} {
                lappend negative "$mode $check"
                break
            }
        }

        # Under a coupling factor every failing endpoint is listed, with the
        # net of each stage, so that its coupling can be looked up.
        if {[llength $coupling]} {
            set failing 0
            foreach path [find_timing_paths -path_delay $side -corner $corner \
                              -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
                if {[get_property $path slack] < 0} {
                    incr failing
                }
            }
            if {$failing} {
                with_output_to_variable path {
                    report_checks -corner $corner -path_delay $side -slack_max 0 \
                        -group_path_count $failing -endpoint_path_count 1 \
                        -fields {net slew cap fanout} -digits 1
                }
                append paths "\n# $mode, $check at $corner, endpoints with negative slack: $failing\n$path"
            }
        }

        foreach {label through} [list "out of a lane" $lane_outputs "into a lane" $lane_inputs] {
            with_output_to_variable path {
                report_checks -corner $corner -path_delay $side -through $through \
                    -group_path_count 1 -fields {slew cap fanout} -digits 1
            }
            append paths "\n# $mode, $check at $corner, $label\n$path"
        }
    }
}

# ============================================================================
# Report
# ============================================================================
set seconds [expr {[clock seconds] - $started}]
set peak ""
set status [open /proc/self/status]
regexp -line {^VmHWM:\s+(\d+)} [read $status] -> peak
close $status
set resources [format "run time %d s, peak memory %.2f GB" $seconds [expr {$peak / 1048576.0}]]

file mkdir [file dirname $report]
set file [open $report w]
puts $file "# Flat timing of $cfg(top) at $corner, worst slack in ps"
puts $file "# $top_netlist, $top_spef"
puts $file "# $lane_netlist, $lane_spef for [join $lanes {, }]"
puts $file "# parasitics: $annotation_line"
if {[llength $coupling]} {
    puts $file "# coupling capacitance at $factor times its value, top and every lane"
}
puts $file "# $resources"
puts $file ""
puts $file "# By clock, and on paths that leave or enter a lane"
puts $file [join $lines "\n"]
puts $file ""
puts $file "# Inside each lane, between its own registers"
puts $file [join $lane_lines "\n"]
puts $file $paths
close $file

if {[llength $coupling]} {
    puts "flat: coupling capacitance at $factor times its value"
}
foreach line [concat $lines $lane_lines] {
    puts "flat: $line"
}
puts "flat: $resources"

if {[llength $negative]} {
    error "flat: negative slack in [join [lsort -unique $negative] {, }], see $report"
}
