# ----------------------------------------------------------------------------
# synth.tcl  Synthesis of one level to kit cells
# ----------------------------------------------------------------------------
# Run as: gatesyn tools/synth.tcl, with the settings in the environment
# (see tools.mk).

proc env_or {name {default ""}} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        return [string trim $::env($name)]
    }
    return $default
}

set top       $::env(SYNTH_TOP)
set out       $::env(SYNTH_OUT)
set platform  $::env(PLATFORM_DIR)
file mkdir $out

# ============================================================================
# Libraries
# ============================================================================
# Standard cells first: the first library sets the time unit (ps).
set libs {}
foreach vt [env_or SYNTH_VT "L R"] {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                   OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib
                   SIMPLE_%s_SS_nldm_211120.lib.gz} {
        lappend libs $platform/lib/NLDM/asap7sc7p5t_[format $group ${vt}VT]
    }
}

set macro_lefs {}
set list [open $::env(MEMORY_LIST)]
foreach {name lef lib} [read $list] {
    lappend libs $lib
    lappend macro_lefs $lef
}
close $list
foreach lib [env_or SYNTH_EXTRA_LIBS] { lappend libs $lib }

# DFFHQx4 and DFFLQx4 have no scan twin, and scan cells come in at layout.
read_liberty -dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* DFFASRHQN*} {*}$libs

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt [env_or SYNTH_VT "L R"] {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef {*}$macro_lefs

# ============================================================================
# Design rules
# ============================================================================
# Registers keep their names, their number and the polarity of the source,
# so that sign-off's register checks and the equivalence proof can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names
set_tie_cells -per_port -z_outputs
set_port_buffer -none
if {[env_or SYNTH_RESETS] ne ""} {
    set_reset_inputs [env_or SYNTH_RESETS]
}
set_thread_count [env_or THREADS 1]

# ============================================================================
# Sources
# ============================================================================
set args [list -top $top -ignore_assertions]
foreach parameter [env_or SYNTH_PARAMS] { lappend args -parameter $parameter }
foreach module [env_or SYNTH_BLACKBOXES] { lappend args -blackbox $module }

set files {}
set filelist [open $::env(SYNTH_FILELIST)]
foreach line [split [read $filelist] "\n"] {
    set line [string trim [regsub {//.*|#.*} $line ""]]
    if {$line ne ""} { lappend files $line }
}
close $filelist
# Modules that keep their borders, such as the reset synchronizer, whose
# test-mode bypass must stay one mux at its output so that case analysis
# cuts the raw reset pin from every register but the synchronizer's own.
foreach module [env_or SYNTH_KEEP] {
    set_keep_hierarchy -ports $module
}
read_rtl {*}$args {*}$files

# ============================================================================
# Constraints and build
# ============================================================================
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

# ============================================================================
# Results
# ============================================================================
report_results
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_timing.txt
write_register_record -flat $out/synth_registers.tsv
write_netlist -flat $out/synth.v
