# ----------------------------------------------------------------------------
# repair_options.tcl  Hold repair options beyond OpenROAD's own
# ----------------------------------------------------------------------------

# laypnr's hold repair also pads endpoints that meet the margin narrowly,
# which on a routed block added 707 buffers for 22 endpoints below it.
# -hold_missed_only keeps it to the endpoints below the margin.
proc hold_repair_options {} {
    list -hold_missed_only
}

# laypnr's repair_design also buffers nets into or over hardened blocks
# against crosstalk, which no limit asks for; on the top of release 1.0
# that took 15,978 buffers in the route stage. The setting is kept in the
# database, so it holds for every later stage.
proc crosstalk_repair {state} {
    set_signoff_parts -noise_cures [expr {$state eq "on" ? 1 : 0}]
}
