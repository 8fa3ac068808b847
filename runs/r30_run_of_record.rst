.. ----------------------------------------------------------------------------
.. r30_run_of_record.rst  Clean make signoff of release 1.3 with the ECO's top
.. ----------------------------------------------------------------------------

==========================================================
r30 Run of record: lane, released top and ECO's top PASS
==========================================================

``make signoff THREADS=8`` ran on a clean checkout of commit 4ac5982 with an
empty build folder, from 19:34 to 22:25 (2 hours 51 minutes, with DRC draws
of section 6 running beside it at four to six threads). It built the lane,
the top of release 1.2 and the ECO of release 1.3 on that top's routed
database, and ran the sign-off command on all three with ``--record``. Each
gave SIGNOFF PASS. Every own script passed on the released layouts and on
the ECO's layout but one: ``eco-equiv``, the project's own proof of the ECO's
final netlist, failed on a fault of its job file (section 2). The verdicts
are listed below (runs/excerpts/). Power figures are estimates, because the
memories have typical views only.

==============================  ====================================================================
Step                            Outcome
==============================  ====================================================================
Lane sign-off                   SIGNOFF PASS, 28 checks, figures as in r26
Released top's sign-off         SIGNOFF PASS, 29 checks, figures as in r26;
                                ``bench_old_stream_per_cycle`` 0.842
ECO top's sign-off              SIGNOFF PASS, 30 checks (``frozen`` among them), power
                                130.38 mW against 195.0 mW, standard cell area 9,407.3 um2
                                against 9,500, ``bench_old_stream_per_cycle`` 1.016 against 1.0
Own checks on the released      All pass, with the figures of r26 (runs/excerpts/own_checks.txt)
layouts
Frozen table                    signoff/smj_top_eco.frozen.toml is the table of the ECO as built
Scan shift, ECO                 All 52 chains pass, 261 to 1,190 flops
Four-state check, ECO RTL       test=pairloop and test=resets, 0 unknown edges
Drop at the lanes' pins, ECO    0.82% VDD, 0.97% VSS in the top; both levels 0.95% and 1.11%
                                against 3%
Flat timing, ECO                +51.4 ps setup at SS, +3.1 ps hold at FF on ``core_clk``
Crosstalk bound, ECO            +28.5 ps setup at SS with coupling twice, +15.4 ps and
                                +3.1 ps hold at SS and FF with none
Floorplan and SLVT, ECO         Pass; 0 SLVT cells of 186,237
Final-netlist bench, ECO        test=pairloop, BENCH PASS, 0 unknown edges,
                                ``pair_issue_cycles`` 6
``eco-equiv``                   FAIL in this run: the proof's job file (section 2)
==============================  ====================================================================

runs/signoff.csv holds the rows of all three configurations that this run
recorded. The rows of the lane and the released top are r26's, with
``bench_old_stream_per_cycle`` added (0.842 at both, since the lane's sign-off
runs the same testbench with the lanes as its netlist).

1. Attempts before this run
===========================

A start of this run at commit 2ae35ec, on a machine that was then shut down,
had given SIGNOFF PASS for the lane and the released top before it ended.
Nothing of it is used here. The commits after 2ae35ec up to 4ac5982 change
documents and the picture of the ECO's changes only.

2. The project's proof of the ECO
=================================

``eco-equiv`` proves the ECO's final netlist against the patched RTL in two
steps, as the lane's proof does. Its job file was the lane's, which names one
clock and no hardened block. The reference of the top held every lane's logic
while the ECO's netlist holds the lane as a block, so the proof stopped at
once on the first step, the patched RTL against the ECO's synthesized
netlist, because no file it read defined ``smj_lane`` (the proof's log is in
tools/logs/r30_eco_equiv.txt).

The sign-off
command's own ``rtl`` and ``equiv`` checks of signoff/smj_top_eco.toml passed
in this run, on the patched RTL, the ECO's synthesized netlist and its final
netlist. The proof now writes its reference with the lane as a black box,
compares each lane at its pins by the lane's SS timing view, lists the three
clocks and holds the four resets low for the first eight cycles
(tools/proof.mk). It stayed undecided on this run's build folder
(section 7).

3. Release 1.2 and release 1.3
==============================

Cells and area of the top's final databases by class, as
``scripts/module_cells.py`` counts them (physical cells left out):

