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
# every few M9 straps of the rail where the straps are closer. Points are
# taken on those straps, a bump pitch apart along them and starting at the
# rail's offset from the strap's end, and are written in the form of the
# sign-off configuration's [power] sources.
set strap_step [expr {round($cfg(bump_pitch) / [lindex $cfg(m9_strap) 2])}]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lines {}
foreach {net offset} $cfg(bump_offsets) {
    set points {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
            set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
            set strap {}
            for {set y [expr {double([$wire yMin]) / $dbu + $offset}]} \
                {$y <= double([$wire yMax]) / $dbu} {set y [expr {$y + $cfg(bump_pitch)}]} {
                lappend strap [format {["M9", %.2f, %.1f]} $x $y]
            }
            lappend points [list $x [join $strap ", "]]
        }
    }
    if {![llength $points]} {
        error "pdn: $net has no M9 strap"
    }
    lappend lines "sources.$net = \["
    set index 0
    foreach point [lsort -real -index 0 $points] {
        if {$index % $strap_step == 0} {
            lappend lines "    [lindex $point 1],"
        }
        incr index
    }
    lappend lines "\]"
}
set report [open $build/reports/feed_points.toml w]
puts $report [join $lines "\n"]
close $report

save_stage
