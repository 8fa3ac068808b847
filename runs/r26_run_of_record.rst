.. ----------------------------------------------------------------------------
.. r26_run_of_record.rst  Clean make signoff and make handoff of release 1.2
.. ----------------------------------------------------------------------------

==========================================
r26 Run of record: both levels PASS
==========================================

``make signoff THREADS=8`` ran on a clean checkout of commit e0eca1c with an
empty build folder, from 06:27 to 07:18 (51 minutes), and ``make handoff``
followed. Both levels are signed off, and every one of the project's own
scripts in ``make signoff`` passed. The verdicts are listed below
(runs/excerpts/). Power figures are estimates, because the memories have
typical views only.

==============================  ====================================================================
Step                            Outcome
==============================  ====================================================================
Lane sign-off                   SIGNOFF PASS, 28 checks
Top sign-off                    SIGNOFF PASS, 29 checks, power 130.36 mW against the goal
                                of 195.0 mW, standard cell area 9,272.1 um2 against 9,500
Drop at the lanes' pins         0.82% VDD, 0.97% VSS in the top (``make top-lane-drop``)
Drop of both levels             0.95% VDD, 1.11% VSS against 3% (scripts/check_ir_total.py)
Scan shift                      All 9 lane chains and all 52 top chains pass
Flat timing                     +37.4 ps setup at SS, +5.1 ps hold at FF on ``core_clk``
Crosstalk bound                 +15.0 ps setup at SS with coupling twice, +15.2 ps and
                                +3.3 ps hold at SS and FF with none (``make flat-coupling``)
Floorplan and SLVT checks       Both levels pass; 0 SLVT cells of 190,394
Four-state check                test=pairloop and test=resets, 0 unknown edges
Final-netlist bench             test=pairloop on both final netlists, BENCH PASS, 0 unknown
                                edges, ``pair_issue_cycles`` 6
Hand-off                        24 views, read-back 31 passed, 0 failed
==============================  ====================================================================

1. Attempts before this run
===========================

Three clean runs preceded this one, each from an empty build folder at eight
threads. Their layouts of the lane were the same as this run's: the lane's
final DEF is the same file in r23, r25 and r26, and its GDS differs only in
the structures' date stamps.

======  ========  ===================================================================================
Run     Commit    Outcome and change
======  ========  ===================================================================================
r23     c883e80   Lane SIGNOFF PASS. Top SIGNOFF FAIL on two checks. ``gatesim``: on the final
                  netlist, one of the four random starts (seed 1) held the result port's valid
                  register high and its keep bits at zero before the first clock edge, and the port
                  monitor failed that beat in all twelve tests ("pair_valid high with pair_keep
                  zero" at 0.625 ns). ``goals``: the power, 130.04 mW, met the goal, so the pending
                  row stood with nothing failing under it. Every own script passed. Changes:
                  ``pair_valid`` masked by the OR of ``pair_keep`` (9f7fa08, doc/plan.rst, section
                  12), and the pending row removed (965bdbf).
r24     9f7fa08   Stopped during the lane's sign-off, once r23 showed that the pending row had to
                  go.
r25     965bdbf   Both levels SIGNOFF PASS. ``make flat-coupling`` failed: nine ``core_clk`` output
                  ports (``rw_data``, ``pair_data[131]``, ``scan_out[45]``) down to -16.7 ps under
                  the setup bound, while the top's ECO had closed the bound to +5.8 ps in its own
                  timing. Change: the top's ECO setup margin from 5 to 30 ps (e0eca1c).
======  ========  ===================================================================================

The gate-level failure of r23 needs no fault in the layout. The output
register resets synchronously, so its value before the first clock edge is
whatever the flops power up with, and the monitor checks the keep bits on
every edge. The testbench's random starts of r20 had not hit the one state
in 32 that fails. After the change, ``pair_valid`` is low whenever the keep
bits are zero, from power-up on, and behaves as before from the first reset
edge.

The flat failure of r25 comes from the port budgets' reference. The top's SDC
counts them from the mean arrival of ``core_clk`` at the registers of the
design that is read. The top's ECO and sign-off read the lanes as views, so
the mean is the top's own, at about 342 ps at SS. Flat timing also counts the
lanes' 41,296 registers, whose clock arrives earlier, and its reference
register sat at 322.5 ps under the bound. The worst port path of r25,
``u_write.u_output.out_data_q[89]`` to ``rw_data[89]``, runs through an
``INVx1`` that drives 20.1 fF with a slew of 259 ps, 142 ps of wire to the
port buffer. The ECO read the same layouts 17 to 23 ps better than flat timing
on these ports (r23: +22.9 against +5.7 ps, r25: +5.8 against -16.7 ps). At a
margin of 30 ps, the ECO on r25's routed top inserted 455 cells (mostly
``BUFx3`` and ``BUFx6f`` on the long port wires) and resized 539, in two
passes, and flat timing read +15.0 ps under the bound. This run repeats that
ECO exactly.

