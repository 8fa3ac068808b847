# ----------------------------------------------------------------------------
# smj_lane.cfg.tcl  Lane layout settings by flow stage
# ----------------------------------------------------------------------------

# ============================================================================
# Design and kit
# ============================================================================
set cfg(top)            smj_lane
set cfg(sdc)            constraints/smj_lane.sdc
set cfg(vt)             {L R}
set cfg(site)           asap7sc7p5t
set cfg(dont_use)       {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* DFFASRHQN*}
set cfg(signal_layers)  M2-M6
set cfg(clock_layers)   M4-M6

# ============================================================================
# Floorplan
# ============================================================================
# The core is sized from the synthesized cells and the macros at the
# starting utilization, long side east-west. The margin leaves room
# between the rows and the pins on the die edge.
set cfg(utilization)    0.54
set cfg(aspect)         [expr {150.0 / 80.0}]
set cfg(core_margin)    1.08

# ============================================================================
# Macros
# ============================================================================
# Instance pattern, orientation and west edge in um from the core's west
# edge, placed in this order and flush with the core's north edge. In the
# expressions W is the core width, w the macro's width and prev the west
# edge of the macro placed before. The memories' pins lie on their west
# edge in R0, so MY turns them east. The run store banks face each other
# over the merge-join unit; the stage buffers face the sort cells.
set cfg(macros) {
    u_store.u_bank1.*   R0  {$W - $w}
    u_store.u_bank0.*   MY  {$prev - 22.0 - $w}
    u_sort.u_cell8.*    R0  {$prev - $w}
    u_sort.u_cell7.*    MY  {0.36 * $W}
    u_sort.u_cell6.*    R0  {$prev - $w}
}

# Origins on the site grid in x and on the M4 track pitch in y, so that
# the M4 pins of the memories sit on tracks.
set cfg(macro_grid)     {0.054 0.048}
set cfg(macro_halo)     2.0

# ============================================================================
# Taps
# ============================================================================
set cfg(tap_cell)       TAPCELL_ASAP7_75t_R
set cfg(tap_distance)   25

# ============================================================================
# Pins
# ============================================================================
# All ports lie on the south edge: ingest at the west end, the join side
# at the east end, clock, reset and scan between them. Spans are shares
# of the die width.
set cfg(pin_layers)     {M4 M5}
set cfg(pin_groups) {
    {in_* cfg_*}                                   {0.02 0.40}
    {core_clk rst_n scan_* test_mode}              {0.40 0.50}
    {preq_* pgnt_* old_* res_* run_* stat_*}       {0.50 0.98}
}

# ============================================================================
# Power grid
# ============================================================================
# Rails on M1 and M2, straps on M5 and M6; the M6 straps are the lane's
# supply pins, which the top's M7 straps cross.
set cfg(rail_pitch)     0.54
set cfg(m5_strap)       {0.12  0.072 5.40 0.30}
set cfg(m6_strap)       {0.288 0.096 5.40 0.513}

# ============================================================================
# Scan
# ============================================================================
# Each flip-flop and its scan twin. The twins store the complement too and
# drive QN with the value that the plain cells drive on QN (Q of DFFHQx4).
set cfg(scan_twins) {
    DFFHQNx1 SDFHx1  DFFHQNx2 SDFHx2  DFFHQNx3 SDFHx3  DFFHQx4 SDFHx4
    DFFLQNx1 SDFLx1  DFFLQNx2 SDFLx2  DFFLQNx3 SDFLx3  DFFLQx4 SDFLx4
}
set cfg(scan_enable)    scan_en

# ============================================================================
# Placement
# ============================================================================
set cfg(density)        0.72
set cfg(timing_paths)   20

# ============================================================================
# Scan chains
# ============================================================================
# Chains are stitched after global placement, given as the first and last
# port index and the clock of their flops. Each chain snakes through bands
# four rows high. The pattern marks a synchronizer's first stage, which is
# kept away from the end of a chain.
set cfg(scan_chains)    {{0 7 core_clk}}
set cfg(scan_band)      1.08
set cfg(scan_sync)      {sync[^./]*\.stage1(?![0-9])}

# ============================================================================
# Clock tree
# ============================================================================
# Clock wires are estimated as M5, where the trunks are routed. The
# platform's clock value (51 ohm/um) is near three times that of M5 and
# would make the tree deeper than it needs to be.
set cfg(cts_wire_layer) M5
set cfg(cts_buffer)     BUFx12_ASAP7_75t_L
set cfg(cts_max_skew)   40

# Hold is repaired 15 ps past zero on estimated wires. Extraction after
# routing takes about 5 ps of that at the fast corner, and hold inside the
# lane reads 4 to 6 ps worse in the top's flat timing than in the lane.
set cfg(hold_margin)    15

# ============================================================================
# Timing by mode
# ============================================================================
# Ports that sign-off's modes hold by case analysis and the flow leaves free
set cfg(mode_ports)     {scan_en test_mode}

# ============================================================================
# Routing
# ============================================================================
set cfg(route_adjust)   {M2 0.30 M3 0.20 M4 0.15 M5 0.10 M6 0.10}
set cfg(route_iters)    64
set cfg(fill_cells)     {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
