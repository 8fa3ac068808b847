.. ----------------------------------------------------------------------------
.. r33_run_of_record.rst  Release 1.4: two RTL mends and a new top layout
.. ----------------------------------------------------------------------------

=========================================================================
r33 Run of record: release 1.4, lane and new top, every check PASS
=========================================================================

Release 1.4 mends two faults of release 1.3's RTL and lays the top out again
from the mended RTL, which now holds the five-beat response buffer in rtl/.
``make signoff THREADS=8`` ran on a clean checkout of commit f07425f with an
empty build folder, from 19:24 to 20:27 (63 minutes), and ``make handoff
THREADS=8`` after it on the same folder. The sign-off command gave SIGNOFF
PASS on the lane and on the top, and every own script passed. Power figures
are estimates, because the memories have typical views only.

1. Causes and mends
===================

Run write cycle. At four tuples a cycle the four lanes need the run write
port in every cycle. The commit queue of ``rtl/top/smj_run_write.v`` had two
entries, against the four of doc/plan.rst, section 2.3. The lanes send their
last beats in consecutive cycles, so with lanes 0 and 1's entries waiting the
third last beat was held for a cycle, and the port carried 256 beats in 257
cycles. The queue now has four entries. test=backlog's sustained case (4,096
full beats of one relation, every port ready) reads on the RTL:

.. code-block:: text

   release 1.3: ingest beats 512 to 4095: 14336 tuples in 3593 cycles, run write beats in 3579 of them
                FIGURE ingest_sustained_per_cycle 3.990
   release 1.4: ingest beats 512 to 4095: 14336 tuples in 3584 cycles, run write beats in 3584 of them
                FIGURE ingest_sustained_per_cycle 4.000

The workload case had read 4.000 on release 1.3, because its window of beats
256 to 767 ends before the sorters' buffers have absorbed the lost cycles.

Stale read data. Only the 4-bit job number in the read tag told an aborted
job's beats from a later job's, and it comes round every 16 starts and is
cleared by ``por_n``. The run read adapter now counts the beats that the
fabric owes and, at a core reset, drops that many beats before it takes any,
which the fabric's in-order answers make exact. The counts survive
``core_rst_n`` and ``por_n``, and power-up (``por_n``, ``core_rst_n`` and
``reg_rst_n`` low together) alone clears them. On release 1.3's RTL
test=abort_por (latency 1,500, ``por_n`` with ``core_rst_n``) delivered the
pair s 0xA2C05825 with r 0xA1681B49, whose R tuple the new job never placed,
and test=abort_wrap (latency 12,000, fifteen empty jobs) the same kind of
pair. Both pass on release 1.4:

.. code-block:: text

   por_n and core_rst_n released with 15 read beats owed to the aborted job
   15 read beats of the aborted job taken during this job, 15 after its first request
   BENCH PASS

A first version held new requests back until the stale beats were in. It
hung test=stale, whose fabric returns the old data only once it sees a new
request, so new requests now go out at once and wait only while 240 beats or
more are owed. A development layout then missed setup by 16.0 ps from
``rr_req_ready`` through the count's adder into ``u_read.owed[6]`` (input
budget 690 ps), and the count now takes registered copies of both
handshakes.

2. New top layout
=================

The top was built by the full flow from the mended RTL. After routing the
new stage prune took out 5,097 of 7,950 hold cells that no corner, mode or
coupling needed with 5 ps kept, and the three timing rounds of release 1.3's
ECO repaired the rest (doc/plan.rst, section 10.7):

.. code-block:: text

   hold_cells: 5097 of 7950 hold cells in 5497 chains can go, 681 chains from ports kept
   eco: 3 passes, 48 cells inserted, 148 resized, 0 removed, 1 moved, 350 nets routed again; worst setup 45.6 ps, hold 3.2 ps
   eco: 2 passes, 35 cells inserted, 33 resized, 0 removed, 0 moved, 115 nets routed again; worst setup 45.6 ps, hold 3.1 ps
   eco: 1 passes, 31 cells inserted, 0 resized, 0 removed, 0 moved, 62 nets routed again; worst setup 62.2 ps, hold 3.1 ps

The verdicts are listed below (runs/excerpts/signoff_r33.txt and
own_checks_r33.txt).

==============================  ====================================================================
Step                            Outcome
==============================  ====================================================================
Lane sign-off                   SIGNOFF PASS, 28 checks, figures as in r32
Top sign-off                    SIGNOFF PASS, 29 checks, setup +63.7 ps, hold +3.2 ps at FF, area
                                9,399.9 um2 against 9,500, power 130.1 mW against 195.0, 35,094
                                cells synthesized, bench 17 of 17, coverage 99.9% and 99.6%,
                                mutants 29 of 30 and 20 of 20
Drop at the lanes' pins         0.82% VDD, 0.97% VSS in the top; both levels 0.95% and 1.11%
Scan shift                      All 9 lane chains (1,145 to 1,149) and 52 top chains (261 to 1,150)
Flat timing                     +50.5 ps setup at SS, +4.0 ps hold at FF
Crosstalk bound                 +36.5 ps setup at SS with coupling twice, +13.8 ps and +4.3 ps
                                hold at SS and FF with none
Floorplan and SLVT              Pass; 0 SLVT cells of 185,752
Four-state check                pairloop, resets, por, abort_por, abort_wrap: 0 unknown edges
Final-netlist bench             test=pairloop, BENCH PASS, 0 unknown edges, ``pair_issue_cycles`` 6
Hand-off                        24 views, read-back 31 passed, 0 failed; the manifest gives f07425f
                                with changes, because the run wrote runs/signoff.csv
==============================  ====================================================================

The table compares the top with release 1.3's.

==================================  ==========  ==========
Figure                              1.3 (r32)   1.4 (r33)
==================================  ==========  ==========
Top, cells in the final database    48,496      47,988
Hold cells                          2,633       3,020
Registers                           17,172      17,366
Standard cell area (um2)            9,408.7     9,399.9
Power on the workload, TT (mW)      130.38      130.08
Setup at sign-off, SS (ps)          +66.7       +63.7
Hold at sign-off, FF (ps)           +3.1        +3.2
Flat setup, SS (ps)                 +51.4       +50.5
Flat hold, FF (ps)                  +3.2        +4.0
Bound, setup at SS, coupling 2x     +28.5       +36.5
Bound, hold at FF, no coupling      +3.2        +4.3
Wire length (um)                    807,380     775,381
Longest scan chain                  1,190       1,150
==================================  ==========  ==========

runs/signoff.csv holds the rows of r33 for the lane and the top. Its
smj_top_eco rows are r32's, since release 1.3's ECO was not built.

3. DRC draws
============

The DRC alone then ran on the top's final layout with the seeds 1 to 5
(``signoff run signoff/smj_top.toml --only drc --seed N``, one folder a
seed), seeds 1 and 2 at two threads beside the run's sign-off, 3 to 5 at
four threads after it, and every draw passed. ``make drc-windows DRC_LEVEL=smj_top`` counted
353 of the 858 windows drawn at least once over the run's own draw and
the seeds, and 505 never drawn (runs/excerpts/drc_windows_r33.txt).
The lane's layout is release 1.2's, whose windows r32 counted (119 of 144).

4. Not run
==========

test=stagger reads 0.970, 0.966 and 0.966 on both RTLs and stays a listed
miss, run by hand only. Scan capture and pattern generation were not run, as
in every release. No DRC run checked the windows that no draw drew.