2. Worst paths
==============

The worst paths at sign-off, mode ``func``, are listed below in ps, with the
flat timing of each clock beside them. Setup is at SS and hold at FF.

==========  =====  =======  =======  ===================================================================
Clock       Check  Sign-    Flat     Worst path at sign-off
                   off
==========  =====  =======  =======  ===================================================================
core_clk    setup  +60.8    +37.4    ``u_write.g_lane[3].u_lane.slot_write_ptr[3]`` to
                                     ``u_write.u_output.out_data_q[282]``
core_clk    hold   +4.7     +5.1     ``u_arb.u_output.skid_data[181]`` to ``out_data_q[183]``
fab_clk     setup  n/a      +141.5
fab_clk     hold   n/a      +10.9
reg_clk     setup  n/a      +3416.8
reg_clk     hold   n/a      +13.5
lane        setup  +27.7    +51.4    ``scan_in[6]`` to ``u_old_fifo.capture_data[57]`` (lane alone)
lane        hold   +11.9    +12.2    ``u_sort.u_cell2.b_word[23]`` to ``g_slot[1].word[11]``
==========  =====  =======  =======  ===================================================================

The lane's setup fell from +64.3 ps in r20 to +27.7 ps. Its worst path now
starts at a scan input, whose budget inside the lane is 20% of the period
(doc/plan.rst, section 10.3). Between the lane's own registers flat timing
reads +51.4 ps, against +47.0 ps in r20.

