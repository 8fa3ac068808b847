# ----------------------------------------------------------------------------
# smj_lane.sdc  Lane constraints for the func and shift modes
# ----------------------------------------------------------------------------
# Times in ps, capacitances in fF.

# ============================================================================
# Mode
# ============================================================================
# Sign-off names the mode. The layout flow names none: it times the
# functional clock and leaves scan_en and test_mode free, so that the shift
# paths get hold repair as well.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# ============================================================================
# core_clk
# ============================================================================
set core_period [dict get {func 1250 shift 10000 flow 1250} $mode]

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports core_clk]
set_clock_uncertainty -setup 38 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ============================================================================
# Variation
# ============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories have a typical view only, so their delays carry 10%.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# ============================================================================
# Test mode
# ============================================================================
if {$mode ne "flow"} {
    set test [expr {$mode eq "shift"}]
    # Scan enable is low in functional mode and high while chains shift.
    set_case_analysis $test [get_ports scan_en]
    # Test mode is held with scan enable in each mode.
    set_case_analysis $test [get_ports test_mode]
}

# ============================================================================
# Port budgets
# ============================================================================
# Every lane port is registered on both sides, so a port path is one
# register, the wire to the pin, the boundary wire and the top's register.
# The top gets 60% of the period (750 ps at 800 MHz) for its register, the
# boundary wire and its clock skew; the lane keeps 40% (500 ps) for its own
# register and the wire to the pin. The least delays are 0, so the lane
# meets hold at its pins without credit for the top's clock-to-output.
source /opt/signoff/sdc.tcl
set outside   [at_mean_arrival core_clk]
set port_max  [expr {0.6 * $core_period}]

# ingest and configuration
set ingest_in  [get_ports {in_valid in_data[*] in_side in_last cfg_key_format[*] cfg_clear}]
set ingest_out [get_ports {in_credit}]

# sorted run out
set run_in     [get_ports {run_credit}]
set run_out    [get_ports {run_valid run_data[*] run_last}]

# pair request and grant
set pair_in    [get_ports {pgnt_valid pgnt_none pgnt_commit}]
set pair_out   [get_ports {preq_valid preq_bank}]

# older run in
set old_in     [get_ports {old_valid old_data[*] old_last}]
set old_out    [get_ports {old_credit}]

# result pairs out
set res_in     [get_ports {res_credit}]
set res_out    [get_ports {res_valid res_data[*]}]

# status
set stat_out   [get_ports {stat_idle stat_loop_max[*]}]

# reset, from the top's synchronizer
set reset_in   [get_ports {rst_n}]

# scan
set test_in    [get_ports {scan_en test_mode}]
set scan_in    [get_ports {scan_in[*]}]
set scan_out   [get_ports {scan_out[*]}]

foreach ports [list $ingest_in $run_in $pair_in $old_in $res_in $reset_in $test_in] {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $ports
    set_input_delay  {*}$outside -max $port_max $ports
    set_input_delay  {*}$outside -min 0 $ports
}
foreach ports [list $ingest_out $run_out $pair_out $old_out $res_out $stat_out] {
    set_load 10 $ports
    set_output_delay {*}$outside -max $port_max $ports
    set_output_delay {*}$outside -min 0 $ports
}

# A scan pin is one end of a path to or from a top scan port, whose budget
# (the outside takes 60%) covers both levels, so the lane keeps half of
# what is left (250 ps at 800 MHz) and the top the other half for its wire
# across the die. Counted with the lane's 60% instead, such a path through
# both levels missed by 8 ps with coupling counted twice (run r22).
set scan_max [expr {0.8 * $core_period}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $scan_in
set_input_delay  {*}$outside -max $scan_max $scan_in
set_input_delay  {*}$outside -min 0 $scan_in
set_load 10 $scan_out
set_output_delay {*}$outside -max $scan_max $scan_out
set_output_delay {*}$outside -min 0 $scan_out
