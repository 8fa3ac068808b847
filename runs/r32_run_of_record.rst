.. ----------------------------------------------------------------------------
.. r32_run_of_record.rst  Clean make signoff of release 1.3, every check passing
.. ----------------------------------------------------------------------------

====================================================================
r32 Run of record: lane, released top and ECO's top, all checks PASS
====================================================================

``make signoff THREADS=8`` ran on a clean checkout of commit 0f51f80 with an
empty build folder, from 03:10 to 06:14 (3 hours 4 minutes), with the DRC draws of section 3
running beside it at six to twelve threads. It built the lane, the top of
release 1.2 and the ECO of release 1.3 on that top's routed database, now with
the third timing round of run r31 (doc/plan.rst, section 10.7), and ran the
sign-off command on all three with ``--record``. Each gave SIGNOFF PASS, and
every own script passed on the released layouts and on the ECO's, the
project's proof of the ECO (``make eco-equiv``) among them. The verdicts are
listed below (runs/excerpts/). Power figures are estimates, because the
memories have typical views only.

==============================  ====================================================================
Step                            Outcome
==============================  ====================================================================
Lane sign-off                   SIGNOFF PASS, 28 checks, figures as in r30
Released top's sign-off         SIGNOFF PASS, 29 checks, figures as in r30
ECO top's sign-off              SIGNOFF PASS, 30 checks, hold +3.1 ps at FF, setup +66.7 ps, power
                                130.38 mW against 195.0 mW, standard cell area 9,408.7 um2 against
                                9,500, ``bench_old_stream_per_cycle`` 1.016 against 1.0
Own checks on the released      All pass, with the figures of r30 (runs/excerpts/own_checks.txt)
layouts
Frozen table                    signoff/smj_top_eco.frozen.toml is the table of the ECO as built
Scan shift, ECO                 All 52 chains pass, 261 to 1,190 flops
Proof of the ECO                Both steps EQUIVALENT (``make eco-equiv``)
Four-state check, ECO RTL       test=pairloop and test=resets, 0 unknown edges
Drop at the lanes' pins, ECO    0.82% VDD, 0.97% VSS in the top; both levels 0.95% and 1.11%
                                against 3%
Flat timing, ECO                +51.4 ps setup at SS, +3.2 ps hold at FF on ``core_clk``
Crosstalk bound, ECO            +28.5 ps setup at SS with coupling twice, +15.1 ps and
                                +3.2 ps hold at SS and FF with none
Floorplan and SLVT, ECO         Pass; 0 SLVT cells of 186,260
Final-netlist bench, ECO        test=pairloop, BENCH PASS, 0 unknown edges,
                                ``pair_issue_cycles`` 6
Hand-off                        ``make handoff THREADS=8`` after the run: 24 views, read-back
                                31 passed, 0 failed (section 4)
==============================  ====================================================================

runs/signoff.csv holds the rows of all three configurations. Those of the
lane and the released top did not change. In the ECO's rows the standard cell
area went from 9,407.31 to 9,408.65 um2, the hold slack from 0.000475 to
0.003057 ns and the wire length from 807,373 to 807,380 um.

1. The ECO's top against r30
============================

The ECO's stages up to ``eco_hold`` gave the same DEFs as in r30. The third
round, ``eco_rc``, added 23 delay cells (HB1xp67_ASAP7_75t_R) on the scan
links that sign-off's parasitics left under 3 ps of hold at FF and routed 46
nets again (runs/r31_eco_hold_and_proof.rst). The final DEF, netlist and SPEF
equal those of r31 on the build folder of r30, and the two GDS files differ
only in their date records.

==================================  ==========  ==========  ==========
Figure                              1.2 (r30)   1.3 (r30)   1.3 (r32)
==================================  ==========  ==========  ==========
Top, cells in the final database    52,630      48,473      48,496
Hold cells                          8,400       2,610       2,633
Standard cell area (um2)            9,272.1     9,407.3     9,408.7
Power on the workload, TT (mW)      130.36      130.38      130.38
Setup at sign-off, SS (ps)          +60.8       +66.7       +66.7
Hold at sign-off, FF (ps)           +4.7        +0.5        +3.1
Hold at sign-off, SS (ps)           +31.9       +21.2       +21.2
Flat setup, SS (ps)                 +37.4       +51.4       +51.4
Flat hold, FF (ps)                  +5.1        +3.1        +3.2
Bound, setup at SS, coupling 2x     +15.0       +28.5       +28.5
Bound, hold at SS, no coupling      +15.2       +15.4       +15.1
Bound, hold at FF, no coupling      +3.3        +3.1        +3.2
==================================  ==========  ==========  ==========

