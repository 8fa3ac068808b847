# ----------------------------------------------------------------------------
# smj_top_eco.cfg.tcl  Settings of the top's functional ECO
# ----------------------------------------------------------------------------

source flow/smj_top.cfg.tcl

# ============================================================================
# Hold cells
# ============================================================================
# Names that the released flow's hold repair gave its cells. A chain of
# hold cells is shortened while its endpoint keeps cfg(eco_hold_keep) of
# slack at both corners and in both modes, with coupling at its value and
# at none. That is the ECO's hold margin and 2 ps for the wire and load
# that a removed cell leaves behind.
set cfg(eco_hold_names)   {^hold[0-9]+$}
set cfg(eco_hold_keep)    5.0

# ============================================================================
# Placement
# ============================================================================
# New cells are legalized around the place that their connections give,
# with every released cell fixed.
set cfg(eco_density)      0.60
set cfg(eco_displacement) {60 20}

# ============================================================================
# Clock
# ============================================================================
# A new clock gate takes its sibling's master. Its flops get leaf buffers
# of the kind that the tree builder gave the siblings, each driving at most
# 32 flops, as the siblings' leaves drive 25 to 31.
set cfg(eco_leaf_buffer) BUFx12_ASAP7_75t_L
set cfg(eco_leaf_fanout) 32

# ============================================================================
# Scan
# ============================================================================
# New flops join the top's chains of their clock in segments, each after
# the nearest flop of a chain with room, and a chain keeps the plan's
# length of at most about 1,200 flops.
set cfg(eco_chain_limit)   1200
set cfg(eco_segment)       64

# ============================================================================
# Timing ECO
# ============================================================================
# Setup is repaired within the crosstalk bound, with coupling at twice its
# value at SS, and hold at FF with coupling at its value, as sign-off
# extracts. Removed hold cells leave endpoints near the margin, where
# coupling on a clock net costs hold more than the data net gains. A second
# round, eco_hold, repairs within the bound of the released top: setup and
# the limits at SS with coupling doubled, and hold at FF with none.
# The setup margin is 15 ps above the released top's 30 ps. Flat timing
# moves the port budgets' clock reference to the lanes' clock pins, and on
# the ECO's first layout an output port that the stage left at +31.3 ps
# read -1.6 ps there with coupling at twice its value (run r29).
set cfg(eco_passes)       3
set cfg(eco_setup_margin) 45
set cfg(eco_coupling)     {ss 2.0 ff 1.0}
if {[info exists ::env(STAGE)] && $::env(STAGE) eq "eco_hold"} {
    set cfg(eco_coupling) {ss 2.0 ff 0.0}
}

# A third round, eco_rc (flow/eco_rc.tcl), holds the margins on the
# parasitics that sign-off extracts, with coupling at its value at both
# corners. The first two rounds left five scan links at 0.3 to 0.5 ps of
# hold at FF there, below the hold margin, where the layout's extraction
# read 3.1 ps (run r30).
if {[info exists ::env(STAGE)] && $::env(STAGE) eq "eco_rc"} {
    set cfg(eco_coupling) {ss 1.0 ff 1.0}
}