==============================  ==========  ==========  ==========  ==========
Class                           Cells       Cells       Area (um2)  Area (um2)
                                1.2         1.3         1.2         1.3
==============================  ==========  ==========  ==========  ==========
Run read adapter ``u_read``     4,950       5,978       1,809.3     2,185.0
Other modules                   11,396      11,394      4,164.3     4,164.1
Cells without a path            17,600      17,679      1,810.8     1,872.4
Clock tree                      1,258       1,290       189.5       196.9
Hold cells                      8,400       2,610       530.0       182.6
Repair buffers                  6,697       7,193       591.5       629.5
Port buffers                    2,329       2,329       176.8       176.9
Total                           52,630      48,473      9,272.2     9,407.4
==============================  ==========  ==========  ==========  ==========

The ECO's synthesis comes to 35,086 cells and 17,172 registers, against
33,969 and 16,148. The layout stage added 4,682 cells (1,028 registers and
clock gates among them, with 4 new clock gates and 32 leaf buffers), removed
3,799 dead cells and 5,861 hold cells, and stitched 1,024 new flops in 16
segments (build/smj_top_eco/logs/logic.log). Outside the run read adapter the
sweep removed two cells of ``u_por_reset``, the port-reset bypass
``u_port_bypass`` (``AO22x1``) and the ``NOR2x1`` before it, whose output net
``_16590_`` has no load in the released final netlist either. The sign-off command's
``frozen`` check counts 5,527 cells added, 9,684 removed, 32 resized and 5
moved against the released top.

Power on the workload at TT by class, in mW (sign-off's ``power`` check):

==============================  ==========  ==========
Class                           1.2         1.3
==============================  ==========  ==========
Total                           130.36      130.38
Memories and lanes              114.85      114.85
Clock network                   3.58        3.60
Sequential                      6.21        6.23
Combinational                   5.71        5.69
Leakage (in the above)          0.79        0.79
==============================  ==========  ==========

Slacks, in ps:

==================================  ==========  ==========
Figure                              1.2         1.3
==================================  ==========  ==========
Setup at sign-off, SS               +60.8       +66.7
Hold at sign-off, FF                +4.7        +0.5
Hold at sign-off, SS                +31.9       +21.2
Flat setup, SS                      +37.4       +51.4
Flat hold, FF                       +5.1        +3.1
Bound, setup at SS, coupling 2x     +15.0       +28.5
Bound, hold at SS, no coupling      +15.2       +15.4
Bound, hold at FF, no coupling      +3.3        +3.1
==================================  ==========  ==========

4. Hold at sign-off
===================

The ECO's top meets hold at sign-off with +0.5 ps at FF, against +4.7 ps for
release 1.2 and the ECO stage's margin of 3 ps. The sign-off command's hold
report at FF lists five endpoints under 3 ps, all in the result arbiter:

.. code-block:: text

   0.0005  u_arb.g_lane[3].u_fifo.gen_entry[5].entry[57]  to u_arb.u_output.skid_data[259]/SI
   0.0008  u_arb.g_lane[2].u_fifo.capture_data[52]         to u_arb.g_lane[2].u_fifo.gen_entry[6].entry[2]
   0.0008  u_arb.g_lane[3].u_fifo.gen_entry[6].entry[28]  to u_arb.u_output.skid_data[253]
   0.0013  u_arb.g_lane[2].u_fifo.capture_data[22]         to u_arb.g_lane[2].u_fifo.gen_entry[6].entry[8]
   0.0016  u_arb.g_lane[3].u_fifo.gen_entry[6].entry[40]  to u_arb.u_output.skid_data[232]

The ECO did not change the result arbiter's logic, so these are links whose
hold cells the ECO removed, each judged to keep 5 ps by the flow's timer and
repaired at FF to 3 ps in the second timing round, which the flow's timer and
flat timing read as +3.1 ps. Sign-off reads the same top, with the lanes as
views, 2.6 ps lower. The worst path is a scan link from a flop's ``QN``
straight to the next flop's ``SI`` with no cell between. The limit (at least
0) is met, the ECO's own margin is not, and no further hold repair was made
in this release. A repair would add a delay cell on each of the five links
and be judged again at sign-off, with the DRC draws of section 6 redone on
the changed layout.

5. The older run's stream
=========================

