.. ----------------------------------------------------------------------------
.. r17_run_of_record.rst  Clean make signoff and make handoff of release 1.0
.. ----------------------------------------------------------------------------

==========================================
r17 Run of record: lane PASS, top OPEN
==========================================

``make signoff THREADS=8`` ran on a clean checkout of commit c49103d with an
empty build folder, from 18:55 to 20:11 (76 minutes), and ``make handoff``
followed. Every stage repeated r15 and r16 exactly: the final DEFs of both
levels are the same files as in r16. The verdicts and the project's own
scripts are listed below (runs/excerpts/).

==============================  ====================================================================
Step                            Outcome
==============================  ====================================================================
Lane sign-off                   SIGNOFF PASS, 28 checks
Top sign-off                    SIGNOFF OPEN, 28 checks pass, open only ``ir`` (``tool:``, pending)
Drop of both levels             2.12% VDD, 2.00% VSS against 3% (scripts/check_ir_total.py)
Scan shift                      All 9 lane chains and all 52 top chains pass
Flat timing                     +21.5 ps setup at SS, +9.7 ps hold at FF on ``core_clk``
Floorplan and SLVT checks       Both levels pass; 0 SLVT cells of 208,080
Four-state check                test=pairloop and test=resets, 0 unknown edges
Hand-off                        See below
==============================  ====================================================================

The worst paths of each clock at sign-off, mode ``func``, are listed below in
ps. Setup is at SS and hold at FF.

==========  =====  =======  ===================================================================
Clock       Check  Slack    Path
==========  =====  =======  ===================================================================
core_clk    setup  +34.8    ``u_arb.delivered_keep[1]`` to ``u_arb.pairs[31]``
core_clk    hold   +11.3    ``u_sched.fetch_slot_q[0]`` to ``u_read.u_output.skid_data[15]``
                            (scan link, QN to SI)
fab_clk     setup  +102.3   ``pw_valid`` to ``u_passthru.u_west.valid_q``
fab_clk     hold   +14.2    ``u_passthru.u_east.data_q[461]`` to ``data_q[189]`` (scan link)
reg_clk     setup  +3340.5  ``u_reg_port.snap_pairs[18]`` to ``scan_out[51]``
reg_clk     hold   +16.3    ``u_reg_port.hold_run_base[6]`` to ``u_reg_port.snap_job[3]``
lane        setup  +51.3    ``u_join.entry0[37]`` to ``u_join.queue_count[1]``
lane        hold   +8.2     ``scan_in[1]`` to ``u_sort.u_cell3.g_slot[2].word[44]`` (port
                            budget)
==========  =====  =======  ===================================================================

The thinnest hold at the top is again a scan link inside the top, from the
scheduler to the read adapter's output stage. It moved from +6.9 ps (r14) to
+11.3 ps with the rebuild, and no path crossing a lane boundary is within
30 ps of zero at FF in flat timing. The lane's thinnest hold is its scan input
port against the lane's own budget, which the top replaces by its real path
in flat timing (+47.4 ps into the lanes). The ECO stage changed nothing at
either level: every figure was above its margins (setup 0 ps, hold 6 ps in
the lane and 3 ps at the top).

Global routing had no overflow at either level. Usage by layer:

=====  =========  =========
Layer  Lane       Top
=====  =========  =========
M2     18.7%      30.1%
M3     29.2%      20.9%
M4     29.0%      35.7%
M5     16.2%      12.2%
M6     15.7%      35.7%
M7     n/a        13.8%
=====  =========  =========

The router named (222.3, 149.3) um the top's tightest area, at 120% of what
detailed routing can fill, and 3.3% of the die above 100%, all in the band;
detailed routing finished with no marker at both levels. The lane's tightest
area was at 100%.

The top's static drop is open as in r14 and r16: the analysis draws each
lane's 37.2 mW at one node at the lane's centre, where it reads 2.97% VDD and
3.24% VSS. The top's power on the workload is 198.2 mW at TT, each lane
counted with its own 37.2 mW (*estimate*). Coverage at the top is 99.9% of
lines and 99.6% of branches, and the mutants are 28 of 30 and 18 of 20, with
the four survivors of r10, which doc/testplan.rst lists.

