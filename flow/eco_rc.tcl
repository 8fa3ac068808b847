# ----------------------------------------------------------------------------
# eco_rc.tcl  Timing ECO on the parasitics that sign-off extracts
# ----------------------------------------------------------------------------
# The third round of the top's timing ECO. It is flow/eco.tcl, whose
# margins, repairs and routing it keeps, with the layout's extraction
# replaced by OpenROAD's on the stage's DEF (flow/extract_rc.tcl), which
# gives the same SPEF as sign-off's. The layout's extractor reads about 6%
# more capacitance, so that on one top (run r30) five scan links kept
# 3.1 ps of hold at FF in the flow and 0.3 to 0.5 ps at sign-off. Coupling
# counts at its value at both corners (flow/smj_top.cfg.tcl), as sign-off
# grounds it.

rename extract_parasitics layout_extract_parasitics
rename write_spef layout_write_spef

proc rc_lefs {} {
    set lefs [list $::platform/lef/asap7_tech_1x_201209.lef]
    foreach vt $::cfg(vt) {
        lappend lefs $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    concat $lefs $::memory_lefs [list $::env(VIEWS)/smj_lane.lef]
}

# The stage's SPEF is written by OpenROAD, in place of the layout's.
proc extract_parasitics {args} {
    set def $::build/${::stage}_rc.def
    write_def $def
    set ::env(EXTRACT_LEFS) [rc_lefs]
    set ::env(EXTRACT_DEF)  $def
    set ::env(EXTRACT_SPEF) $::build/$::stage.spef
    set ::env(PLATFORM_DIR) $::platform
    exec openroad -exit -no_splash -threads 1 flow/extract_rc.tcl >& $::build/logs/${::stage}_rc.log
    file delete $def
    puts "extract: $::build/$::stage.spef by OpenROAD"
}

proc write_spef {file} {
    if {$file ne "$::build/$::stage.spef"} {
        error "eco_rc: only the stage's own SPEF is written, not $file"
    }
}

source flow/eco.tcl
