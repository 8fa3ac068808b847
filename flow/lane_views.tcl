# ----------------------------------------------------------------------------
# lane_views.tcl  Routed lane abstract and timing view of one corner
# ----------------------------------------------------------------------------

set build    $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set previous $::env(PREVIOUS)
set views    $::env(VIEWS)
set corner   $::env(CORNER)
file mkdir $views

# A view of the crosstalk bound counts every coupling capacitor of the
# lane's wires at a factor (twice for setup at SS, none for hold at FF),
# for the top's ECO, which judges the bound through the lane's edge. The
# hand-off views count them at their value.
set coupling [expr {[info exists ::env(COUPLING_FACTOR)] ? $::env(COUPLING_FACTOR) : 1.0}]
set view     [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : "smj_lane_$corner"}]

source flow/$::env(LEVEL).cfg.tcl

# ============================================================================
# Libraries of one corner
# ============================================================================
# With several corners in one session every view would get the slow
# corner's clock-to-output, which hides hold misses at the top.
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
# A driving cell on the clock port would be counted into every arc of the
# view (25 ps), so the view is timed from a copy of the constraints
# without any. Derates are left to the top, which applies its own.
set source [open $cfg(sdc)]
set copy [open $views/$view.sdc w]
foreach line [split [read $source] "\n"] {
    if {![string match *set_driving_cell* $line]} {
        puts $copy $line
    }
}
close $source
close $copy

set ::clock_tree_built 1
read_sdc $views/$view.sdc
unset_timing_derate
read_spef -coupling_reduction_factor $coupling $build/$previous.spef

# ============================================================================
# Views
# ============================================================================
write_timing_model -library_name $view -cell_name smj_lane $views/$view.lib

# Every layer up to M6 is blocked over the whole outline, so that the top
# crosses the lane on M7 and above only.
if {$corner eq "ss" && $view eq "smj_lane_ss"} {
    write_abstract_lef -bloat_occupied_layers $views/smj_lane.lef
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
puts [format "views: %s %.3f x %.3f um, %s corner, coupling at %s times its value, from %s" \
    $view [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $corner $coupling $previous]
