.. ----------------------------------------------------------------------------
.. release.rst  Release notes of Dhahran-SMJ
.. ----------------------------------------------------------------------------

===========================
Dhahran-SMJ releases
===========================

1. Release 1.2
==============

Release 1.2 is the engine as built at commit e0eca1c, whose run of record
r26 rebuilt both levels from an empty build folder with ``make signoff`` at
eight threads and wrote the hand-off views with ``make handoff``. Both levels
are signed off (SIGNOFF PASS), and every one of the project's own checks
passes. It keeps the outline, pins, floorplan and grid of release 1.1. Each
memory's clock pins are gated by their ports' enables, the result port's
valid is masked by its keep bits, and the layout closes a bound on crosstalk.

The figures that changed from release 1.1 are listed below. Power figures are
estimates, because the memories have typical views only.

==============================  =====================  =====================
Figure                          1.1 (r20)              1.2 (r26)
==============================  =====================  =====================
Top, standard cell area         9,157.1 um2            9,272.1 um2
Top, cells in the final         51,608                 52,630
database
Lane, cells in the final        33,384                 34,441
database
Power on the workload, TT       195.7 mW               130.4 mW
Lane, power on the workload     37.2 mW                24.0 mW
Top, setup / hold slack         +56.2 / +3.7 ps        +60.8 / +4.7 ps
Lane, setup / hold slack        +64.3 / +13.0 ps       +27.7 / +11.9 ps
Flat setup / hold slack         +42.5 / +3.7 ps        +37.4 / +5.1 ps
Crosstalk bound, setup / hold   -32.2 / -5.8 ps (r22)  +15.0 / +3.3 ps
Top's drop, sign-off            2.42% / 2.15%          1.56% / 1.38%
Drop of both levels at the      1.81% / 2.05%          0.95% / 1.11%
lanes' pins, VDD / VSS
Top's sign-off                  OPEN on the power      PASS
                                goal
==============================  =====================  =====================

The changes since release 1.1 are listed below (records r21 to r26).

* Each macro clock pin has its own clock gate in the memory wrapper, enabled
  by its port's access enable and by ``scan_en`` in test (doc/plan.rst,
  section 3). On the workload the lane's eight clock pins fell from 17.2 mW to
  3.9 mW and the band's six from 12.9 mW to 0.2 mW (r21, r26). The power
  goal's pending row is gone.
* ``pair_valid`` is the output register's valid masked by the OR of
  ``pair_keep``, so that no beat without a pair leaves the engine before the
  first reset edge (doc/interface.rst, section 5). From reset on the port
  behaves as before.
* The ECO stage repairs to a bound on crosstalk: coupling counted twice for
  setup at SS and not at all for hold, at both levels, with the lanes' views
  of the same bound in the top and 30 ps of setup margin at the top. ``make
  signoff`` runs the bound in flat timing (``make flat-coupling``), r22 and
  r26.
* The lane's scan pins keep 20% of the period inside the lane, since the
  top's scan port budget covers both levels (doc/plan.rst, section 10.3).
* ``make drc-seeds`` and ``make drc-windows`` draw further DRC windows of a
  final layout and count those drawn.

2. Release 1.1
==============

Release 1.1 is the engine as built at commit e2d3820 (run of record r20). Its
lane was signed off, and its top was open on the power goal, 195.7 mW on the
workload against 195.0 mW, with every other check passing. Its record is
runs/r20_run_of_record.rst. It stays as released at that commit.

3. Release 1.0
==============

Release 1.0 is the engine as built at commit c49103d (run of record r17). Its
lane was signed off, and its top was open on the static drop, which the
sign-off command drew at one node for each lane. Its record is
runs/r17_run_of_record.rst. It stays as released at that commit.

4. Contents
===========

Release 1.2 holds the items listed below.

==============================  ===============================================================
Item                            Content
==============================  ===============================================================
RTL                             The lane ``smj_lane`` and the top ``smj_top``, frozen, with the
                                four changes after freeze of doc/plan.rst, section 12
Testbench                       ``smj_tb`` with 13 runs, the lane's unit bench and the cases in
                                tests/cases/, locked at release 1.0
Constraints                     constraints/smj_lane.sdc and constraints/smj_top.sdc, modes
                                ``func`` and ``shift``
Flow                            Synthesis, scan, floorplan, power grid, placement, clock tree,
                                routing, ECO, GDS and hand-off scripts in flow/ and tools/
Sign-off                        signoff/ with the locked limits of both levels
Hand-off views                  GDS, LEF, netlists, SPEF, Liberty at SS, TT and FF, SDC of both
                                modes and the pin order of each level (doc/integration.rst,
                                section 2), rebuilt by ``make signoff`` and ``make handoff``
Documents                       The plan, interface specification, design review, testplan and
                                integration notes in doc/, and the run records in runs/
==============================  ===============================================================

5. Known limitations
====================

The limitations listed below are known at release.

* The top's hold slack at FF is +4.7 ps at sign-off and +5.1 ps in flat
  timing, against the ECO stage's margin of 3 ps.
* The memories have typical Liberty views only, so power, the static drop and
  the timing at the memories' pins are estimates.
* The drop figures hold only if the chip's bumps land on the pads of
  doc/integration.rst, section 8, within about 2 um.
* Crosstalk is bounded, not analysed: the bound counts every neighbour at its
  worst at once with no timing windows, scales the clock nets too, holds no
  coupling between the top's wires over a lane and the lane's own wires, and
  checks no slew (doc/plan.rst, section 10.6).
* The DRC deck of the sign-off command checks a share of the die's windows.
  With ten further draws a level on r27's layouts (r26 rebuilt from the
  same commit, with the same sign-off figures), every draw passed; the lane
  had 116 of its 144 windows drawn at least once and 28 never drawn, and the
  top 403 of its 858 (455 never drawn), runs/r26_run_of_record.rst, section 5.
* The locked cells limits (54,000 for the lane and 36,000 for the top) are
  twice the specification's 27,000 and 18,000.
* The run read adapter's response buffer of four beats keeps one tuple a cycle
  only up to a fabric latency of about 9 cycles (doc/plan.rst, section 2.3).
  The testbench's sustained rates at a latency of 12 are 4.0 a cycle, so the
  effect was not seen.
* The top's timing views leave out path exceptions given with ``-through`` or
  ``-to``, which the timer cannot carry into a model, so they may be tighter
  than the top.
* The masked ``pair_valid`` adds a mutation site that no test can tell apart,
  since it differs only before the first reset edge, which the four-state
  simulation of the RTL leaves unknown.
* The scan chains were shifted but not captured, and no patterns were made.