``bench_old_stream_per_cycle`` reads 0.842 on the released RTL and 1.016 on
the ECO's RTL, the lowest of the four lanes in each. The sign-off command's
gate-level runs of test=stale, which holds the stream job, print the same
figure on the final netlists from each of their four starts: 0.842 on the
released top's and 1.016 on the ECO's.

6. DRC draws
============

The sign-off DRC checks a drawn share of each die's 10 um windows: 36 of the
lane's 144 and 172 of the top's 858. Beside and after the run, the DRC alone
ran on r30's final layouts with further seeds, each in its own folder at two
threads (``signoff run ... --only drc --seed N -j 2``): the lane's seeds 1 to 4
and 11 to 20, and the ECO's top's seeds 1 to 10, from 20:14 to 00:53. Under
the load of the run a lane seed took about 24 minutes and a top seed 94 to
107. The lane's layout is r27's (its seeds gave r27's marker counts), so its
seeds 5 to 10 were not drawn again. ``make drc-windows`` then counted the
windows drawn at least once (runs/excerpts/drc_windows_r30.txt). The sign-off
report does not list the windows that it draws, so scripts/drc_windows.py
names each by its place on the die's grid from the layers in its GDS.

=====  ========  ====================  ===========  ==========  ======================
Level  Windows   Draws                 Drawn at     Never       Verdict of every draw
                                       least once   drawn
=====  ========  ====================  ===========  ==========  ======================
Lane   144       own + 14              118 (81.9%)  26          PASS, 0 violations
Top    858       10 (own draw left     397 (46.3%)  461         PASS, 0 violations
(ECO)            out of the count)
=====  ========  ====================  ===========  ==========  ======================

The script placed two of the ECO's own draw's 172 windows on one grid place
and stopped, as it is written to, rather than undercount, so that draw is
not in the top's union; its verdict is in runs/excerpts/smj_top_eco_signoff.txt.
Counting the windows that each candidate place holds whole, in place of the
layers' cover, separated all 172 in a trial outside the project's scripts,
but took 30 minutes a draw and was not adopted. Every marker of every draw
lies in a rule that stock blocks break too, which the sign-off command does
not judge.

7. The proof and the hand-off after the run
===========================================

The checkout of r30 was then brought to commit 20364a7, which adds the
boxed proof (tools/proof.mk) and hands off the ECO's top, and its build
folder was used as it stood: no stage was rebuilt, since the stages'
fingerprints did not change.

``make eco-equiv`` then ran three times on the ECO's final netlist, at three
threads, each time with the lane boxed in the reference and compared at its
pins by its view: with no reset named, with the four resets held for eight
cycles, and with registers that no reset sets chosen after the reset. Each
ended undecided after 14 to 26 minutes, with 6,698 to 7,815 of the
reference's registers paired with none of the netlist's, and an undecided
proof fails the check. The project's own proof of the ECO therefore stays
open. The sign-off command's ``rtl`` and ``equiv`` checks, which compare the
patched RTL with the ECO's synthesized netlist and that netlist with the final
one, passed in this run. A proof of the run read adapter alone, as a unit,
was not tried.

``make handoff THREADS=2`` wrote 24 views into build/handoff/ (432.4 MB), the
lane's from its released database and the top's from the ECO's
(build/smj_top_eco), in about 4 minutes, with DRC draws running beside it.
The manifest gives commit 20364a7. The read-back passed 31 items and failed
none, among them:

.. code-block:: text

    smj_top    stream   smj_top.gds                  layout      PASS top cell smj_top, 320.166 x 250.560 um as frozen, 213 cells, smj_lane merged 4 times
    smj_top    timing   smj_top_logic.v              link        PASS 48483 instances, each with a view at ss, tt and ff
    smj_top    timing   smj_top_func.sdc             constraints PASS no unmatched object, worst setup at ss 55.1 ps, hold at ff 3.1 ps
    smj_top    layout   smj_top_pins.txt             pin order   PASS 2351 pins, each on its edge and layer in the abstract

The read-back times the top's own views with the lanes as views, from the
flow's parasitics, and so reads the hold of the flow's timer (+3.1 ps), not
that of sign-off (+0.5 ps, section 4).

8. Not run
==========

Scan capture and pattern generation were not run, as in every release. No
DRC run checked the windows that no draw drew (section 6).
