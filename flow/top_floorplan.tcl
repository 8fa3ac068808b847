# ----------------------------------------------------------------------------
# top_floorplan.tcl  Top outline derived from the lane's abstract
# ----------------------------------------------------------------------------

source flow/load.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $cfg(vt) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [concat $memory_lefs $cfg(block_lefs)] {
    read_lef $lef
}
read_verilog $build/$previous.v
link_design $cfg(top)
read_sdc $cfg(sdc)

# ============================================================================
# Outline
# ============================================================================
set db   [ord::get_db]
set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
set lane [$db findMaster smj_lane]
set site [[lindex [$db getLibs] 0] findSite $cfg(site)]
if {$lane eq "NULL" || $site eq "NULL"} {
    error "floorplan: no smj_lane abstract or no site $cfg(site)"
}
set lane_width  [expr {double([$lane getWidth]) / $dbu}]
set lane_height [expr {double([$lane getHeight]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]
set site_width  [expr {double([$site getWidth]) / $dbu}]

proc rows {length} {
    expr {$::row_height * ceil($length / $::row_height - 1e-6)}
}

set strip  [rows $cfg(port_strip)]
set band   [rows $cfg(band_height)]
set height [expr {2 * $strip + 2 * [rows $lane_height] + $band}]
# Each lane may move by up to one pitch of its pin layer to put its pins
# on the top's tracks.
set pin_pitch  [[[ord::get_db_tech] findLayer $cfg(lane_pin_layer)] getPitch]
set track_room [expr {2.0 * $pin_pitch / $dbu}]
set width  [expr {2 * $cfg(edge_margin) + 2 * $lane_width + $cfg(lane_channel) + $track_room}]
set width  [expr {$site_width * ceil($width / $site_width - 1e-6)}]
set margin $cfg(core_margin)

set derivation [join [list \
    [format "lane outline   %8.3f x %.3f um (abstract)" $lane_width $lane_height] \
    [format "port strip     %8.3f um = %.1f um, up to whole rows" $strip $cfg(port_strip)] \
    [format "band           %8.3f um = %.1f um, up to whole rows, corridor %.1f um" $band $cfg(band_height) $cfg(corridor)] \
    [format "die height     %8.3f um = 2 x %.3f + 2 x %.3f + %.3f" $height $strip [rows $lane_height] $band] \
    [format "die width      %8.3f um = 2 x %.1f + 2 x %.3f + %.1f + %.3f, up to whole sites" \
        $width $cfg(edge_margin) $lane_width $cfg(lane_channel) $track_room] \
    [format "aspect         %8.3f" [expr {$width / $height}]] \
    [format "core margin    %8.3f um" $margin] \
    ] "\n"]
puts $derivation
set report [open $build/reports/floorplan.txt w]
puts $report $derivation
close $report

initialize_floorplan -site $cfg(site) \
    -die_area  [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl
apply_settings

save_stage
