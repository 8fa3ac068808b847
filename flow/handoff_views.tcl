# ----------------------------------------------------------------------------
# handoff_views.tcl  Hand-off Liberty, SDC, netlists and pin order
# ----------------------------------------------------------------------------

set level    $::env(LEVEL)
set build    $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set previous $::env(PREVIOUS)
set handoff  $::env(HANDOFF_DIR)
set view     $::env(VIEW)
file mkdir $handoff $build/handoff

source flow/$level.cfg.tcl

# ============================================================================
# Libraries of one corner
# ============================================================================
# The constraints and netlists are written at the slow corner, and each
# timing view in a session of its own corner and mode.
set corner ss
if {$view eq "liberty"} {
    set corner $::env(CORNER)
}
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

# The top's timing view is built on the lane's hand-off view of the same
# mode and corner, whose scan_en and test_mode pins are held as the top
# holds them. The constraints and netlists need only the flow's view.
if {$level eq "smj_top"} {
    if {$view eq "liberty"} {
        read_liberty $handoff/smj_lane_$::env(MODE)_$corner.lib
    } else {
        read_liberty $::env(VIEWS)/smj_lane_$corner.lib
    }
}

read_db $build/$previous.odb
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]

# ============================================================================
# Netlists and pin order
# ============================================================================
if {$view eq "netlist"} {
    # A master whose every pin is a supply pin is physical only: fill, tap
    # and decap. Tie cells drive logic and stay in both netlists.
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signals [lmap term [$master getMTerms] {
                expr {[$term getSigType] in {POWER GROUND} ? [continue] : [$term getName]}
            }]
            if {![llength $signals]} {
                lappend physical [$master getName]
            }
        }
    }
    set used {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {$name in $physical} {
            dict incr used $name
        }
    }

    write_verilog -include_pwr_gnd $handoff/$level.v
    write_verilog -remove_cells $physical $handoff/${level}_logic.v
    puts "views: $level.v with every instance, ${level}_logic.v without [join [lmap {name count} $used { format "%s %d" $name $count }] {, }]"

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
    set order [open $handoff/${level}_pins.txt w]
    puts $order "# Pin order of $level, written by flow/handoff_views.tcl from $previous.odb"
    puts $order [format "# %-22s %-6s %-6s %10s %10s" port edge layer x_um y_um]
    foreach pin $pins {
        lassign $pin rank along name edge layer x y
        puts $order [format "%-24s %-6s %-6s %10.3f %10.3f" $name $edge $layer $x $y]
    }
    close $order
    puts [format "views: %d pins in ${level}_pins.txt" [llength $pins]]
    exit
}

# The wires are read ahead of the constraints, whose port budgets are
# taken from the extracted clock tree.
read_spef $build/$previous.spef
set ::clock_tree_built 1
set mode $::env(MODE)
set ::env(SIGNOFF_MODE) $mode

# ============================================================================
# Constraints of one mode
# ============================================================================
# Written by the timer, so that the copy is plain SDC with the port
# budgets resolved to their reference pins, and needs no helper script.
if {$view eq "sdc"} {
    read_sdc $cfg(sdc)
    write_sdc -no_timestamp $handoff/${level}_$mode.sdc
    puts "views: ${level}_$mode.sdc from $cfg(sdc)"
    exit
}

# ============================================================================
# Timing view of one mode and corner
# ============================================================================
# A driving cell on the clock port would be counted into every arc of the
# view, so the view is timed from a copy without drivers. Derates are left
# to the chip.
set source [open $cfg(sdc)]
set copy [open $build/handoff/timing_${mode}_$corner.sdc w]
foreach line [split [read $source] "\n"] {
    if {![string match *set_driving_cell* $line]} {
        puts $copy $line
    }
}
close $source
close $copy

read_sdc $build/handoff/timing_${mode}_$corner.sdc
unset_timing_derate

write_timing_model -library_name ${level}_${mode}_$corner -cell_name $level $handoff/${level}_${mode}_$corner.lib
puts [format "views: %s_%s_%s.lib, %.3f x %.3f um, from %s" $level $mode $corner \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $previous]
