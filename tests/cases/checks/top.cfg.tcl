# ----------------------------------------------------------------------------
# top.cfg.tcl  Settings of the small top for the target checks
# ----------------------------------------------------------------------------

# ============================================================================
# Design and kit
# ============================================================================
set cfg(signal_layers)  M2-M7
set cfg(clock_layers)   M4-M7
set cfg(block_lefs)     [list $::env(VIEWS)/smj_lane.lef]

# ============================================================================
# Floorplan
# ============================================================================
set cfg(lane_channel)   1.08
set cfg(channel_limit)  12.0
set cfg(band_height)    4.32

# ============================================================================
# Lanes and memories
# ============================================================================
set cfg(lanes) {
    u_lane0  north  west  R0
    u_lane1  north  east  MY
    u_lane2  south  west  MX
    u_lane3  south  east  R180
}
set cfg(band_macros) {
    u_sched.u_bitmap0.*    MY
    u_sched.u_bitmap1.*    R0
}
set cfg(row_halo)       0.54
set cfg(macro_halo)     {0.54 1.08}

# ============================================================================
# Pins
# ============================================================================
set cfg(pin_groups) {
    {rw_* rr_*}                     top     {0.20 0.80}
    {tin_* core_clk scan_*}         bottom  {0.10 0.50}
    {pair_* csr_*}                  bottom  {0.50 0.90}
    {pw_*}                          left    band
    {pe_*}                          right   band
}
set cfg(pin_layers)     {{M4 M6} M7}
