# ----------------------------------------------------------------------------
# repair_options.tcl  Hold repair options beyond OpenROAD's own
# ----------------------------------------------------------------------------

# laypnr's hold repair also pads endpoints that meet the margin narrowly,
# which on a routed block added 707 buffers for 22 endpoints below it.
# -hold_missed_only keeps it to the endpoints below the margin.
proc hold_repair_options {} {
    list -hold_missed_only
}
