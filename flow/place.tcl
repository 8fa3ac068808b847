# ----------------------------------------------------------------------------
# place.tcl  Global placement, timing and routability driven
# ----------------------------------------------------------------------------

source flow/load.tcl
load_stage

global_placement -timing_driven -routability_driven -density $cfg(density)

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1

write_verilog $build/$stage.v
save_stage
