# ----------------------------------------------------------------------------
# smj_top.cfg.tcl  Top layout settings by flow stage
# ----------------------------------------------------------------------------

# ============================================================================
# Design and kit
# ============================================================================
set cfg(top)            smj_top
set cfg(sdc)            constraints/smj_top.sdc
set cfg(vt)             {L R}
set cfg(site)           asap7sc7p5t
set cfg(dont_use)       {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* DFFASRHQN*}
set cfg(signal_layers)  M2-M7
set cfg(clock_layers)   M4-M7

# The lane's abstract and its timing view for each corner
set cfg(block_lefs)     [list $::env(VIEWS)/smj_lane.lef]
set cfg(block_libs)     [list ss $::env(VIEWS)/smj_lane_ss.lib ff $::env(VIEWS)/smj_lane_ff.lib]
# The ECO judges the crosstalk bound, also through the lanes' edges, so it
# reads the lanes' views of the bound (coupling twice at SS, none at FF).
set cfg(eco_block_libs) [list ss $::env(VIEWS)/smj_lane_ss_bound.lib ff $::env(VIEWS)/smj_lane_ff_bound.lib]

# ============================================================================
# Floorplan
# ============================================================================
# The die follows from the lane's outline: two rows of two lanes with a
# plain channel between the lanes of a row, the band between the rows, a
# port strip at the north and south edges and a margin at the west and east
# edges for the pass-through pins. Heights are taken to whole rows.
# The corridor is 3 um over the bus's 19 um, because the band logic placed
# in it also routes east-west there. At 20 um global routing overflowed by
# one track at the M5 strap columns, where the strap's vias take an M2 and
# an M4 track in every gcell, and at 21 um by one track in one to three
# gcells once the scheduler memories' clocks had moved.
set cfg(lane_channel)   10.0
set cfg(channel_limit)  12.0
set cfg(band_height)    76.0
set cfg(corridor)       22.0
set cfg(port_strip)     6.0
set cfg(edge_margin)    5.0
set cfg(core_margin)    1.08

# ============================================================================
# Lanes and memories
# ============================================================================
# Instance, row, column and orientation. Each lane's pin edge faces the
# band, and its join-side pins face the die's centre.
set cfg(lanes) {
    u_lane0  north  west  R0
    u_lane1  north  east  MY
    u_lane2  south  west  MX
    u_lane3  south  east  R180
}

# Facing pairs, west to east, in one row above the corridor and centred
# on the die. The memories' pins lie on their west edge in R0, so the first
# of each pair is turned by MY. The directory pair stands between the two
# bitmap pairs, next to the logic that combines their searches.
set cfg(band_macros) {
    u_sched.u_bitmap0.u_mem    MY
    u_sched.u_bitmap1.u_mem    R0
    u_sched.u_dir_range.u_mem  MY
    u_sched.u_dir_meta.u_mem   R0
    u_sched.u_bitmap2.u_mem    MY
    u_sched.u_bitmap3.u_mem    R0
}
set cfg(pair_channel)   16.0
set cfg(pair_gap)       4.0

# Memory origins on the site grid in x and on the M4 track pitch in y, so
# that their M4 pins sit on tracks. The lanes' M5 pins are put on the
# top's M5 tracks in every orientation.
set cfg(macro_grid)     {0.054 0.048}
set cfg(lane_pin_layer) M5

# Rows are cut 2 um around every block, and pieces under 8 um are dropped,
# which clears the side margins, the lane channel and the gaps between
# pairs. The memories keep 6 um above and below free of cells.
set cfg(row_halo)       2.0
set cfg(row_min_width)  8.0
set cfg(macro_halo)     {2.0 6.0}

# ============================================================================
# Taps
# ============================================================================
set cfg(tap_cell)       TAPCELL_ASAP7_75t_R
set cfg(tap_distance)   25

# ============================================================================
# Placement areas
# ============================================================================
# The pass-through stages are kept at the west and east ends of the band,
# next to their pins, in regions of this width. The corridor between them
# has no partial blockage, because the checker takes the taps under one for
# misplaced cells.
set cfg(passthru_stages) {
    u_passthru.u_west.*  west
    u_passthru.u_east.*  east
}
set cfg(passthru_width) 10.0

