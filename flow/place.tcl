# ----------------------------------------------------------------------------
# place.tcl  Global placement, timing and routability driven
# ----------------------------------------------------------------------------

source flow/load.tcl
load_stage

# Placement weights nets by timing but leaves the netlist alone. Buffering
# waits for detailed placement, where the repair has legal places.
global_placement -timing_driven -routability_driven -density $cfg(density) \
    -keep_resize_below_overflow 0

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1

write_verilog $build/$stage.v
save_stage
