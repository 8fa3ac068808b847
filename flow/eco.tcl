# ----------------------------------------------------------------------------
# eco.tcl  Timing ECO on the routed database
# ----------------------------------------------------------------------------

source flow/load.tcl
source tools/repair_options.tcl
set ::clock_tree_built 1
load_stage

set block [ord::get_db_block]
set setup_margin $cfg(eco_setup_margin)
set hold_margin  $cfg(eco_hold_margin)

# ============================================================================
# Extraction
# ============================================================================
# The technology LEF gives the cuts no resistance, so they take the values
# that sign-off extracts with. The values stay in this stage's database.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# ASAP7 has one set of extraction rules, so one SPEF serves both corners.
# Each corner reads it by name, as sign-off times each corner on its own.
#
# Sign-off grounds every coupling capacitor at its extracted value. As a
# bound on crosstalk, the ECO reads them at a factor of its own for each
# corner, cfg(eco_coupling): twice their value at SS, where setup is
# judged, and none at FF, where hold binds (doc/plan.rst, section 10.6).
# Hold at SS is then timed with the slow corner's factor.
proc coupling_factor {corner} {
    if {[info exists ::cfg(eco_coupling)]} {
        return [dict get $::cfg(eco_coupling) $corner]
    }
    return 1.0
}

proc extract_wires {} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::build/$::stage.spef
    foreach corner {ss ff} {
        read_spef -corner $corner -coupling_reduction_factor [coupling_factor $corner] \
            $::build/$::stage.spef
    }
}

# ============================================================================
# Timing by mode
# ============================================================================
proc read_mode {mode} {
    if {$mode eq "flow"} {
        unset -nocomplain ::env(SIGNOFF_MODE)
    } else {
        set ::env(SIGNOFF_MODE) $mode
    }
    read_sdc $::cfg(sdc)
    if {$mode eq "flow"} {
        unset_case_analysis [get_ports $::cfg(mode_ports)]
    }
}

# Worst slack and TNS of each check, and the slew, capacitance and fanout
# violators at either corner, in the mode read last
proc mode_timing {} {
    set checks {}
    foreach {check corner side} {setup ss max hold ss min hold ff min} {
        dict set checks $check $corner [list \
            [sta::worst_slack -corner $corner -$side] \
            [sta::total_negative_slack -corner $corner -$side]]
    }
    dict set checks limits [list \
        [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count] \
        [sta::max_fanout_violation_count]]
    return $checks
}

proc measure {} {
    set result {}
    foreach mode {func shift} {
        read_mode $mode
        dict set result $mode [mode_timing]
    }
    read_mode flow
    return $result
}

# What one mode's timing leaves below the margins: setup, hold, limits
proc shortfall {checks} {
    set kinds {}
    if {[lindex [dict get $checks setup ss] 0] < $::setup_margin} {
        lappend kinds setup
    }
    if {min([lindex [dict get $checks hold ss] 0], [lindex [dict get $checks hold ff] 0]) < $::hold_margin} {
        lappend kinds hold
    }
    if {[tcl::mathop::+ {*}[dict get $checks limits]]} {
        lappend kinds limits
    }
    return $kinds
}

proc worst {result check} {
    set slacks {}
    dict for {mode checks} $result {
        dict for {corner values} [dict get $checks $check] {
            lappend slacks [lindex $values 0]
        }
    }
    tcl::mathfunc::min {*}$slacks
}

proc violators {result} {
    set count 0
    dict for {mode checks} $result {
        incr count [tcl::mathop::+ {*}[dict get $checks limits]]
    }
    return $count
}

proc below_margins {result} {
    set short {}
    dict for {mode checks} $result {
        set kinds [shortfall $checks]
        if {[llength $kinds]} {
            lappend short "$mode ([join $kinds {, }])"
        }
    }
    join $short {, }
}

extract_wires
set before [measure]
set after  $before
set short  [below_margins $before]

