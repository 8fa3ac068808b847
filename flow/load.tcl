# ----------------------------------------------------------------------------
# load.tcl  Libraries, settings and checkpoints of a layout stage
# ----------------------------------------------------------------------------

set level    $::env(LEVEL)
set build    $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set stage    $::env(STAGE)
set previous $::env(PREVIOUS)
file mkdir $build/reports

source flow/$level.cfg.tcl

# ============================================================================
# Timing libraries
# ============================================================================
# Standard cells first, as the first library sets the time unit (ps). The
# memories have only a typical view, which stands in at both corners.
define_corners ss ff

foreach {corner tag} {ss SS ff FF} {
    foreach vt $cfg(vt) {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                       OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                       SIMPLE_%s_%s_nldm_211120.lib.gz} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group ${vt}VT $tag]
        }
    }
}

set memory_lefs {}
set memory_file [open $::env(MEMORY_LIST)]
foreach {name lef lib} [read $memory_file] {
    read_liberty -corner ss $lib
    read_liberty -corner ff $lib
    lappend memory_lefs $lef
}
close $memory_file

# Hardened blocks of the level, one view a corner. The ECO reads the views
# of the crosstalk bound where the level has them.
set block_libs_key [expr {$stage eq "eco" && [info exists cfg(eco_block_libs)] ? "eco_block_libs" : "block_libs"}]
if {[info exists cfg($block_libs_key)]} {
    foreach {corner lib} $cfg($block_libs_key) {
        read_liberty -corner $corner $lib
    }
}

# ============================================================================
# Checkpoints
# ============================================================================
# Each stage starts from the checkpoint of the stage before, with the
# constraints and wire values read again, since the database holds neither.
proc load_stage {} {
    read_db $::build/$::previous.odb
    read_sdc $::cfg(sdc)
    apply_settings
}

proc apply_settings {} {
    source $::platform/setRC.tcl
    set_dont_use $::cfg(dont_use)
    set_routing_layers -signal $::cfg(signal_layers) -clock $::cfg(clock_layers)
}

# The database is written under a temporary name first, so that a failed
# stage never leaves a checkpoint that make would take as done.
proc save_stage {} {
    write_def $::build/$::stage.def
    write_db $::build/$::stage.tmp.odb
    file rename -force $::build/$::stage.tmp.odb $::build/$::stage.odb
}

proc core_box {} {
    set core [[ord::get_db_block] getCoreArea]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $dbu} }
}
