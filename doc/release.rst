.. ----------------------------------------------------------------------------
.. release.rst  Release notes of Dhahran-SMJ
.. ----------------------------------------------------------------------------

===========================
Dhahran-SMJ releases
===========================

1. Release 1.4
==============

Release 1.4 is the engine as built at commit f07425f, whose run of record
r33 built the lane and the top from an empty build folder with ``make
signoff`` at eight threads. The sign-off command gave SIGNOFF PASS on both
levels, and every own script passed on the final layouts. The later commits
of the release change the documents, runs/ and the testbench only. The
testbench's check that LOOP_MAX never falls during a job (doc/testplan.rst,
section 3) came after r33, so r33's runs did not include it. Run r34 signed
off the same RTL and layouts with it (runs/r34_loop_max_check.rst); its power
on the workload reads 0.2% lower, likely because the bench's workload run is
40 cycles longer, and the release's figures stay r33's.

Release 1.4 mends two faults of release 1.3's RTL and lays the top out
afresh from the mended RTL, which now holds the five-beat response buffer of
release 1.3 in rtl/ itself. The lane is release 1.2's, unchanged. The
figures that changed are listed below. Power figures are estimates, because
the memories have typical views only.

==============================  =====================  =====================
Figure                          1.3 (r32)              1.4 (r33)
==============================  =====================  =====================
Sustained ingest over 16 runs   3.990                  4.000
a lane, per cycle
Aborted job's read data taken   yes (test=abort_por,   no
by a later job                  test=abort_wrap)
Older run's stream at a         1.016                  1.016
latency of 12, per cycle
Top, standard cell area         9,408.7 um2            9,399.9 um2
Top, cells in the final         48,496                 47,988
database
Top, hold cells                 2,633                  3,020
Top, registers (synthesis)      17,172                 17,366
Top, cells (synthesis)          35,086                 35,094
Power on the workload, TT       130.4 mW               130.1 mW
Top, setup / hold slack         +66.7 / +3.1 ps        +63.7 / +3.2 ps
Flat setup / hold slack         +51.4 / +3.2 ps        +50.5 / +4.0 ps
Crosstalk bound, setup / hold   +28.5 / +3.2 ps        +36.5 / +4.3 ps
Longest scan chain              1,190 flops            1,150 flops
Top's sign-off                  PASS                   PASS
==============================  =====================  =====================

The changes since release 1.3 are listed below (record r33).

* The run write adapter's commit queue holds its derived four entries, not
  two. At four tuples a cycle the run write port must carry a beat in every
  cycle, and with two entries one write cycle was lost each time the four
  lanes ended their runs, so sustained ingest over 16 full runs a lane read
  3.990 instead of 4.0 (doc/plan.rst, section 2.3).
* The run read adapter counts the read beats that the fabric owes, across a
  core reset and ``por_n``, and drops the beats that were owed when a core
  reset asserted before it takes any. Before, only the 4-bit job number in
  the tag told them apart, which comes round every 16 starts and which
  ``por_n`` clears, so a later job could take an aborted job's data. Power-up,
  detected as ``por_n``, ``core_rst_n`` and ``reg_rst_n`` low together or as a
  ``reg_rst_n`` that falls less than two ``core_clk`` cycles after ``por_n``
  and ``core_rst_n`` rise, alone clears the count (doc/interface.rst, sections
  3 and 6.2).
* The top is built from the RTL by the full flow, which now takes out the
  hold cells that no corner, mode or coupling needs and repairs in three
  timing rounds, as release 1.3's ECO did (doc/plan.rst, section 10.7).
  ``make signoff`` and ``make handoff`` build and hand off this top. The
  ECO's make include, scripts, patches and sign-off configuration
  (flow/top_eco.mk, flow/eco_logic.tcl, flow/smj_top_eco.cfg.tcl,
  scripts/eco_*.py, eco/, signoff/smj_top_eco*.toml) stay in the tree
  outside the build and CI. They run at commit 783d266.
* The testbench measures sustained ingest over runs 3 to 16 of every lane
  with the run write port busy in every cycle (test=backlog), aborts jobs
  with read data owed with ``por_n`` and ``core_rst_n`` together and with a
  job number that comes round (test=abort_por, test=abort_wrap), and
  measures the older-run stream with staggered fetches (test=stagger, a
  listed miss below).
* Sign-off holds the top's scan ports to 60% of their own clock's period in
  ``func``, where it held them to 0.6 ns.