# ============================================================================
# Cells and the pins of every net
# ============================================================================
proc placements {} {
    set cells {}
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# A net is routed again when one of its pins joined or left it, or changed
# master, place or orientation.
proc net_pins {cells} {
    set nets {}
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]
            lappend pins [list $name [[$iterm getMTerm] getName] [dict get $cells $name]]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

proc destroy_wire {net} {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# ============================================================================
# Repair
# ============================================================================
set changes {inserted {} resized {} removed {} moved {} rerouted {}}

# Setup repair may spend area more freely than in placement, since the ECO
# changes few cells; tools/ holds the setting.
eco_repair_settings

# A pass repairs on extracted wires, routes the changed nets and extracts
# again. The wires of new buffers are only estimated while they are
# placed, so a further pass takes what the first left below the margins.
set passes 0
set left $short
while {$left ne "" && $passes < $cfg(eco_passes)} {
    incr passes
    puts "repair: pass $passes, below the margins in $left"
    remove_fillers
    set cells_before [placements]
    set nets_before [net_pins $cells_before]

    foreach {layer adjustment} $cfg(route_adjust) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental

    # Shift is repaired first, since its setup has the slow period to spare,
    # and func last, with its own setup in view. Each mode is timed again
    # just before its repair, because hold repair also pads endpoints that
    # meet the margin narrowly. A further round mends what one mode's repair
    # took from the other.
    for {set round 1} {$round <= 3} {incr round} {
        set repaired 0
        foreach mode {shift func} {
            read_mode $mode
            set kinds [shortfall [mode_timing]]
            if {"limits" in $kinds} {
                repair_design
            }
            if {"setup" in $kinds} {
                repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning
            }
            if {"hold" in $kinds} {
                if {[info exists cfg(hold_cells)]} {
                    unset_dont_use $cfg(hold_cells)
                }
                repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}[hold_repair_options]
                if {[info exists cfg(hold_cells)]} {
                    set_dont_use $cfg(hold_cells)
                }
            }
            if {[llength $kinds]} {
                puts "repair: round $round, $mode for [join $kinds {, }]"
                set repaired 1
            }
        }
        if {!$repaired} {
            break
        }
    }
    read_mode flow

    # Only new and resized cells may move while they are legalized.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
            && [lrange [dict get $cells_before $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set cells_after [placements]
    dict for {name values} $cells_after {
        if {![dict exists $cells_before $name]} {
            dict lappend changes inserted [list $name [lindex $values 0]]
        } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $values 0]} {
            dict lappend changes resized [list $name [lindex [dict get $cells_before $name] 0] [lindex $values 0]]
        } elseif {[dict get $cells_before $name] ne $values} {
            dict lappend changes moved [list $name [lindex $values 0]]
        }
    }
    dict for {name values} $cells_before {
        if {![dict exists $cells_after $name]} {
            dict lappend changes removed [list $name [lindex $values 0]]
        }
    }
    dict for {name pins} [net_pins $cells_after] {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
            destroy_wire [$block findNet $name]
            dict lappend changes rerouted $name
        }
    }
    global_route -end_incremental

    # ========================================================================
    # Detailed route
    # ========================================================================
    set top_layer [lindex [split $cfg(signal_layers) -] end]
    set violations_report $build/reports/${stage}_violations.rpt
    proc route_wires {} {
        detailed_route \
            -output_drc          $::violations_report \
            -droute_end_iter     $::cfg(route_iters) \
            -top_routing_layer   $::top_layer \
            -verbose             1
    }

    # The router can stop on a pin without access point (DRT-1231) on a net
    # that the repair never touched. Every signal wire is then routed again
    # on the guides, which keeps slack within a few ps.
    if {[catch route_wires message]} {
        if {![string match *DRT-1231* $message]} {
            error $message $::errorInfo
        }
        puts "route: stopped on a pin without access point, every signal net is routed again"
        set every {}
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                destroy_wire $net
                lappend every [$net getName]
            }
        }
        dict set changes rerouted $every
        route_wires
    }

    set file [open $violations_report]
    set markers [regexp -all {violation type:} [read $file]]
    close $file
    if {$markers} {
        error "eco: $markers violations left after detailed routing, see $violations_report"
    }
    set antennas [check_antennas -report_file $build/reports/${stage}_antennas.rpt]
    if {$antennas} {
        error "eco: $antennas antenna violations after detailed routing"
    }

    filler_placement $cfg(fill_cells)
    global_connect
    check_placement -verbose

    extract_wires
    set after [measure]
    set left [below_margins $after]
}

