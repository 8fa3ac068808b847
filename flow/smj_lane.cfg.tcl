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
# Neighbouring memories keep two sites (0.108 um) apart. Flush, their
# obstructions and supply bars stand 10 nm apart, which the router flags
# as spacing faults that no routing can mend.
set cfg(macros) {
    u_store.u_bank1.*   R0  {$W - $w}
    u_store.u_bank0.*   MY  {$prev - 22.0 - $w}
    u_sort.u_cell8.*    R0  {$prev - 0.108 - $w}
    u_sort.u_cell7.*    MY  {0.36 * $W}
    u_sort.u_cell6.*    R0  {$prev - 0.108 - $w}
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
# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the lane's
# supply pins, which the top's M7 straps cross. Each memory has M5 straps
# of its own, from its M4 supply bars up to the M6 straps. Straps are
# width, spacing, pitch and offset in um.
#
# The lane may drop 0.5% (3.5 mV) from its M6 pins; the grid is sized for
# 0.35% (2.45 mV). Cuts are taken at 11.8 ohm (V4, V5) and 17.2 ohm (V2,
# V3) each, whatever their size.
#
# Memories. A fakeregfile_64x64 (8.36 x 28.0 um, 18 bars a net) draws
# 6.44 mW, 9.2 mA a net at 0.7 V. Five M6 straps of each net cross it.
# Seven straps of a net fit at a 1.08 um pitch, and a 0.216 um strap
# holds 4 cuts of V5 at each M6 strap and 1 long cut of V4 on each bar
# (two need an M4 of an illegal height, see flow/pdn.tcl):
#
#   V5    11.8 / (7 x 5 x 4 cuts)    0.084 ohm   0.78 mV
#   V4    11.8 / (7 x 18 x 1 cut)    0.094 ohm   0.86 mV
#   M5    2.14 ohm/um x 5.4 um x 0.26 mA / 8     0.38 mV
#   sum                                          2.0 mV (0.29%)
#
# The larger memories draw less per um2 and drop less on the same straps.
# The core's straps alone (two of 0.12 um, 2 cuts a crossing) would put
# 11.8 / 20 = 0.59 ohm, 5.4 mV, in V5 alone.
#
# Rows. The rails (27.9 ohm/um for M1 and M2 together) are fed where an
# M5 strap crosses them. A row that ends at a memory's halo is fed from
# one side, up to one M5 pitch away. A clock leaf buffer with its
# neighbours (25 uA) there drops 27.9 x 2.7 x 25 uA = 1.9 mV on the rail
# and 0.6 mV in the via stack, 2.5 mV in all, against 4.4 mV at a 5.4 um
# pitch.
set cfg(rail_pitch)     0.54
set cfg(m5_strap)       {0.12  0.072 2.70 0.30}
set cfg(m6_strap)       {0.288 0.096 5.40 0.513}
set cfg(memory_strap)   {0.216 0.072 1.08 0.90}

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
# four rows high. A chain ends on a flop that the reset ports set, and the
# pattern marks a synchronizer's first stage, which is kept away from the end
# of a chain.
set cfg(scan_chains)    {{0 8 core_clk}}
set cfg(scan_band)      1.08
set cfg(scan_sync)      {sync[^./]*\.stage1(?![0-9])}
set cfg(scan_resets)    {rst_n}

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
# routing takes about 5 ps of that at the fast corner, and the rest is kept
# for flat timing at the top, where hold inside a block can read a few ps
# worse than alone (in run r14 it read the same, +13.0 ps at FF).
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

# ============================================================================
# ECO
# ============================================================================
# The routed lane is repaired where extracted wires leave less than these
# margins. Hold inside a block can read up to 6 ps worse in flat timing at
# the top than in the block alone, so the lane keeps that much. The margins
# hold with coupling counted twice for setup and not at all for hold (the
# crosstalk bound).
set cfg(eco_setup_margin) 0
set cfg(eco_hold_margin)  6
set cfg(eco_coupling)     {ss 2.0 ff 0.0}
set cfg(eco_passes)       2