* doc/interface.rst states twelve behaviours where it was silent or untrue
  of the design (release 1.3's design behaves the same in each).

Known limitation. With the lanes' fetches opened 29 to 53 cycles apart and
the fabric at a fixed latency of 12 cycles, the slowest lane streams an older
run at 0.966 tuples a cycle, below the project target of 1.0
(``FIGURE old_stream_staggered_per_cycle``, test=stagger, run by hand). A
lane that opens a fetch holds the shared response port for up to 5 beats
(doc/design_review.rst, E2). The target is met with the fetches opened
together (1.016).

2. Release 1.3
==============

Release 1.3 is the engine as built at commit 0f51f80, whose run of record
r32 rebuilt the lane, release 1.2's top and the ECO from an empty build
folder with ``make signoff`` at eight threads. The sign-off command gave
SIGNOFF PASS on the lane, on release 1.2's top and on the ECO's top
(signoff/smj_top_eco.toml, with the same locked limits and a [frozen] table
whose start is release 1.2's routed top), and every own script passed on
each layout, the project's proof of the ECO included. The later commits of
the release change the DRC window script and its self-test, the tool notes
and the documents, and no database. The first run of record of 1.3, r30 at commit 4ac5982,
left the top's hold at FF under the ECO's margin and the project's proof
undecided. Both were mended in run r31.

Each lane's run read response buffer holds five beats, as doc/plan.rst,
section 2.3 derives, where release 1.2 held four. The change is a functional
ECO on release 1.2's routed top (doc/plan.rst, section 10.7): the patch
eco/rsp_buffer_five.patch is applied to a copy of the RTL, the copy is
synthesized, and the changed registers' cones, their clock gates and their
scan segments are built into the released database with every other cell
kept in place. The lane, the outline, the pins and the floorplan are
release 1.2's. The figures that changed are listed below. Power figures are
estimates, because the memories have typical views only.

==============================  =====================  =====================
Figure                          1.2 (r26)              1.3 (r32)
==============================  =====================  =====================
Older run's stream at a         0.842                  1.016
latency of 12, per cycle
Top, standard cell area         9,272.1 um2            9,408.7 um2
Top, cells in the final         52,630                 48,496
database
Top, hold cells                 8,400                  2,633
Top, registers (synthesis)      16,148                 17,172
Power on the workload, TT       130.4 mW               130.4 mW
Top, setup / hold slack         +60.8 / +4.7 ps        +66.7 / +3.1 ps
Flat setup / hold slack         +37.4 / +5.1 ps        +51.4 / +3.2 ps
Crosstalk bound, setup / hold   +15.0 / +3.3 ps        +28.5 / +3.2 ps
Longest scan chain              1,149 flops            1,190 flops
Top's sign-off                  PASS                   PASS
==============================  =====================  =====================

The changes since release 1.2 are listed below (records r28 to r32).

* Five entries in each lane's response buffer, and the scheduler's count of
  outstanding beats per lane follows, so that ``rr_rsp_ready`` still never
  falls (doc/interface.rst, section 6.2).
* The ECO removed 5,861 of the released top's 8,343 hold cells that no
  corner, mode or coupling needed with 5 ps kept, which holds the top's area
  under the locked 9,500 um2 (runs/r29_response_buffer_eco.rst, section 3).
* A third timing round of the ECO times on OpenROAD's extraction, whose
  parasitics equal sign-off's, and added 23 delay cells, which took the
  top's hold at FF from +0.5 to +3.1 ps at sign-off
  (runs/r31_eco_hold_and_proof.rst).
* The project's proof of the ECO's final netlist passes. It takes the
  reference's x at the patched buffer's read index, which the design never
  reaches, as any value (runs/r31_eco_hold_and_proof.rst, section 3).
* The testbench measures the older run's stream at the fabric's latency
  bound (``FIGURE old_stream_per_cycle``), kills two of release 1.2's three
  surviving mutants with the cases open_groups and tail_reuse, and judges
  each port only after its domain's reset has acted (doc/testplan.rst).
* ``make signoff`` builds and signs off the lane, release 1.2's top and the
  ECO's top, and ``make handoff`` hands off the ECO's top with the lane as
  released.

3. Release 1.2
==============

Release 1.2 is the engine as built at commit e0eca1c (run of record r26).
Both levels were signed off. Each memory's clock pins are gated by their
ports' enables, the result port's valid is masked by its keep bits, and the
layout closes a bound on crosstalk. Its record is
runs/r26_run_of_record.rst. It stays as released at that commit.

4. Release 1.1
==============

Release 1.1 is the engine as built at commit e2d3820 (run of record r20). Its
lane was signed off, and its top was open on the power goal, 195.7 mW on the
workload against 195.0 mW, with every other check passing. Its record is
runs/r20_run_of_record.rst. It stays as released at that commit.

5. Release 1.0
==============

Release 1.0 is the engine as built at commit c49103d (run of record r17). Its
lane was signed off, and its top was open on the static drop, which the
sign-off command drew at one node for each lane. Its record is
runs/r17_run_of_record.rst. It stays as released at that commit.

6. Contents
===========

Release 1.4 holds the items listed below.

==============================  ===============================================================
Item                            Content
==============================  ===============================================================
RTL                             The lane ``smj_lane`` and the top ``smj_top``, frozen, with the
                                four changes after freeze of doc/plan.rst, section 12, release
                                1.3's fifth response buffer entry and release 1.4's two mends
Testbench                       ``smj_tb`` with 16 runs, the lane's unit bench and the cases in
                                tests/cases/; release 1.4 adds the sustained, abort and stagger
                                cases
Constraints                     constraints/smj_lane.sdc and constraints/smj_top.sdc, modes
                                ``func`` and ``shift``
Flow                            Synthesis, scan, floorplan, power grid, placement, clock tree,
                                routing, ECO, GDS and hand-off scripts in flow/ and tools/
Sign-off                        signoff/ with the locked limits of both levels. Release 1.3's
                                ECO configuration stays, for commit 783d266
Hand-off views                  GDS, LEF, netlists, SPEF, Liberty at SS, TT and FF, SDC of both
                                modes and the pin order of each level (doc/integration.rst,
                                section 2), rebuilt by ``make signoff`` and ``make handoff``
Documents                       The plan, interface specification, design review, testplan and
                                integration notes in doc/, and the run records in runs/
==============================  ===============================================================

7. Known limitations
====================

The limitations listed below are known at release.

* The memories have typical Liberty views only, so power, the static drop and
  the timing at the memories' pins are estimates.
* The drop figures hold only if the chip's bumps land on the pads of
  doc/integration.rst, section 8, within about 2 um.
* Crosstalk is bounded, not analysed: the bound counts every neighbour at its
  worst at once with no timing windows, scales the clock nets too, holds no
  coupling between the top's wires over a lane and the lane's own wires, and
  checks no slew (doc/plan.rst, section 10.6).
* The DRC deck of the sign-off command checks a share of the die's windows.
  On 1.4's final layouts every draw passed: the lane, unchanged since 1.2,
  had 119 of its 144 windows drawn at least once in r32 (25 never drawn,
  mostly over its memories), and the top 353 of its 858 by its own
  draw and the seeds 1 to 5 (runs/r33_run_of_record.rst, section 3).
* The locked cells limits (54,000 for the lane and 36,000 for the top) are
  twice the specification's 27,000 and 18,000.
* Five response beats per lane keep one lane streaming an older run at one
  tuple a cycle up to a fabric latency of 13 cycles. With four lanes
  streaming at the 12-cycle bound, a fetch of another lane that takes the
  shared response port for five cycles can idle a streaming lane for four
  (doc/design_review.rst, E2). With the fetches opened 29 to 53 cycles apart
  at a fixed latency of 12, the slowest lane streams 0.966 tuples a cycle
  (test=stagger), below the project target of 1.0.
* Hold cells are removed by the flow's timer with 5 ps kept, and reordering
  the scan chains to need fewer was not tried.
* After a core reset the engine drops as many read beats as the fabric owed
  when the reset asserted. That holds only while the fabric returns every
  owed beat, in order, and owes none when ``por_n``, ``core_rst_n`` and
  ``reg_rst_n`` are asserted together, nor when ``reg_rst_n`` falls less than
  two ``core_clk`` cycles after ``por_n`` and ``core_rst_n`` rise, which the
  engine may also take as power-up.
* A START written while STATUS still shows a job that a core reset ended as
  busy is ignored, for up to the snapshot age of 16 ``reg_clk`` cycles.
* The top's timing views leave out path exceptions given with ``-through`` or
  ``-to``, which the timer cannot carry into a model, so they may be tighter
  than the top.
* The response buffer's read pointer never leaves 0 to 4 after reset, which
  the RTL gives and no testbench assertion checks.
* The hand-off SPEF files and the timing views made from them come from the
  router's extraction, which reads about 6% more capacitance than sign-off's
  (run r31). Timed with them, the top reads the flow's hold, not sign-off's.
* Mutant 20 of the top's draw (19 of release 1.2's), the result arbiter's
  reset of ``delivered`` never taken, survives: no port or register can tell
  it apart in legal operation (doc/testplan.rst, section 10).
* The masked ``pair_valid`` adds a mutation site that no test can tell apart,
  since it differs only before the first reset edge, which the four-state
  simulation of the RTL leaves unknown.
* The scan chains were shifted but not captured, and no patterns were made.
