# ----------------------------------------------------------------------------
# smj_top.sdc  Top constraints for the func and shift modes
# ----------------------------------------------------------------------------
# Times in ps, capacitances in fF.

# ============================================================================
# Mode
# ============================================================================
# Sign-off names the mode. The layout flow names none: it times the
# functional clocks and leaves scan_en and test_mode free, so that the shift
# paths get hold repair as well.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

set core_period [dict get {func 1250 shift 10000 flow 1250} $mode]
set fab_period  [dict get {func 1000 shift 10000 flow 1000} $mode]
set reg_period  10000

# ============================================================================
# Clocks
# ============================================================================
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk  -period $fab_period  [get_ports fab_clk]
create_clock -name reg_clk  -period $reg_period  [get_ports reg_clk]

set_clock_uncertainty -setup 38  [get_clocks core_clk]
set_clock_uncertainty -setup 30  [get_clocks fab_clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold  8   [get_clocks {core_clk fab_clk reg_clk}]

# ============================================================================
# Variation
# ============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The scheduler's memories have a typical view only, so their delays carry
# 10%. The lane's views are written for each corner and take the 5%.
set typical_only [get_lib_cells {*/fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# ============================================================================
# Test mode
# ============================================================================
if {$mode ne "flow"} {
    set test [expr {$mode eq "shift"}]
    # Scan enable is low in functional mode and high while chains shift.
    set_case_analysis $test [get_ports scan_en]
    # Test mode bypasses the reset synchronizers and is held with scan enable.
    set_case_analysis $test [get_ports test_mode]
}

# ============================================================================
# Drivers and loads
# ============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================
# Each delay is the outside's share of the period, and the least delays
# are 0. In shift every clock runs at 100 MHz and every port leaves the
# outside 60% of the period.
set fabric_max [dict get {func  690 flow  690 shift 6000} $mode]
set ingest_max [dict get {func  750 flow  750 shift 6000} $mode]
set pair_max   [dict get {func  625 flow  625 shift 6000} $mode]
set csr_max    [dict get {func 5000 flow 5000 shift 6000} $mode]
set bus_max    [dict get {func  600 flow  600 shift 6000} $mode]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside  [at_mean_arrival fab_clk]
set reg_outside  [at_mean_arrival reg_clk]

# run write and run read, north edge
set fabric_in  [get_ports {rw_ready rr_req_ready rr_rsp_valid rr_rsp_data[*] rr_rsp_tag[*] rr_rsp_last}]
set fabric_out [get_ports {rw_valid rw_addr[*] rw_data[*] rw_last
                           rr_req_valid rr_req_addr[*] rr_req_beats[*] rr_req_tag[*] rr_rsp_ready}]
set_input_delay  {*}$core_outside -max $fabric_max $fabric_in
set_input_delay  {*}$core_outside -min 0           $fabric_in
set_output_delay {*}$core_outside -max $fabric_max $fabric_out
set_output_delay {*}$core_outside -min 0           $fabric_out

# tuple ingest
set ingest_in  [get_ports {tin_valid tin_data[*] tin_keep[*] tin_side tin_last}]
set ingest_out [get_ports {tin_ready}]
set_input_delay  {*}$core_outside -max $ingest_max $ingest_in
set_input_delay  {*}$core_outside -min 0           $ingest_in
set_output_delay {*}$core_outside -max $ingest_max $ingest_out
set_output_delay {*}$core_outside -min 0           $ingest_out

# result pairs
set pair_in    [get_ports {pair_ready}]
set pair_out   [get_ports {pair_valid pair_data[*] pair_keep[*]}]
set_input_delay  {*}$core_outside -max $pair_max $pair_in
set_input_delay  {*}$core_outside -min 0         $pair_in
set_output_delay {*}$core_outside -max $pair_max $pair_out
set_output_delay {*}$core_outside -min 0         $pair_out

# register port
set csr_in     [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set csr_out    [get_ports {csr_ack csr_rdata[*]}]
set_input_delay  {*}$reg_outside -max $csr_max $csr_in
set_input_delay  {*}$reg_outside -min 0        $csr_in
set_output_delay {*}$reg_outside -max $csr_max $csr_out
set_output_delay {*}$reg_outside -min 0        $csr_out

# neighbor bus
set bus_in     [get_ports {pw_valid pw_data[*]}]
set bus_out    [get_ports {pe_valid pe_data[*]}]
set_input_delay  {*}$fab_outside -max $bus_max $bus_in
set_input_delay  {*}$fab_outside -min 0        $bus_in
set_output_delay {*}$fab_outside -max $bus_max $bus_out
set_output_delay {*}$fab_outside -min 0        $bus_out

# scan chains: 0 to 49 on core_clk, 50 on fab_clk, 51 on reg_clk
set scan_core_in  {}
set scan_core_out {}
for {set chain 0} {$chain < 50} {incr chain} {
    lappend scan_core_in  scan_in\[$chain\]
    lappend scan_core_out scan_out\[$chain\]
}
set scan_core_in  [get_ports $scan_core_in]
set scan_core_out [get_ports $scan_core_out]
set_input_delay  {*}$core_outside -max [expr {0.6 * $core_period}] $scan_core_in
set_input_delay  {*}$core_outside -min 0                           $scan_core_in
set_output_delay {*}$core_outside -max [expr {0.6 * $core_period}] $scan_core_out
set_output_delay {*}$core_outside -min 0                           $scan_core_out

set_input_delay  {*}$fab_outside -max [expr {0.6 * $fab_period}] [get_ports {scan_in[50]}]
set_input_delay  {*}$fab_outside -min 0                          [get_ports {scan_in[50]}]
set_output_delay {*}$fab_outside -max [expr {0.6 * $fab_period}] [get_ports {scan_out[50]}]
set_output_delay {*}$fab_outside -min 0                          [get_ports {scan_out[50]}]

set_input_delay  {*}$reg_outside -max [expr {0.6 * $reg_period}] [get_ports {scan_in[51]}]
set_input_delay  {*}$reg_outside -min 0                          [get_ports {scan_in[51]}]
set_output_delay {*}$reg_outside -max [expr {0.6 * $reg_period}] [get_ports {scan_out[51]}]
set_output_delay {*}$reg_outside -min 0                          [get_ports {scan_out[51]}]

# ============================================================================
# Resets
# ============================================================================
# Each reset pin is asynchronous and enters a two-flop synchronizer on its
# own clock, for assertion and release. The pin is bounded by one period of
# that clock and has no hold requirement, because the synchronizer takes a
# change at any time. In shift the synchronizers are bypassed, and the same
# bound covers the pin's paths to every register of its domain.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n por_n}]
# The first stage resolves against core_clk whenever the pin moves.
set_false_path -hold -from [get_ports {core_rst_n por_n}]

# fab_rst_n enters the pass-through's synchronizer on fab_clk.
set_max_delay $fab_period -ignore_clock_latency -from [get_ports fab_rst_n]
# The first stage resolves against fab_clk whenever the pin moves.
set_false_path -hold -from [get_ports fab_rst_n]

# reg_rst_n enters the register port's synchronizer on reg_clk.
set_max_delay $reg_period -ignore_clock_latency -from [get_ports reg_rst_n]
# The first stage resolves against reg_clk whenever the pin moves.
set_false_path -hold -from [get_ports reg_rst_n]

# ============================================================================
# Crossings between core_clk and reg_clk
# ============================================================================
# The clocks are asynchronous. Every signal that crosses is either a level
# into a two-flop synchronizer or data held stable while a synchronized
# level qualifies it. Each crossing is bounded by one core_clk period,
# counted without clock latency, and has no hold requirement. Held data may
# feed several registers of the receiving domain, so its bound runs to
# that clock.
set crossing_bound 1250

set start_request   [get_cells {u_reg_port.request_q*}]
set start_sync      [get_cells {u_core_ctrl.u_start_sync.stage1*}]
set start_ack       [get_cells {u_core_ctrl.start_seen*}]
set start_ack_sync  [get_cells {u_reg_port.u_start_ack_sync.stage1*}]
set start_hold      [get_cells {u_reg_port.hold_key_format* u_reg_port.hold_run_base*}]
set status_request  [get_cells {u_reg_port.status_q*}]
set status_sync     [get_cells {u_core_ctrl.u_status_sync.stage1*}]
set status_ack      [get_cells {u_core_ctrl.status_seen*}]
set status_ack_sync [get_cells {u_reg_port.u_status_ack_sync.stage1*}]
set snapshot_hold   [get_cells {u_core_ctrl.hold_*}]

# START request level into the core's synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from $start_request -to $start_sync
# START request level: the first stage may go metastable, so hold is free.
set_false_path -hold -from $start_request -to $start_sync

# START acknowledge level back into the register port's synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from $start_ack -to $start_ack_sync
# START acknowledge level: the first stage may go metastable, so hold is free.
set_false_path -hold -from $start_ack -to $start_ack_sync

# Key format and run base are held on reg_clk while the request is high,
# and the core takes them only on the rising edge of its synchronized copy.
set_max_delay $crossing_bound -ignore_clock_latency -from $start_hold -to [get_clocks core_clk]
# Key format and run base are stable for two core_clk cycles before capture.
set_false_path -hold -from $start_hold -to [get_clocks core_clk]

# Status request level into the core's synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from $status_request -to $status_sync
# Status request level: the first stage may go metastable, so hold is free.
set_false_path -hold -from $status_request -to $status_sync

# Status acknowledge level back into the register port's synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from $status_ack -to $status_ack_sync
# Status acknowledge level: the first stage may go metastable, so hold is free.
set_false_path -hold -from $status_ack -to $status_ack_sync

# The snapshot is held on core_clk while the acknowledge is high, and the
# register port reads it only after its synchronized copy of that level.
set_max_delay $crossing_bound -ignore_clock_latency -from $snapshot_hold -to [get_clocks reg_clk]
# The snapshot is stable for two reg_clk cycles before it is read.
set_false_path -hold -from $snapshot_hold -to [get_clocks reg_clk]

# ============================================================================
# Scan enable and test mode in the flow
# ============================================================================
# Sign-off holds both pins by case analysis. The flow leaves them free and
# only bounds them by the shift period, because they reach all three
# domains and are static while any clock is timed.
if {$mode eq "flow"} {
    # Static test pins, bounded by the shift period.
    set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
    # Static test pins change only while the clocks are stopped.
    set_false_path -hold -from [get_ports {scan_en test_mode}]
}
