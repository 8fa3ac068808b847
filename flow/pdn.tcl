# ----------------------------------------------------------------------------
# pdn.tcl  Supply grid of rails, straps and memory straps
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
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $cfg(rail_pitch) -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $cfg(rail_pitch) -offset 0 -followpins

lassign $cfg(m5_strap) width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset

lassign $cfg(m6_strap) width spacing pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ============================================================================
# Memories
# ============================================================================
# The memory grids take no halo. With one, they would clear the core's M5
# straps from the halo's edge, where the rails beside a memory end and
# need them.
define_pdn_grid -name memories -macro -default -voltage_domains CORE

lassign $cfg(memory_strap) width spacing pitch offset
add_pdn_stripe -grid memories -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset

add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# ============================================================================
# Memory bar vias
# ============================================================================
# pdngen fills the whole 0.096 um height of a supply bar with the M4 of its
# V4 via. That height is an even multiple of the M4 width, which the M4
# width rules forbid, and the memories have no layout to cover it in a GDS
# without their pins. Each via is rebuilt with one cut in M4 of the
# minimum width, 11 nm longer than the cut at both ends as in VIA45, which
# is legal alone and stays within the bar. Two cuts span 0.082 um, and the
# next legal height above that (0.120 um) would leave the bar.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set replaced [dict create]
foreach via [$block getVias] {
    if {![$via hasParams] || [[$via getBottomLayer] getName] ne "M4"} {
        continue
    }
    set params [$via getViaParams]
    $params setNumCutRows 1
    $params setXBottomEnclosure [expr {round(0.011 * $dbu)}]
    $params setYBottomEnclosure 0
    $params setXTopEnclosure 0
    $params setYTopEnclosure 0
    set bar_via [odb::dbVia_create $block "via4_5_bar_[$params getXCutSize]_[dict size $replaced]"]
    $bar_via setViaGenerateRule [$via getViaGenerateRule]
    $bar_via setViaParams $params
    dict set replaced $via $bar_via
}

set count 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || ![dict exists $replaced [$box getBlockVia]]} {
                continue
            }
            lassign [$box getViaXY] x y
            set type [$box getWireShapeType]
            set bar_via [dict get $replaced [$box getBlockVia]]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $bar_via $x $y $type
            incr count
        }
    }
}
if {!$count} {
    error "pdn: no memory bar via to rebuild"
}
puts "pdn: $count memory bar vias rebuilt with one cut"

check_power_grid -net VDD
check_power_grid -net VSS

# ============================================================================
# Memory supply bars
# ============================================================================
# Every M4 supply bar of every memory must hold a via of its net, and the
# straps over it must reach the M6 straps.
set block [ord::get_db_block]
set report [open $build/reports/${stage}_memories.rpt w]
puts $report [format "%-28s %-20s %-4s %6s %8s %8s %8s" \
    memory cell net straps bars "V4 cuts" "V5 cuts"]
set missed 0

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set outline [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set straps 0
        set cuts [dict create M4 0 M5 0]
        set vias {}
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire xMin] < [$outline xMin] || [$wire xMax] > [$outline xMax]
                    || [$wire yMin] < [$outline yMin] || [$wire yMax] > [$outline yMax]} {
                    continue
                }
                if {![$wire isVia]} {
                    if {[[$wire getTechLayer] getName] eq "M5"} {
                        incr straps
                    }
                    continue
                }
                set via [$wire getBlockVia]
                if {$via eq "NULL"} {
                    continue
                }
                set bottom [[$via getBottomLayer] getName]
                if {![dict exists $cuts $bottom]} {
                    continue
                }
                set params [$via getViaParams]
                dict incr cuts $bottom [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
                if {$bottom eq "M4"} {
                    lappend vias [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
                }
            }
        }

        set bars 0
        set reached 0
        foreach bar [$iterm getGeometries] {
            lassign $bar layer rect
            if {[$layer getName] ne "M4"} {
                continue
            }
            incr bars
            foreach via $vias {
                lassign $via x0 y0 x1 y1
                if {$x0 < [$rect xMax] && $x1 > [$rect xMin] && $y0 < [$rect yMax] && $y1 > [$rect yMin]} {
                    incr reached
                    break
                }
            }
        }

        set name [[$iterm getMTerm] getName]
        puts $report [format "%-28s %-20s %-4s %6d %4d/%-3d %8d %8d" [$inst getName] \
            [[$inst getMaster] getName] $name $straps $reached $bars [dict get $cuts M4] [dict get $cuts M5]]
        if {$reached < $bars || ![dict get $cuts M5]} {
            puts "pdn: [$inst getName]/$name reaches $reached of $bars bars, [dict get $cuts M5] V5 cuts"
            incr missed
        }
    }
}
close $report

if {$missed} {
    error "pdn: $missed memory supply pins are not wholly on the grid, see $build/reports/${stage}_memories.rpt"
}
puts "pdn: every memory supply bar holds a via, see $build/reports/${stage}_memories.rpt"

save_stage
