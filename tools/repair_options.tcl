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

# laypnr's setup repair weighs each step's area against the slack it gains,
# and on the routed top stopped 2.2 ps short of the crosstalk bound on a
# port path ("further steps gained less than they cost", RSZ-9933), which
# itself names -area_per_period as the way further. The ECO touches a few
# dozen cells, so their area counts for little.
proc eco_repair_settings {} {
    set_opt_config -area_per_period 20
}
