# ----------------------------------------------------------------------------
# top_pdn.tcl  Supply grid from M1 rails to the M9 mesh
# ----------------------------------------------------------------------------

source flow/load.tcl
load_stage

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================
# The M9 straps are the block's supply pins, where the bumps feed it.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $cfg(rail_pitch) -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $cfg(rail_pitch) -offset 0 -followpins

foreach layer {M5 M6 M7 M8 M9} {
    lassign $cfg([string tolower $layer]_strap) width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cfg(m7_cut_pitch)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cfg(m9_cut_pitch)

# ============================================================================
# Lanes
# ============================================================================
# The lanes' supply pins are their M6 straps, which the M7 straps cross.
define_pdn_grid -name lanes -macro -cells smj_lane -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch $cfg(m7_cut_pitch)

# ============================================================================
# Memories
# ============================================================================
# The memories' supply pins are M4 bars, which the M5 straps take in.
define_pdn_grid -name memories -macro -cells fakeram_256x64 -voltage_domains CORE \
    -halo [lrepeat 2 [lindex $cfg(macro_halo) 0]]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

# ============================================================================
# Bump feed points
# ============================================================================
# The bumps of each rail stand a bump pitch apart in both directions, over
# every few M9 straps of the rail where the straps are closer. Their rows
# repeat every bump pitch from the rail's offset, counted from the strap's
# south end, and every row whose pad reaches the strap feeds it. A bump
# feeds its strap at points 2 um apart over the pad's length, because M9
# is thin (about 0.4 ohm/sq) and one point would draw the bump's whole
# current through one spot. A point whose 2 um square would leave the
# strap is dropped. The points are written in the form of the sign-off
# configuration's [power] sources, a bump a line.
set strap_step  [expr {round($cfg(bump_pitch) / [lindex $cfg(m9_strap) 2])}]
set point_step  2.0
set point_count [expr {round($cfg(bump_pad) / $point_step) + 1}]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lines {}
foreach {net offset} $cfg(bump_offsets) {
    set straps {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
            lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
                                 [expr {double([$wire yMin]) / $dbu}] [expr {double([$wire yMax]) / $dbu}]]
        }
    }
    if {![llength $straps]} {
        error "pdn: $net has no M9 strap"
    }

    lappend lines "sources.$net = \["
    set index -1
    foreach strap [lsort -real -index 0 $straps] {
        lassign $strap x bottom top
        if {[incr index] % $strap_step} continue
        set first [expr {$bottom + $offset - ceil($offset / $cfg(bump_pitch)) * $cfg(bump_pitch)}]
        for {set centre $first} {$centre - $cfg(bump_pad) / 2 <= $top} {set centre [expr {$centre + $cfg(bump_pitch)}]} {
            set bump {}
            for {set point 0} {$point < $point_count} {incr point} {
                set y [format %.1f [expr {$centre - $cfg(bump_pad) / 2 + $point * $point_step}]]
                if {$y - $point_step / 2 >= $bottom && $y + $point_step / 2 <= $top} {
                    lappend bump [format {["M9", %.2f, %s]} $x $y]
                }
            }
            if {[llength $bump]} {
                lappend lines "    [join $bump {, }],"
            }
        }
    }
    if {[lindex $lines end] eq "sources.$net = \["} {
        error "pdn: no feed point of $net lies on an M9 strap"
    }
    lappend lines "\]"
}
set report [open $build/reports/feed_points.toml w]
puts $report [join $lines "\n"]
close $report

save_stage