The cells are counted by ``scripts/module_cells.py`` with physical cells left
out. Flat timing and the bound read the router's parasitics, which is why
their hold at FF stays near the flow's +3.1 ps while sign-off's rose from
+0.5 to +3.1 ps. The sign-off command's ``frozen`` check passed with the
committed table. Mutants were 29 of 30 and 20 of 20 at the top, with the
delivered-reset mutant 20 left as in r30 (doc/testplan.rst, section 10).

2. The ECO's proof
==================

``make eco-equiv`` proved both steps, the patched RTL against the ECO's
synthesized netlist and that netlist against the final one, with the lanes
boxed, the three clocks and the four resets, and with the reference's x at
the patched buffer's unreachable read index taken as any value (tools/proof.mk,
flow/top_eco.mk). It printed the reference's x findings first:

.. code-block:: text

   proof: reference finding: x Index in smj_top
   proof: reference finding: x u_read.g_lane[0].u_lane.head
   proof: rtl step: Verdict: EQUIVALENT
   proof: layout step: Verdict: EQUIVALENT

The sign-off command's ``rtl`` and ``equiv`` checks of the ECO passed as
well. Two bad netlists failed the project's proof in r31.

3. DRC draws
============

The DRC alone ran with the seeds 1 to 10 on the ECO's final layout as built
in r31 (``signoff run signoff/smj_top_eco.toml --only drc --seed N -j 2``,
one folder a seed), whose GDS equals r32's but for its dates. The lane's
seeds ran on r30's lane layout, which also equals r32's but for its dates.
The seeds ran beside the run and after it, from 03:10 to 07:35, at two
threads, and the seeds 9 and 10 at four once the run had ended. Under the
run's load a seed took about two hours. The lane's seeds 21 and 23 were
added on the lane's layout. ``scripts/drc_windows.py`` then counted the
windows drawn at least once (runs/excerpts/drc_windows_r32.txt).

=====  ========  ===========================  ===========  ==========  ======================
Level  Windows   Draws                        Drawn at     Never       Verdict of every draw
                                              least once   drawn
=====  ========  ===========================  ===========  ==========  ======================
Lane   144       own + seeds 1-4, 11-21, 23   119 (82.6%)  25          PASS, 0 violations
Top    858       own + seeds 1-10             408 (47.6%)  450         PASS, 0 violations
(ECO)
=====  ========  ===========================  ===========  ==========  ======================

Of the lane's 25 windows never drawn, 23 lie over three memories
(``u_store.u_bank0.u_mem``, ``u_store.u_bank1.u_mem`` and
``u_sort.u_cell7.u_buf.u_mem``), which have no layout of their own, and two
at the lane's south-west corner. Seed 21 drew none of them and seed 23 one
(11,5). With the corrected naming the ECO's own draw counts, and four seed
windows that r30's excerpt placed at 12,13, 16,20, 18,23 and 19,16 are named
13,13, 16,22, 17,23 and 19,15. The union of r30's draws on r30's layout
is also 408 of 858. Every marker of every draw lies in a rule that stock
blocks break too, which the sign-off command does not judge.

4. Hand-off
===========

``make handoff THREADS=8`` then ran on the same checkout and build folder and
wrote 24 views into build/handoff/ (432.4 MB), the lane's from its released
database and the top's from the ECO's. The manifest gives commit 0f51f80
with changes, because the run itself had written runs/signoff.csv and the
pictures in runs/. The read-back passed 31 items and failed none, among them:

.. code-block:: text

    smj_top    stream   smj_top.gds                  layout      PASS top cell smj_top, 320.166 x 250.560 um as frozen, 213 cells, smj_lane merged 4 times
    smj_top    timing   smj_top_logic.v              link        PASS 48506 instances, each with a view at ss, tt and ff
    smj_top    timing   smj_top_func.sdc             constraints PASS no unmatched object, worst setup at ss 55.1 ps, hold at ff 3.2 ps
    smj_top    layout   smj_top_pins.txt             pin order   PASS 2351 pins, each on its edge and layer in the abstract

The read-back times the top's views from the router's parasitics, so it
reads the flow's hold (+3.2 ps), not sign-off's (+3.1 ps).

5. Not run
==========

Scan capture and pattern generation were not run, as in every release. No
DRC run checked the windows that no draw drew (section 3).