The hand-off and the DRC draws are given in the next sections.

Hand-off
========

``make handoff THREADS=8`` then wrote 24 views into build/handoff/ in about
four minutes (415 MB), with the manifest of their stages, commit and
checksums. The manifest gives the commit as c49103d with changes, because
``--record`` had rewritten runs/signoff.csv in the checkout. The read-back
passed 31 items and failed none:

.. code-block:: text

    smj_lane   timing   smj_lane_all_corners.spef    parasitics  PASS unannotated 0, partly annotated 0, drivers without a load 37
    smj_lane   timing   smj_lane_func.sdc            constraints PASS no unmatched object, worst setup at ss 40.5 ps, hold at ff 6.7 ps
    smj_lane   timing   smj_lane_func_ss.lib         liberty     PASS cell smj_lane, 307 pins as the netlist's ports, 612 arc sets, 2 pins without one
    smj_top    layout   smj_top_pins.txt             pin order   PASS 2351 pins, each on its edge and layer in the abstract
    smj_top    layout   memories.txt                 memory list PASS 17 macros as memory_list.py gives them, fakeram7_256x256 in the kit and left out
    smj_top    stream   smj_top.gds                  layout      PASS top cell smj_top, 320.166 x 250.560 um as frozen, 218 cells, smj_lane merged 4 times
    smj_top    timing   smj_top_logic.v              link        PASS 71846 instances, each with a view at ss, tt and ff
    smj_top    timing   smj_top_all_corners.spef     parasitics  PASS unannotated 0, partly annotated 0, drivers without a load 125
    smj_top    timing   smj_top_func.sdc             constraints PASS no unmatched object, worst setup at ss 21.5 ps, hold at ff 9.7 ps
    smj_top    timing   smj_top_func_ss.lib          liberty     PASS cell smj_top, 2351 pins as the netlist's ports, 4662 arc sets, 21 pins without one
    # 31 passed, 0 failed

The read-back times each level with the flow's extraction, not sign-off's,
so its slacks are the flow's. Its self-test failed a truncated Liberty, an SDC
that names a missing port and an empty LEF, each as it should.

DRC window draws
================

The drc check was run alone three more times a level with ``--seed 1`` to
``3``, each with a folder of its own: on the top's final GDS of this run, and
on the lane's GDS of r16, whose DEF is the same file as this run's. Every draw
passed. scripts/drc_windows.py names each window by its centre and counts every
marker by rule and draw (runs/excerpts/drc_windows.txt holds the window lists).

=====  ============  ============  =====================  =====================
Level  Windows a     All four      Markers a draw         Rules with markers
       draw          draws
=====  ============  ============  =====================  =====================
Lane   36 of 144     95 (66.0%)    19,895 to 21,869       12
Top    172 of 858    313 (36.5%)   152,355 to 156,091     14
=====  ============  ============  =====================  =====================

Every marker lies in a rule that stock blocks break too, which sign-off counts
but does not judge: GATE.S.1, LIG.LISD.S.7, LIG.S.4-5, M1.S.2, M4.S.3 to
M4.S.5, M5.S.5, V0.S.1 and the AUX rules of V2, V4, V5, V6 and V7. No draw
found a marker of any other rule, M4.W.3 included, so none was to be fixed.
The top's most frequent rule is V7.M8.AUX.2 (about 52,000 a draw), at the
M7 to M8 vias of the grid. A third of the lane's windows and two thirds of the
top's were not drawn, and stay unchecked by the deck.

What to try next
================

* Draw the lanes' supply current at their pins in the top's drop analysis, or
  analyse the top flat with its lanes' grids, so that the drop is measured
  without a stand-in.
* Shorten the top's hold repair: 9,242 hold buffers and 26,030 repair buffers
  make up most of the top's cells. Clock arrival at the scan links and at the
  lane ports, read per path, would tell which are needed.
* Trace the unknown ``scan_out`` of ``make bench-final`` (doc/testplan.rst)
  to its source.
* Run the DRC deck on all windows of both levels once, as a run of its own.
