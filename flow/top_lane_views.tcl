# ----------------------------------------------------------------------------
# top_lane_views.tcl  Lane abstract and timing view of one corner
# ----------------------------------------------------------------------------

set build    $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set previous $::env(PREVIOUS)
set views    $::env(VIEWS)
set corner   $::env(CORNER)
file mkdir $views

source flow/$::env(LEVEL).cfg.tcl

# ============================================================================
# Libraries of one corner
# ============================================================================
# A session with both corners loaded gives every view the slow corner's
# clock-to-output, which would hide hold misses at the top.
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

read_db $build/$previous.odb

# ============================================================================
# Constraints without drivers
# ============================================================================
# The driving cells of the lane's constraints would be counted into every
# arc of the view (25 ps), so the view is written from a copy without them.
# Derates are left to the top, which applies its own to the view's arcs.
set source [open $cfg(sdc)]
set copy [open $views/smj_lane_views.sdc w]
foreach line [split [read $source] "\n"] {
    if {![string match *set_driving_cell* $line]} {
        puts $copy $line
    }
}
close $source
close $copy

read_sdc $views/smj_lane_views.sdc
unset_timing_derate
source $platform/setRC.tcl
estimate_parasitics -placement

# ============================================================================
# Views
# ============================================================================
write_timing_model -library_name smj_lane_$corner -cell_name smj_lane $views/smj_lane_$corner.lib

# Every layer that the lane uses is blocked over its whole outline, so
# that the top routes over it only on M7 even before the lane is routed.
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/smj_lane.lef
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
puts [format "views: smj_lane %.3f x %.3f um, %s corner" \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $corner]
