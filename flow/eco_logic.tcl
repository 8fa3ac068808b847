# ----------------------------------------------------------------------------
# eco_logic.tcl  Functional ECO on the released routed top
# ----------------------------------------------------------------------------

source flow/load.tcl
set ::clock_tree_built 1

read_db $::env(START_DB)
read_sdc $cfg(sdc)
apply_settings

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ============================================================================
# Snapshot of the released cells and nets
# ============================================================================
proc placements {} {
    set cells {}
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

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

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_logic: no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco_logic: no net $name"
    }
    return $net
}

proc find_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco_logic: [$inst getName] has no pin $pin"
    }
    return $iterm
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

remove_fillers
set cells_before [placements]
set nets_before  [net_pins $cells_before]
set released_count [llength [$block getInsts]]

foreach {layer adjustment} $cfg(route_adjust) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ============================================================================
# Hold cells
# ============================================================================
# The released repair padded hold to cfg(hold_margin) on estimated wires,
# and most padded endpoints read far more at extraction. Hold cells that
# no corner, mode or coupling needs are found on the released netlist and
# taken out after the edits, their output's loads joining their input's
# net.
source flow/eco_hold_cells.tcl


# ============================================================================
# Netlist edits
# ============================================================================
# The edit list of scripts/eco_diff.py: renamed registers, new cells and
# nets, and the pins of new and changed cells.
set new_cells {}
set registers {}
set renamed {}
set edits [open $::env(ECO_EDITS)]
while {[gets $edits line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    set words [split $line " "]
    switch -- [lindex $words 0] {
        rename {
            [find_inst [lindex $words 1]] rename [lindex $words 2]
            dict set renamed [lindex $words 1] [lindex $words 2]
        }
        cell {
            lassign $words - name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "eco_logic: no master $master_name"
            }
            lappend new_cells [odb::dbInst_create $block $master $name]
        }
        net {
            odb::dbNet_create $block [lindex $words 1]
        }
        connect {
            lassign $words - name pin net_name
            set iterm [find_pin [find_inst $name] $pin]
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect [find_net $net_name]
        }
        register {
            lappend registers [lrange $words 1 2]
        }
        default {
            error "eco_logic: unknown edit: $line"
        }
    }
}
close $edits
puts "eco_logic: [llength $new_cells] cells added, [llength $registers] of them registers and clock gates"

# ============================================================================
# New registers and clock gates
# ============================================================================
# Each takes its sibling's master where it is a clock gate, its sibling's
# scan enable, and its sibling's place as a start for legalization.
set gates {}
set flops {}
foreach pair $registers {
    lassign $pair name sibling_name
    set inst [find_inst $name]
    if {$sibling_name eq "-"} {
        error "eco_logic: new register $name has no sibling"
    }
    set sibling [find_inst $sibling_name]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
        $inst swapMaster [$sibling getMaster]
        lappend gates [list $inst $sibling]
    } else {
        [find_pin $inst SE] connect [[find_pin $sibling SE] getNet]
        lappend flops [list $inst $sibling]
    }
    $inst setLocation [[$sibling getBBox] xMin] [[$sibling getBBox] yMin]
    $inst setOrient [$sibling getOrient]
    $inst setPlacementStatus PLACED
}

# ============================================================================
# Dead logic
# ============================================================================
# Cells whose outputs no longer reach a pin or port are removed, until none
# is left, and so are nets that connect nothing.
proc dead {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
            return 0
        }
    }
    expr {$outputs > 0}
}

set removed {}
set sweep 1
while {$sweep} {
    set sweep 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![dead $inst]} {
            continue
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                lappend nets [$iterm getNet]
            }
        }
        lappend removed [list [$inst getName] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
        set sweep 1
    }
}
set empty 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
        && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr empty
    }
}
puts "eco_logic: [llength $removed] dead cells and $empty empty nets removed"

set hold_removed [remove_hold_cells $removable]
puts "eco_logic: [llength $hold_removed] hold cells removed"

# ============================================================================
# Places of new logic
# ============================================================================
# A new gate starts at the mean place of the placed cells that it connects
# to, in a few rounds so that chains of new gates follow their ends.
set logic {}
foreach inst $new_cells {
    if {[$inst getPlacementStatus] ne "PLACED"} {
        lappend logic $inst
    }
}
for {set round 0} {$round < 4} {incr round} {
    foreach inst $logic {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour ne $inst && [$neighbour getPlacementStatus] ne "NONE"} {
                    lassign [location $neighbour] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs]} {
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $logic {
    if {[$inst getPlacementStatus] eq "NONE"} {
        error "eco_logic: no place found for [$inst getName]"
    }
}

# ============================================================================
# Global placement of the new cells
# ============================================================================
# The released cells are fixed, and the new ones spread from their start
# places into the room around them, so that they do not crowd the wires
# of their sibling entry.
set fixed {}
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend fixed $inst
    }
}
global_placement -incremental -timing_driven -routability_driven -density $cfg(eco_density)
foreach inst $fixed {
    $inst setPlacementStatus PLACED
}