# ============================================================================
# Report
# ============================================================================
set report [open $build/reports/$stage.rpt w]
puts $report "# Timing ECO of $cfg(top), margins of $setup_margin ps for setup and $hold_margin ps for hold"
puts $report [format "# coupling capacitance counted %s times at SS and %s times at FF" \
    [coupling_factor ss] [coupling_factor ff]]
puts $report [format "%-6s %-6s %-7s %10s %10s %10s %10s" mode check corner "before ps" "tns ps" "after ps" "tns ps"]
dict for {mode checks} $before {
    foreach {check corner} {setup ss hold ss hold ff} {
        puts $report [format "%-6s %-6s %-7s %10.1f %10.1f %10.1f %10.1f" $mode $check $corner \
            {*}[dict get $checks $check $corner] {*}[dict get $after $mode $check $corner]]
    }
}

puts $report "\n# Slew, capacitance and fanout violators at either corner"
puts $report [format "%-6s %-16s %10s %10s" mode limit before after]
dict for {mode checks} $before {
    foreach limit {max_slew max_capacitance max_fanout} count [dict get $checks limits] later [dict get $after $mode limits] {
        puts $report [format "%-6s %-16s %10d %10d" $mode $limit $count $later]
    }
}

puts $report "\n# Changes"
if {$short eq ""} {
    puts $report "none, nothing was below the margins"
}
dict for {kind items} $changes {
    foreach item $items {
        puts $report [format "%-9s %s" $kind [join $item "  "]]
    }
}
close $report

set summary [format "worst setup %.1f ps, hold %.1f ps, %d electrical violators" \
    [worst $after setup] [worst $after hold] [violators $after]]
if {$short eq ""} {
    puts "eco: no change, nothing below the margins; $summary"
} else {
    puts [format "eco: %d passes, %d cells inserted, %d resized, %d removed, %d moved, %d nets routed again; %s%s" \
        $passes [llength [dict get $changes inserted]] [llength [dict get $changes resized]] \
        [llength [dict get $changes removed]] [llength [dict get $changes moved]] \
        [llength [lsort -unique [dict get $changes rerouted]]] $summary [expr {$left eq "" ? "" : "; still below the margins in $left"}]]
}

# The flow goes on only with no negative slack as sign-off counts coupling,
# at its value. What the bound leaves below zero is for flat timing
# (make flat-coupling) to judge. The lanes' views of the bound stay loaded,
# which errs on the safe side.
set plain $after
if {[coupling_factor ss] != 1.0 || [coupling_factor ff] != 1.0} {
    foreach corner {ss ff} {
        read_spef -corner $corner $build/$stage.spef
    }
    set plain [measure]
    set file [open $build/reports/$stage.rpt a]
    puts $file [format "\n# Coupling at its value: worst setup %.1f ps, hold %.1f ps" \
        [worst $plain setup] [worst $plain hold]]
    close $file
    puts [format "eco: coupling at its value, worst setup %.1f ps, hold %.1f ps" \
        [worst $plain setup] [worst $plain hold]]
}

if {[worst $plain setup] < 0 || [worst $plain hold] < 0 || [violators $plain]} {
    error "eco: negative slack or electrical violators after the ECO, see $build/reports/$stage.rpt"
}

save_stage
