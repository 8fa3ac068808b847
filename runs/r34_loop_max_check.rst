.. ----------------------------------------------------------------------------
.. r34_loop_max_check.rst  Sign-off of release 1.4's design with the LOOP_MAX check
.. ----------------------------------------------------------------------------

=========================================================================
r34 Sign-off with the check that LOOP_MAX never falls
=========================================================================

The testbench now reads LOOP_MAX throughout each plain job and fails when a
read is lower than an earlier one of the same job (doc/testplan.rst, section
3). RTL, constraints and layout scripts are release 1.4's. ``make signoff
THREADS=8`` ran on commit feacd2a with an empty build folder, from 18:23 to
19:24 (61 minutes). The sign-off command gave SIGNOFF PASS on the lane (28
checks) and on the top (29 checks), and every own script passed
(runs/excerpts/signoff_r34.txt). ``make handoff`` was not run. Power figures
are estimates, because the memories have typical views only.

1. What the run shows
=====================

The bench and gate-level checks ran the new check at RTL and on both levels'
synthesized and final netlists; test=workload read LOOP_MAX 50 times in its
job at RTL and never saw it fall. The bench figures are r33's:
``pair_issue_cycles`` 6, ingest and result peaks 4.0, sustained ingest 4.000,
``old_stream_per_cycle`` 1.016. The mutants check left survivor 20 alone, the
fault of ``delivered`` listed in doc/testplan.rst, section 10.

The layouts came out as r33's: the layout and timing figures below are
equal to the last digit.

====================================  =============  =============
Figure                                r33            r34
====================================  =============  =============
Top, standard cell area (um2)         9,399.9        9,399.9
Top, setup / hold (ps)                +63.7 / +3.2   +63.7 / +3.2
Lane, setup / hold (ps)               +27.7 / +11.9  +27.7 / +11.9
Flat setup at SS (ps)                 +50.5          +50.5
Crosstalk bound, setup (ps)           +36.5          +36.5
Crosstalk bound, hold SS / FF (ps)    +13.8 / +4.3   +13.8 / +4.3
Power on the workload, top, TT (mW)   130.08         129.81
Power on the workload, lane (mW)      23.98          23.92
====================================  =============  =============

The top's wire length reads 7.7538e+05 um in both runs. Power fell by 0.2%
with the same netlists and layouts; the bench is the only input that
changed. The power check averages the activity over the whole workload run,
and that run is now 40 cycles longer: the bench sees the end of the input and
DONE between register reads, so test=workload's job ends at cycle 3,990
instead of 3,950 (four-state runs of the two benches on the RTL). A longer
idle tail is the likely cause; it was not traced further. Release 1.4's
figures stay those of r33.

runs/signoff.csv holds r34's rows for the lane and the top; they differ from
r33's only in ``power_mw``. Its smj_top_eco rows are r32's.

2. Not run
==========

The hand-off, the DRC seeds and the layout pictures were not redone, since
the layouts are r33's. test=stagger is not part of sign-off; a four-state
run of the new bench at RTL reads 0.966, as before, and it stays a listed
miss.
