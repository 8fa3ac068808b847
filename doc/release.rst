.. ----------------------------------------------------------------------------
.. release.rst  Release notes of Dhahran-SMJ
.. ----------------------------------------------------------------------------

===========================
Dhahran-SMJ releases
===========================

1. Release 1.1
==============

Release 1.1 is the engine as built at commit e2d3820, whose run of record
r20 rebuilt both levels from an empty build folder with ``make signoff`` at
eight threads and wrote the hand-off views with ``make handoff``. It keeps the
RTL, outline, pins and floorplan of release 1.0 and changes how the layout is
repaired, how the scan chains end and how the top's grid is fed. The lane is signed off (SIGNOFF PASS). The top's sign-off is open on one
goal, the power on the workload (195.7 mW at TT against 195.0 mW), which
signoff/pending lists with its three attempts and cause. Every other check of
the top passes, and so does every one of the project's own checks.

The figures that changed from release 1.0 are listed below. Power figures are
estimates, because the memories have typical views only.

==============================  =====================  =====================
Figure                          1.0 (r17)              1.1 (r20)
==============================  =====================  =====================
Top, standard cell area         11,243.8 um2           9,157.1 um2
Top, routed cells               71,836                 51,608
Lane, routed cells              34,061                 33,384
Power on the workload, TT       198.2 mW               195.7 mW
Top, setup / hold slack         +34.8 / +11.3 ps       +56.2 / +3.7 ps
Lane, setup / hold slack        +51.3 / +8.2 ps        +64.3 / +13.0 ps
Flat setup / hold slack         +21.5 / +9.7 ps        +42.5 / +3.7 ps
Top's drop, sign-off            2.97% / 3.24%          2.42% / 2.15%
Drop of both levels at the      3.32% / 3.09%          1.81% / 2.05%
lanes' pins, VDD / VSS          (measured later, r19)
Final-netlist bench             fails on ``scan_out``  passes
Top's sign-off                  OPEN on the drop       OPEN on the power goal
==============================  =====================  =====================

The changes since release 1.0 are listed below (records r18 to r20).

* The top's repairs answer the libraries' and the SDC's limits and timing
  alone. The router's crosstalk buffering near the lanes is off, global
  placement no longer buffers, hold is repaired once on global routes, and the
  clock tree is sized from four buffers (doc/plan.rst, section 10.6). The
  lane's placement leaves its netlist alone too.
* Every scan chain ends on a flop that the reset ports set, so the scan
  outputs are known in ``func`` after reset, and ``make bench-final`` passes on
  the final netlists from random starts. ``make signoff`` now runs it.
* Each bump feeds the top's M9 strap at nine points over a 16 um pad, with the
  rows at 27.7 + 40j um (VDD) and 7.7 + 40j um (VSS). The integrator must
  place the bumps on these pads (doc/integration.rst, section 8).
* ``make top-lane-drop`` measures the top's drop at the lanes' pins with each
  lane's current spread as the lane draws it, and the drop check adds it.

2. Release 1.0
==============

Release 1.0 is the engine as built at commit c49103d (run of record r17). Its
lane was signed off, and its top was open on the static drop, which the
sign-off command drew at one node for each lane. Its figures are listed in the
table above, and its record in runs/r17_run_of_record.rst. It stays as
released at that commit.

3. Contents
===========

Release 1.1 holds the items listed below.

==============================  ===============================================================
Item                            Content
==============================  ===============================================================
RTL                             The lane ``smj_lane`` and the top ``smj_top``, frozen, with the
                                two changes after freeze of doc/plan.rst, section 12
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

4. Known limitations
====================

The limitations listed below are known at release.

* The top's power on the workload is 195.7 mW against the goal of 195.0 mW
  (signoff/pending). The four lanes, the band memories with their stated power,
  the top's flip-flops and the pass-through bus make up what remains, and none
  of them moves without a change to the RTL or the floorplan.
* The top's hold slack at FF is +3.7 ps at sign-off and in flat timing, on a
  scan link between two gated branches, against the ECO stage's margin of 3 ps.
* The memories have typical Liberty views only, so power, the static drop and
  the timing at the memories' pins are estimates.
* The drop figures hold only if the chip's bumps land on the pads of
  doc/integration.rst, section 8, within about 2 um.
* No crosstalk analysis was run. The top's repairs no longer buffer against
  it, and the clocks' uncertainty is the allowance (doc/plan.rst, section 10.6).
* The DRC deck of the sign-off command checks a share of the die's windows.
  With three further draws a level, 95 of the lane's 144 windows and 313 of
  the top's 858 were checked on the layouts of 1.0, all clean (r17). Release
  1.1 was checked on the draw of its own run only.
* The locked cells limits (54,000 for the lane and 36,000 for the top) are
  twice the specification's 27,000 and 18,000.
* The run read adapter's response buffer of four beats keeps one tuple a cycle
  only up to a fabric latency of about 9 cycles (doc/plan.rst, section 2.3).
  The testbench's sustained rates at a latency of 12 are 4.0 a cycle, so the
  effect was not seen.
* The top's timing views leave out path exceptions given with ``-through`` or
  ``-to``, which the timer cannot carry into a model, so they may be tighter
  than the top.
* The ECO stage's repair was exercised with forced margins on the databases
  of r14 (r15), and on layouts of r19 it padded four hold endpoints. In the
  run of record it changed nothing.