Coverage at the top is 99.9% of lines and 99.6% of branches, and the mutants
are 29 of 30 and 18 of 20 (lane: 30 and 20). The survivors are mutant 19 of
the draw over all modules (the result arbiter's reset of its pair count) and
mutants 91 and 96 of the control draw (lane 0's and lane 3's merge cell 7),
listed as misses in doc/testplan.rst, section 10. The sign-off command set
aside 25 drawn mutants by its own rule, each of which changes only a memory's
idle pins, unused reads, order of words or scan mode, and drew others.

3. Crosstalk bound
==================

``make flat-coupling`` timed both levels' final netlists and parasitics with
every coupling capacitor at twice its value for setup at SS and at none for
hold at SS and FF, in both modes. The worst slack of each path group is
listed below in ps. ``shift`` reads the same hold as ``func``.

=====  =====  ======  ========  =========  =======  ========  =========  ========  =======  =======
Mode   Check  Corner  Coupling   core_clk  fab_clk   reg_clk  max_delay  lane_out  lane_in    lanes
=====  =====  ======  ========  =========  =======  ========  =========  ========  =======  =======
func   setup  SS      1x            +37.4   +141.5   +3416.8     +891.1    +104.2    +81.9    +51.4
func   setup  SS      2x            +15.0    +99.4   +3370.3     +890.8     +50.1    +24.5    +46.6
func   hold   SS      1x            +27.9    +33.0     +38.8          -     +74.9   +122.9    +40.0
func   hold   SS      0x            +15.2    +31.7     +24.3          -     +72.1   +100.4    +33.6
func   hold   FF      1x             +5.1    +10.9     +13.5          -     +34.2    +52.7    +12.2
func   hold   FF      0x             +3.3    +10.0      +8.9          -     +31.2    +38.2     +9.5
=====  =====  ======  ========  =========  =======  ========  =========  ========  =======  =======

No endpoint fails. Coupling is 43.8% of the top's extracted capacitance
(64.7 pF of 147.7 pF) and 16.5% of the lane's (5.0 pF of 30.6 pF). The groups
of the top and the nets with the largest share are listed below
(build/smj_top/reports/coupling_share.rpt, nets of 2 fF or more).

===============  =======  ========  ======  =========  ==========  ===============================
Group            Ground   Coupling  Share   2 fF+      50%+        Largest share
                 (pF)     (pF)
===============  =======  ========  ======  =========  ==========  ===============================
Pass-through     1.55     0.44      22.1%         258          30  ``net73965``, 69.5%
Ingest           3.29     2.57      43.8%         473         195  ``net74858``, 81.3%
Run write        4.00     3.71      48.1%         656         300  ``net75813``, 80.7%
Run read         3.22     2.62      44.8%         483         242  ``net80816``, 83.1%
Result           2.99     3.00      50.0%         527         323  ``net82721``, 83.0%
===============  =======  ========  ======  =========  ==========  ===============================

===========  ==========  ========  ==========  ======  ======================================
Net          Group       Total     Coupling    Share   Largest neighbour (fF)
                         (fF)      (fF)
===========  ==========  ========  ==========  ======  ======================================
net80816     Run read    21.87     18.19       83.1%   ``net80836``, run read (9.10)
net82721     Result      21.92     18.20       83.0%   ``net82720``, result (9.23)
net82879     none        21.45     17.80       83.0%   ``net80976``, ingest (8.94)
net76324     Run read    22.15     18.18       82.1%   ``net76339``, run read (9.07)
net76312     Run read    22.23     18.18       81.8%   ``net76329``, run read (9.08)
===========  ==========  ========  ==========  ======  ======================================

The largest coupling on one net is 23.6 fF of a 37.7 fF net (``net80310``).
In the lane no net of 2 fF or more exceeds a 77.8% share (``_11823_``,
4.0 fF).

4. Before and after
===================

The power on the workload at TT is listed below by class, in mW, for release
1.1 (r20) and this run. The lane's figures of r20 come from the lane's flow
at commit e2d3820 rebuilt at eight threads and its power check alone
(``signoff run signoff/smj_lane.toml --only power``), which gave r20's
37.24 mW again. The memories' power is split into what their Liberty views
give and what the locked limits state for each macro (3 mW a 256x64, 2 mW a
two-port macro), which the gates do not change.

==================================  ========  ========  ========  ========
Class                               Lane      Lane      Top       Top
                                    r20       r26       r20       r26
==================================  ========  ========  ========  ========
Total                               37.24     23.98     195.67    130.36
Lanes (4 x the lane's figure)       n/a       n/a       148.95    95.91
Memories, Liberty views             17.87     4.57      13.69     0.94
Memories, stated in the limits      12.00     12.00     18.00     18.00
Clock network                       2.49      2.50      3.31      3.58
Sequential                          3.95      3.96      6.20      6.21
Combinational                       0.92      0.95      5.52      5.71
==================================  ========  ========  ========  ========

The memories by instance are listed below: each clock pin's power from its
Liberty energy per edge and its edges on the workload
(scripts/macro_clock_power.py; r20 as measured in r21), and the instance's
whole Liberty power in this run.

==============================  ==========  ==========  ==========  ============
Instance                        Macro       Clock pins  Clock pins  Instance
                                            r20 (mW)    r26 (mW)    r26 (mW)
==============================  ==========  ==========  ==========  ============
Lane ``u_sort.u_cell6.u_buf``   64x64 2P    4.304       1.059       1.192
Lane ``u_sort.u_cell7.u_buf``   64x64 2P    4.304       1.077       1.210
Lane ``u_sort.u_cell8.u_buf``   128x64 2P   4.304       1.088       1.221
Lane ``u_store.u_bank0``        256x64      2.152       0.277       0.406
Lane ``u_store.u_bank1``        256x64      2.152       0.412       0.543
Top ``u_sched.u_bitmap0``       256x64      2.152       0.023       0.153
Top ``u_sched.u_bitmap1``       256x64      2.152       0.019       0.148
Top ``u_sched.u_bitmap2``       256x64      2.152       0.019       0.148
Top ``u_sched.u_bitmap3``       256x64      2.152       0.019       0.148
Top ``u_sched.u_dir_meta``      256x64      2.152       0.043       0.172
Top ``u_sched.u_dir_range``     256x64      2.152       0.043       0.173
==============================  ==========  ==========  ==========  ============

Each clock pin now draws what r21 predicted for its enable. The lane fell by
13.26 mW, of which 13.30 mW are the memories' Liberty power, and the top by
65.31 mW, of which 53.04 mW are the four lanes and 12.75 mW the band's
memories. The gates themselves add eight ``ICG`` cells to each lane and six
to the top, and the memories' clock pins now sit on gated leaves of the
register tree.

A gate's enable must settle before the gate's own clock edge. On the placed
databases of this run (``detail_place.odb``, mode ``func``, SS, ideal clocks,
placement wires), read in one timer session a level, the worst setup slack to
the gates' enables was +203.9 ps in the lane (``u_sort.u_cell6.u_buf``'s read
gate) and +311.9 ps in the top (``u_sched.u_bitmap2``), and through the
memories' read data +786.7 ps in the lane and +121.4 ps in the top
(``u_sched.u_bitmap3`` into the find-first-zero). After the tree each memory
clock pin lies 8 to 15 ps after the registers' mean arrival in the lane and
within 7 ps of it in the top, as the tree stage reports.

Cells, area and slacks are listed below. Cells are those of the final
database without fill, tap and boundary cells, as the SLVT check counts them.

==================================  ========  ========  ========  ========
Figure                              Lane      Lane      Top       Top
                                    r20       r26       r20       r26
==================================  ========  ========  ========  ========
Synthesized cells                   28,970    29,317    34,127    33,969
Cells in the final database         33,384    34,441    51,608    52,630
Hold cells                          2,401     2,986     7,927     8,400
Standard cell area (um2)            6,341.4   6,401.9   9,157.1   9,272.1
Setup slack at sign-off (ps)        +64.3     +27.7     +56.2     +60.8
Hold slack at sign-off (ps)         +13.0     +11.9     +3.7      +4.7
Static drop at sign-off, VDD (%)    0.22      0.14      2.42      1.56
==================================  ========  ========  ========  ========

The lane's synthesis grew by 347 cells, the memory gates and their enables
among them, and its layout by 585 hold cells.

5. DRC draws
============

The sign-off DRC checks a drawn share of each die's 10 um windows: 36 of the
lane's 144 and 172 of the top's 858 in r26. Since r26's build folder was not
kept, the same commit e0eca1c was rebuilt from an empty build folder with
``make signoff THREADS=8`` (r27, 2026-12-22, 58 minutes with the lane's draws
running beside it). Both levels gave SIGNOFF PASS again, every own check
passed, and runs/signoff.csv came out the same as r26's byte for byte. On
r27's final layouts ``make drc-seeds`` then ran the DRC alone with seeds 1 to
10 for each level, each seed with its own output folder at two threads (lane
about 10 minutes a seed, top about 47), and ``make drc-windows`` took the
union of each level's own draw and the ten seeds
(runs/excerpts/drc_windows.txt).

=====  ========  ==========  ===========  ==========  ======================
Level  Windows   Draws       Drawn at     Never       Verdict of every draw
                             least once   drawn
=====  ========  ==========  ===========  ==========  ======================
Lane   144       own + 10    116 (80.6%)  28          PASS
Top    858       own + 10    403 (47.0%)  455         PASS
=====  ========  ==========  ===========  ==========  ======================

Every marker of every draw lies in a rule that stock blocks break too, which
the sign-off command does not judge (lane 10 to 12 rules, top 13 or 14). The
top's own draw in r27 gave the same 145,073 markers as r26's, and the lane's
gave 22,433 against r26's 22,538, so the lane's own draws of r26 and r27
differ, in their windows or in the layout under them, while both builds gave
the same sign-off figures. scripts/drc_windows.py names a window by the median
centre of its layers, and it named two windows of the top's own draw alike
(171 against the deck's 172), so the top's union may be one window short.
The 28 and 455 windows that were never drawn were not checked by any DRC
run.

6. Hand-off
===========

``make handoff THREADS=8`` then wrote 24 views into build/handoff/ (427.2 MB)
with the manifest of their stages, commit and checksums, in 45 seconds, since
``make signoff`` had built the views that the top reads. The manifest gives
the commit as e0eca1c with changes, because ``--record`` had rewritten
runs/signoff.csv in the checkout. The read-back passed 31 items and failed
none:

.. code-block:: text

    smj_lane   timing   smj_lane_func.sdc            constraints PASS no unmatched object, worst setup at ss 25.6 ps, hold at ff 12.2 ps
    smj_lane   timing   smj_lane_logic.v             link        PASS 34446 instances, each with a view at ss, tt and ff
    smj_top    layout   smj_top_pins.txt             pin order   PASS 2351 pins, each on its edge and layer in the abstract
    smj_top    stream   smj_top.gds                  layout      PASS top cell smj_top, 320.166 x 250.560 um as frozen, 214 cells, smj_lane merged 4 times
    smj_top    timing   smj_top_logic.v              link        PASS 52640 instances, each with a view at ss, tt and ff
    smj_top    timing   smj_top_func.sdc             constraints PASS no unmatched object, worst setup at ss 37.4 ps, hold at ff 5.1 ps
    smj_top    timing   smj_top_func_ss.lib          liberty     PASS cell smj_top, 2351 pins as the netlist's ports, 4662 arc sets, 21 pins without one
    # 31 passed, 0 failed

Its self-test failed a truncated Liberty, an SDC that names a missing port and
an empty LEF, each as it should.

7. Not run or left open
=======================

* The crosstalk bound counts every neighbour at its worst at once, with no
  timing windows, and scales the clock nets too. It holds no coupling between
  the top's wires over a lane and the lane's own wires, which neither level's
  parasitics contain, and slews were not checked under it.
* The memories have typical views only, so their timing, power and the
  static drop are estimates.
* The scan chains were shifted but not captured, as before.
