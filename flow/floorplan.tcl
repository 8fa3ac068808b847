# ----------------------------------------------------------------------------
# floorplan.tcl  Outline, rows and tracks from the synthesized netlist
# ----------------------------------------------------------------------------

source flow/load.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $cfg(vt) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $memory_lefs {
    read_lef $lef
}
read_verilog $build/$previous.v
link_design $cfg(top)
read_sdc $cfg(sdc)

# ============================================================================
# Outline
# ============================================================================
# The utilization is taken over the area that the macros leave free. The
# scan twins that replace the flip-flops add to it, which is printed.
set db  [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set twins [dict create]
foreach {plain scan} $cfg(scan_twins) {
    foreach vt $cfg(vt) {
        set from [$db findMaster ${plain}_ASAP7_75t_$vt]
        set to   [$db findMaster ${scan}_ASAP7_75t_$vt]
        if {$from ne "NULL" && $to ne "NULL"} {
            dict set twins [$from getName] $to
        }
    }
}

set cell_area  0.0
set scan_area  0.0
set macro_area 0.0
set cell_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $twins [$master getName]]} {
        set twin [dict get $twins [$master getName]]
        set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    }
    set scan_area [expr {$scan_area + $area}]
    incr cell_count
}

set core_area [expr {$cell_area / $cfg(utilization) + $macro_area}]
set row_height 0.270
set site_width 0.054
set height [expr {$row_height * ceil(sqrt($core_area / $cfg(aspect)) / $row_height)}]
set width  [expr {$site_width * ceil($cfg(aspect) * $height / $site_width)}]
set margin $cfg(core_margin)

set derivation [join [list \
    [format "cells          %8d" $cell_count] \
    [format "cell area      %10.1f um2" $cell_area] \
    [format "utilization    %10.2f of the area free of macros" $cfg(utilization)] \
    [format "placement area %10.1f um2 = %.1f / %.2f" [expr {$cell_area / $cfg(utilization)}] $cell_area $cfg(utilization)] \
    [format "macro area     %10.1f um2" $macro_area] \
    [format "core area      %10.1f um2" $core_area] \
    [format "aspect         %10.3f (150:80, long side east-west)" $cfg(aspect)] \
    [format "core height    %10.2f um = sqrt(core area / aspect), to whole rows" $height] \
    [format "core width     %10.2f um = aspect x height, to whole sites" $width] \
    [format "die            %10.2f x %.2f um with a %.2f um margin" [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}] $margin] \
    [format "scan cells     %10.1f um2, %.1f%% of the placement area after the scan swap" $scan_area [expr {100 * $scan_area / ($cell_area / $cfg(utilization))}]] \
    ] "\n"]
puts $derivation
set report [open $build/reports/floorplan.txt w]
puts $report $derivation
close $report

initialize_floorplan -site $cfg(site) \
    -die_area  [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $platform/openRoad/make_tracks.tcl
apply_settings

save_stage
