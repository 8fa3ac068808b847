# ----------------------------------------------------------------------------
# top_views.tcl  Routed top abstract, pin order and timing views
# ----------------------------------------------------------------------------

set build    $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set previous $::env(PREVIOUS)
set handoff  $::env(HANDOFF_DIR)
set corner   $::env(CORNER)
set mode     $::env(MODE)
file mkdir $handoff

source flow/$::env(LEVEL).cfg.tcl

# ============================================================================
# Libraries of one corner
# ============================================================================
# One corner a session, as for the lane, so that each view keeps its own
# corner's clock-to-output.
set tag [dict get {ss SS tt TT ff FF} $corner]
foreach vt $cfg(vt) {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                   SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group ${vt}VT $tag]
    }
}

set memory_file [open $::env(MEMORY_LIST)]
foreach {name lef lib} [read $memory_file] {
    read_liberty $lib
}
close $memory_file

# The settings list the lane's ss and ff views alone, so the view of the
# corner is read by its name.
read_liberty $::env(VIEWS)/smj_lane_$corner.lib

# The wires are read ahead of the constraints, whose port budgets are
# taken from the extracted clock tree.
read_db $build/$previous.odb
read_spef $build/$previous.spef
set ::clock_tree_built 1

# ============================================================================
# Constraints of one mode
# ============================================================================
# Each mode is read in a session of its own, because a second read_sdc
# adds to the first. The copy is written by the timer, so that it holds
# plain SDC with the port budgets resolved to their reference pins.
if {$mode ne "flow"} {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc $cfg(sdc)
    write_sdc -no_timestamp $handoff/smj_top_$mode.sdc
    puts "views: smj_top_$mode.sdc from $cfg(sdc), $corner corner"
    exit
}

# ============================================================================
# Constraints without drivers
# ============================================================================
# The SDC drives every input, the clocks too, and a driving cell on a
# clock port would be counted into every arc of the view. The view is
# timed in the flow's mode from a copy without drivers, and derates are
# left to the chip.
set source [open $cfg(sdc)]
set copy [open $handoff/smj_top_timing_$corner.sdc w]
foreach line [split [read $source] "\n"] {
    if {![string match *set_driving_cell* $line]} {
        puts $copy $line
    }
}
close $source
close $copy

read_sdc $handoff/smj_top_timing_$corner.sdc
unset_timing_derate

# ============================================================================
# Timing view
# ============================================================================
write_timing_model -library_name smj_top_$corner -cell_name smj_top $handoff/smj_top_$corner.lib

set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set block [ord::get_db_block]
set die   [$block getDieArea]
puts [format "views: smj_top %.3f x %.3f um, %s corner, from %s" \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $corner $previous]
if {$corner ne "ss"} {
    exit
}

# ============================================================================
# Abstract
# ============================================================================
# The top routes on M1 to M7 and its power mesh takes M8 and M9, so every
# layer is blocked over the whole outline.
write_abstract_lef -bloat_occupied_layers $handoff/smj_top.lef

# ============================================================================
# Pin order
# ============================================================================
# One line a signal pin, by edge and then by position along the edge.
# A pin that touches no edge of the die stops the session.
set edges {north east south west}
set pins {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            if {[$box yMax] == [$die yMax]} {
                set edge north
                set along $x
            } elseif {[$box xMax] == [$die xMax]} {
                set edge east
                set along $y
            } elseif {[$box yMin] == [$die yMin]} {
                set edge south
                set along $x
            } elseif {[$box xMin] == [$die xMin]} {
                set edge west
                set along $y
            } else {
                error "views: pin [$term getName] lies off the die's edges"
            }
            lappend pins [list [lsearch $edges $edge] $along [$term getName] $edge \
                              [[$box getTechLayer] getName] $x $y]
        }
    }
}
if {![llength $pins]} {
    error "views: no signal pin in $previous"
}

set pins [lsort -integer -index 0 [lsort -real -index 1 [lsort -dictionary -index 2 $pins]]]
set order [open $handoff/smj_top_pins.txt w]
puts $order "# Pin order of smj_top, written by flow/top_views.tcl from $previous.odb"
puts $order [format "# %-22s %-6s %-6s %10s %10s" port edge layer x_um y_um]
foreach pin $pins {
    lassign $pin rank along name edge layer x y
    puts $order [format "%-24s %-6s %-6s %10.3f %10.3f" $name $edge $layer $x $y]
}
close $order
puts [format "views: %d pins in smj_top_pins.txt" [llength $pins]]