# Global placement alone keeps band logic out of the corridor under these
# memories, which leaves the blockage no taps to misread. Left open, the
# directory's search logic crowded the corridor below u_dir_range, and the
# bus overflowed there.
set cfg(corridor_keepout) {u_sched.u_dir_range.u_mem}

# ============================================================================
# Pins
# ============================================================================
# Ports by edge, with the span as shares of the edge. A port goes to the
# first group that names it. North and south pins are on M7 and reach the
# band over the lanes. The pass-through pins are spread over the band's
# height on M4 and M6, and its scan chain enters and leaves with them.
set cfg(pin_groups) {
    {scan_in\[50\]}                               left    band
    {scan_out\[50\]}                              right   band
    {rw_*}                                       top     {0.22 0.50}
    {rr_*}                                       top     {0.50 0.78}
    {tin_*}                                      bottom  {0.18 0.44}
    {core_clk fab_clk reg_clk *_rst_n por_n
     csr_* scan_* test_mode}                     bottom  {0.44 0.58}
    {pair_*}                                     bottom  {0.58 0.82}
    {pw_*}                                       left    band
    {pe_*}                                       right   band
}
set cfg(pin_layers)     {{M4 M6} M7}

# West pin and the name of its east partner, which is put at the same
# height on the same layer
set cfg(pin_mirror)     {{^pw_(.*)$} {pe_\1} {^scan_in\[50\]$} {scan_out[50]}}

# ============================================================================
# Power grid
# ============================================================================
# Rails on M1 and M2 and straps on M5 and M6 in the band and strips, M7
# straps over everything, dropping onto the lanes' M6 supply pins, and an
# M8 and M9 mesh for power alone. Straps are width, spacing, pitch and
# offset. M8 and M9 carry no signal, so their straps are as wide as the
# rules allow (2 um) and close together. With 1.6 um straps 20 and 40 um
# apart the top dropped 8.9% on VDD and 4.6% on VSS. Each rail's M9
# straps are 20 um apart, half the bump pitch.
set cfg(rail_pitch)     0.54
set cfg(m5_strap)       {0.12  0.072 5.40  0.30}
set cfg(m6_strap)       {0.288 0.096 5.40  0.513}
set cfg(m7_strap)       {0.544 0.480 10.80 2.00}
set cfg(m8_strap)       {2.00  3.00  10.00 4.00}
set cfg(m9_strap)       {2.00  8.00  20.00 10.00}

# Via cut pitches that keep V6 and V8 apart by the rule spacing
set cfg(m7_cut_pitch)   0.078
set cfg(m9_cut_pitch)   0.114

# The chip's bumps feed each rail at a 40 um pitch, over every other M9
# strap of the rail. Along the straps the two rails' bumps are offset by
# half a pitch, counted from the strap's south end. A bump's pad is taken
# as 16 um long on its strap.
# The offsets keep the lowest VDD pad over the M8 VDD strap at y = 20.08 um.
# With the rows 2.8 um further north it missed that strap, and the drop at
# the lanes' pins rose from 1.59% to 2.27% on the layout of r17.
set cfg(bump_pitch)     40.0
set cfg(bump_pad)       16.0
set cfg(bump_offsets)   {VDD 26.6 VSS 6.6}

# ============================================================================
# Scan
# ============================================================================
set cfg(scan_twins) {
    DFFHQNx1 SDFHx1  DFFHQNx2 SDFHx2  DFFHQNx3 SDFHx3  DFFHQx4 SDFHx4
    DFFLQNx1 SDFLx1  DFFLQNx2 SDFLx2  DFFLQNx3 SDFLx3  DFFLQx4 SDFLx4
}
set cfg(scan_enable)    scan_en

# ============================================================================
# Placement
# ============================================================================
# With no buffering in global placement the cells take a fifth less room, and
# at 0.60 the register port's logic packed into the corridor, where global
# routing then came out one track short (run r19).
set cfg(density)        0.50
set cfg(timing_paths)   20

# ============================================================================
# Scan chains
# ============================================================================
# Chains are stitched after global placement, given as the first and last
# port index and the clock of their flops. Each chain snakes through bands
# four rows high. A chain ends on a flop that the reset ports set, and the
# pattern marks a synchronizer's first stage, which is kept away from the end
# of a chain.
# Chains 0 to 35 pass through the lanes as the RTL wires them, and only the
# top's own flops are stitched here.
set cfg(scan_chains)    {{36 49 core_clk} {50 50 fab_clk} {51 51 reg_clk}}
set cfg(scan_band)      1.08
set cfg(scan_sync)      {sync[^./]*\.stage1(?![0-9])}
set cfg(scan_resets)    {core_rst_n fab_rst_n reg_rst_n por_n}