# ============================================================================
# Clock leaves of new clock gates
# ============================================================================
# The flops of a new gate are halved across their longer extent until each
# group holds at most cfg(eco_leaf_fanout), and each group gets a leaf
# buffer at its centre.
proc bisect {sinks limit} {
    if {[llength $sinks] <= $limit} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] [bisect [lrange $sorted $half end] $limit]
}

set leaf_master [$db findMaster $cfg(eco_leaf_buffer)]
set leaves 0
set gate_flops {}
foreach pair $gates {
    set gate [lindex $pair 0]
    set root [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$root getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend sinks [concat [list $iterm] [location [$iterm getInst]]]
        }
    }
    foreach members [bisect $sinks $cfg(eco_leaf_fanout)] {
        set buffer [odb::dbInst_create $block $leaf_master "clkbuf_eco_${leaves}"]
        set net [odb::dbNet_create $block "clknet_eco_${leaves}"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $root
        [$buffer findITerm Y] connect $net
        set xs {}
        set ys {}
        foreach member $members {
            lassign $member iterm x y
            $iterm disconnect
            $iterm connect $net
            lappend xs $x
            lappend ys $y
            dict lappend gate_flops [$gate getName] [$iterm getInst]
        }
        $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $buffer setPlacementStatus PLACED
        lappend new_cells $buffer
        incr leaves
    }
}
puts "eco_logic: [llength $gates] new clock gates with $leaves leaf buffers"

# ============================================================================
# Legalization
# ============================================================================
# Every released cell that keeps its master stays where it was. Only the
# repair may move one, and the report lists it.
proc legalize {} {
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::cells_before $name] && [$inst getPlacementStatus] eq "PLACED"
            && [lindex [dict get $::cells_before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement $::cfg(eco_displacement)
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
legalize

# ============================================================================
# Scan chains
# ============================================================================
# The new flops of each clock gate are ordered by location and cut into
# segments. A segment goes in front of the chain flop nearest to its first
# flop, in a chain that has room and not at the chain's end, and the chain
# file is written again with the new order.
proc read_chains {path} {
    set chains {}
    set file [open $path]
    set index -1
    while {[gets $file line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            chain {
                set index [lindex $words 1]
                dict set chains $index head [lrange $words 0 4]
                dict set chains $index links {}
            }
            flop - block {
                if {[lindex $words 0] eq "flop" && [dict exists $::renamed [lindex $words 1]]} {
                    lset words 1 [dict get $::renamed [lindex $words 1]]
                }
                dict with chains $index {
                    lappend links $words
                }
            }
        }
    }
    close $file
    return $chains
}

set chains [read_chains $::env(START_CHAINS)]
set new_flops 0
set segments {}
dict for {gate members} $gate_flops {
    set entries {}
    foreach inst $members {
        lappend entries [concat [list $inst] [location $inst]]
    }
    incr new_flops [llength $entries]
    set ordered [lsort -integer -index 1 [lsort -integer -index 2 $entries]]
    for {set first 0} {$first < [llength $ordered]} {incr first $cfg(eco_segment)} {
        lappend segments [lrange $ordered $first [expr {$first + $cfg(eco_segment) - 1}]]
    }
}
if {$new_flops != [llength $flops]} {
    error "eco_logic: $new_flops of [llength $flops] new flops are behind a new clock gate"
}

proc chain_flops {links} {
    set count 0
    foreach link $links {
        incr count [expr {[lindex $link 0] eq "flop"}]
    }
    return $count
}

set inserted 0
foreach segment $segments {
    lassign [lindex $segment 0] - x y
    set best {}
    set best_distance 1e18
    dict for {index chain} $chains {
        set links [dict get $chain links]
        if {[lindex [dict get $chain head] 4] ne "core_clk"
            || [chain_flops $links] + [llength $segment] > $cfg(eco_chain_limit)} {
            continue
        }
        for {set position 0} {$position < [llength $links] - 1} {incr position} {
            set link [lindex $links $position]
            if {[lindex $link 0] ne "flop"} {
                continue
            }
            lassign [location [find_inst [lindex $link 1]]] link_x link_y
            set distance [expr {abs($link_x - $x) + abs($link_y - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $index $position]
            }
        }
    }
    if {$best eq ""} {
        error "eco_logic: no chain has room for a segment of [llength $segment] flops"
    }

    # The segment goes between the chosen flop and the one after it.
    lassign $best index position
    set links [dict get $chains $index links]
    set next [lindex $links [expr {$position + 1}]]
    if {[lindex $next 0] ne "flop"} {
        error "eco_logic: chain $index continues into a block after position $position"
    }
    set next_pin [find_pin [find_inst [lindex $next 1]] SI]
    set net [$next_pin getNet]
    set added {}
    foreach entry $segment {
        set inst [lindex $entry 0]
        set pin [find_pin $inst SI]
        if {[$pin getNet] ne "NULL"} {
            $pin disconnect
        }
        $pin connect $net
        set output [find_pin $inst QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $net
        }
        lappend added [list flop [$inst getName] 1]
    }
    $next_pin disconnect
    $next_pin connect $net
    dict set chains $index links [concat [lrange $links 0 $position] $added [lrange $links [expr {$position + 1}] end]]
    incr inserted [llength $segment]
}
if {$inserted != $new_flops} {
    error "eco_logic: $inserted of $new_flops new flops stitched"
}

set file [open $build/scan_chains.txt w]
puts $file "# scan_chains.txt  Chain order of the ECO's top, written by flow/eco_logic.tcl"
puts $file "# chain INDEX scan_in scan_out CLOCK FLOPS, then one line a link:"
puts $file "#   flop INSTANCE INVERTS, or block INSTANCE scan_in scan_out INVERTS"
dict for {index chain} $chains {
    set links [dict get $chain links]
    puts $file [join [concat [lrange [dict get $chain head] 0 4] [chain_flops $links]] " "]
    foreach link $links {
        puts $file "  [join $link { }]"
    }
}
close $file
puts "eco_logic: $new_flops new flops stitched in [llength $segments] segments"

# ============================================================================
# Repair of the new logic
# ============================================================================
# New cones hang their loads on released nets, the reset among them, and
# the copied gates come at the sizes of synthesis. Slew, capacitance and
# setup are repaired on placement estimates before routing.
# Released cells keep their size here, and the timing ECO weighs them on
# extracted wires.
estimate_parasitics -placement
set kept {}
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]]} {
        lappend kept [sta::db_to_sta_inst $inst]
    }
}
set_dont_touch $kept
repair_design
repair_timing -setup -setup_margin $cfg(eco_setup_margin) -skip_pin_swap -skip_gate_cloning
unset_dont_touch $kept
legalize

