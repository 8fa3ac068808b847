.. ----------------------------------------------------------------------------
.. r31_eco_hold_and_proof.rst  ECO hold margin and proof on r30's folder
.. ----------------------------------------------------------------------------

=================================================================
r31 ECO's hold margin as sign-off reads it, and the ECO's proof
=================================================================

Run r30 left two items of release 1.3 open. The ECO's top met hold at
sign-off with +0.5 ps at FF, below the ECO stage's margin of 3 ps, while the
flow and flat timing read +3.1 ps. The project's proof of the ECO's final
netlist (``make eco-equiv``) ended undecided. This run worked on a copy of
r30's build folder with the commits 743f92d and 0f51f80, at eight threads.
The lane and release 1.2's top were not rebuilt, and the ECO's stages up to
``eco_hold`` gave DEFs equal to r30's.

1. Hold at FF: cause
====================

The five endpoints under the margin are scan links in the result arbiter
(``u_arb.g_lane[*].u_fifo.gen_entry[*].entry[*]`` to
``u_arb.u_output.skid_data[*]/SI`` and similar), each a flop's output wired to
the next flop's scan input with no cell between. Both ends hang on gated
branches of ``core_clk``, so hold rests on the skew between two clock
branches. The worst link was timed by the router's timer on r30's final
database with each of two SPEF files and with the same libraries and
constraints as sign-off.

===================================================  ==========  ================  ===========
SPEF of r30's ECO top                                Hold (ps)   Capture clock     Launch clock
===================================================  ==========  ================  ===========
Router's extraction (build/smj_top_eco/final.spef)   +3.15       209.1 ps          178.1 ps
Sign-off's extraction (parasitics/FF.spef)           +0.33       213.4 ps          179.7 ps
Sign-off's report (its own timer)                    +0.48       213.2 ps          179.7 ps
===================================================  ==========  ================  ===========

Both extractors use the kit's rules and the same cut resistances, but the
router's gave 154.0 pF on the 50,630 nets that both files hold, against
144.2 pF for OpenROAD's (6.4% more), and single clock nets differ by up to
a fifth either way. Liberty views without the ``when`` conditions of the
clock gates' arcs changed nothing (+0.33 ps).
The ECO stages held their margins on the router's extraction, so a margin
of 3 ps there left 0.3 to 0.5 ps at sign-off on these links.

2. Hold at FF: fix
==================

A third timing round, ``eco_rc`` (flow/eco_rc.tcl), runs flow/eco.tcl with
the router's extraction replaced by OpenROAD's on the stage's DEF
(flow/extract_rc.tcl). On r30's final DEF that script wrote a SPEF equal to
sign-off's line for line below the header. Coupling counts at its value at
both corners, as sign-off grounds it, and the margins are the ECO's (45 ps
setup, 3 ps hold). The round's report (build/smj_top_eco/reports/eco_rc.rpt)
reads as follows.

::

    # Timing ECO of smj_top, margins of 45 ps for setup and 3 ps for hold
    # coupling capacitance counted 1.0 times at SS and 1.0 times at FF
    mode   check  corner   before ps     tns ps   after ps     tns ps
    func   setup  ss            64.9        0.0       64.9        0.0
    func   hold   ss            21.3        0.0       21.3        0.0
    func   hold   ff             0.3        0.0        3.1        0.0
    shift  hold   ff             0.3        0.0        3.1        0.0

It inserted 23 delay cells (HB1xp67_ASAP7_75t_R) and routed 46 nets again.
The [frozen] table as built was unchanged, since it lists only cells that
the ECO removed, resized or moved. The sign-off command on the new layout
with ``--only slack,electrical`` gave the figures below.

===========================  ============  ============
Sign-off, ECO's top          r30           r31
===========================  ============  ============
Setup, ``func``, SS          +66.7 ps      +66.7 ps
Hold, ``func``, FF           +0.5 ps       +3.1 ps
Hold, ``func``, TT           +9.5 ps       +9.5 ps
Hold, ``func``, SS           +21.2 ps      +21.2 ps
Electrical                   pass          pass
===========================  ============  ============

The worst hold endpoint at FF is now another scan link
(``u_sched.u_fresh_table.gen_entry[3].entry_q[46]`` to
``u_arb.g_lane[2].u_fifo.gen_entry[5].entry[0]/SI``) at +3.06 ps. The whole
sign-off of this layout is in the run of record r32.

3. The ECO's proof
==================

The last report of r30's attempts named 256 data bits of the lanes'
response senders as parting, on registers paired by name. The reference's
findings give the cause: the patched buffer reads ``entry[read_ptr]`` of
five entries with a 3-bit pointer, so the reference holds an x where the
pointer is 5 to 7, and under the proof's default the netlist had to agree
with every value of that x. The pointer is 0 at reset and wraps from 4 to
0, so those values are never reached. With such an x taken as any value
(flow/top_eco.mk, tools/proof.mk), the proof gave the results below.

===========================================  ==================  ==================
Proof                                        Inputs              Result
===========================================  ==================  ==================
Patched RTL against the ECO's netlist        r30's folder        EQUIVALENT
ECO's netlist against the final netlist      r30's folder        EQUIVALENT
Both steps (``make eco-equiv``)              r31's layout        EQUIVALENT
RTL step, the inverter that drives           r31's layout        NOT-EQUIVALENT at
``csr_rdata[0]`` turned into a buffer                            ``csr_rdata[0]``
RTL step, AND gate ``_35565_`` turned into   r31's layout        undecided after 23
an OR                                                            minutes, the gate
                                                                 named as suspect
===========================================  ==================  ==================

The proof's logs are in tools/logs/r31_eco_equiv.txt. Registers paired one
to one by name did not serve: three registers of the reference that
synthesis drops (``u_sched.u_run_flags.side_q[255]``,
``u_dist.next_slot[8]``, ``u_sched.fetch_count_q[8]``) have no partner.

4. What was not run
===================

No whole sign-off ran on this folder, and the lane and release 1.2's top
were not rebuilt. Both follow in r32 from a clean checkout.