# ============================================================================
# Clock tree
# ============================================================================
# Clock wires are estimated as M5, where the trunks are routed, as in the
# lane. The lanes' clock pins are balanced to their own tree's latency,
# which the builder reads from the clock tree paths of the lane's views.
set cfg(cts_wire_layer) M5
# The root is a BUFx12, and the builder sizes the rest by load. A tree of
# BUFx12 alone spent 1.2 mW inside its 888 leaf buffers (run r19).
set cfg(cts_buffer)     BUFx12_ASAP7_75t_L
set cfg(cts_buffers)    {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cfg(cts_max_skew)   40

# The scheduler memories, each clocked through a clock gate of its own,
# whose arrival after the tree must lie within the skew bound.
set cfg(tree_memories)  {u_sched.*.u_mem}

# Hold is repaired once, on global routes, to 10 ps past zero, with the
# kit's delay cells, which the dont_use list bars elsewhere. The margin is
# derived in doc/plan.rst, section 10.6.
set cfg(hold_margin)    10
set cfg(hold_cells)     {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Repairs buffer for the limits and for timing alone (doc/plan.rst, section
# 10.6), not against crosstalk near the lanes
set cfg(crosstalk_repair) off

# ============================================================================
# Timing by mode
# ============================================================================
# Ports that sign-off's modes hold by case analysis and the flow leaves free
set cfg(mode_ports)     {scan_en test_mode}

# ============================================================================
# Routing
# ============================================================================
# The corridor carries the pass-through bus east-west on M2, M4 and M6,
# which keep more of their tracks than in the lane. With the lane's
# adjustments the corridor overflowed by one track in 17 gcells, and with
# 0.10 on M4 and 0.05 on M6 by one track in a few gcells. With 0.05 on M4,
# one or two gcells at the mouth of the directory pair's channel were full
# once the lanes had nine chains, and M4 keeps all its tracks since. With a
# fifth fewer cells than release 1.0, M2 keeps nine tenths of its tracks
# (run r19).
set cfg(route_adjust)   {M2 0.10 M3 0.20 M4 0.00 M5 0.10 M6 0.00 M7 0.10}
set cfg(route_iters)    64
set cfg(fill_cells)     {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# ============================================================================
# Hold cells
# ============================================================================
# The repair on global routes pads hold to cfg(hold_margin), and most padded
# endpoints read far more once extracted. On the routed top a chain of hold
# cells is shortened while its endpoint keeps cfg(hold_keep) of slack at
# both corners and in both modes, with coupling at its value and at none.
# That is the ECO's hold margin and 2 ps for the wire and load that a
# removed cell leaves behind.
set cfg(eco_hold_names)   {^hold[0-9]+$}
set cfg(eco_hold_keep)    5.0

# ============================================================================
# ECO
# ============================================================================
# Three rounds repair the routed top where extracted wires leave less than
# the margins. The first repairs setup and the limits at SS with coupling
# at twice its value, and hold at FF with coupling at its value. The
# second, eco_hold, repairs hold at FF with no coupling, the crosstalk
# bound. The third, eco_rc (flow/eco_rc.tcl), holds the margins on the
# parasitics that sign-off extracts, with coupling at its value, because
# the router's extraction reads about 6% more capacitance (run r31).
# Flat timing counts the port budgets from the mean arrival of the lanes'
# registers, which read an output port +31.3 ps here and -1.6 ps there
# with coupling at twice its value (run r29), so setup keeps 45 ps.
set cfg(eco_setup_margin) 45
set cfg(eco_hold_margin)  3
set cfg(eco_passes)       3
set cfg(eco_coupling)     {ss 2.0 ff 1.0}
if {[info exists ::env(STAGE)] && $::env(STAGE) eq "eco_hold"} {
    set cfg(eco_coupling) {ss 2.0 ff 0.0}
}
if {[info exists ::env(STAGE)] && $::env(STAGE) eq "eco_rc"} {
    set cfg(eco_coupling) {ss 1.0 ff 1.0}
}