set resized {}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        continue
    }
    lassign [dict get $cells_before $name] master place
    if {$master ne [[$inst getMaster] getName]} {
        lappend resized [list $name $master [[$inst getMaster] getName]]
    } elseif {$place ne [$inst getLocation]} {
        lappend moved [list $name $master]
    }
}
puts "eco_logic: [llength $resized] released cells resized and [llength $moved] moved by the repair"

# ============================================================================
# Routing of the changed nets
# ============================================================================
set cells_after [placements]
set rerouted {}
dict for {name pins} [net_pins $cells_after] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend rerouted $name
    }
}
global_route -end_incremental
if {[info exists ::env(ECO_STOP)]} {
    exit
}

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
    error "eco_logic: $markers violations left after detailed routing, see $violations_report"
}
set antennas [check_antennas -report_file $build/reports/${stage}_antennas.rpt]
if {$antennas} {
    error "eco_logic: $antennas antenna violations after detailed routing"
}

filler_placement $cfg(fill_cells)
global_connect
check_placement -verbose

# ============================================================================
# Report
# ============================================================================
set report [open $build/reports/$stage.rpt w]
puts $report "# Functional ECO on $::env(START_DB) with $::env(ECO_EDITS)"
puts $report [format "# %-24s %8d" "cells added" [llength $new_cells]]
puts $report [format "# %-24s %8d" "logic cells removed" [llength $removed]]
puts $report [format "# %-24s %8d" "hold cells removed" [llength $hold_removed]]
puts $report [format "# %-24s %8d" "released cells resized" [llength $resized]]
puts $report [format "# %-24s %8d" "released cells moved" [llength $moved]]
puts $report [format "# %-24s %8d" "nets routed again" [llength $rerouted]]
puts $report "\n# Removed cells"
foreach item $removed {
    puts $report "removed  [join $item {  }]"
}
foreach item $hold_removed {
    puts $report "hold     [join $item {  }]"
}
foreach item $resized {
    puts $report "resized  [join $item {  }]"
}
foreach item $moved {
    puts $report "moved    [join $item {  }]"
}
close $report
puts "eco_logic: [llength $new_cells] cells added, [llength $removed] removed, [llength $rerouted] nets routed again"

save_stage
