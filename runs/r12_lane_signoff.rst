.. ----------------------------------------------------------------------------
.. r12_lane_signoff.rst  Lane grid, spacing and whole sign-off
.. ----------------------------------------------------------------------------

================================
r12 Lane whole sign-off: PASS
================================

The grid over the memories was redesigned from the drop of r08. A two-port
memory draws 6.44 mW, 9.2 mA on each net, and reached only ten M5-M6
crossings of two cuts each, so the V5 cuts alone took about 5.3 mV. Each
memory now has its own M5 straps (seven per net on a register file, each with
four V5 cuts at every M6 strap and two V4 cuts on each of its 18 bars), and the
core's M5 straps are 2.7 um apart instead of 5.4 um, because rows that end at a
memory's halo were fed from one side. The flow checks that every memory supply
bar holds a via with V5 cuts above it. Cells 6 and 8 now stand 0.108 um from
their neighbours, which cleared the router's markers, and any marker now stops
the routing stage.

==========  ======================  ======================
Net         Before (r08)            After
==========  ======================  ======================
VDD         1.013% (7.09 mV)        0.203% (1.42 mV)
VSS         0.980% (6.86 mV)        0.247% (1.73 mV)
==========  ======================  ======================

The first whole sign-off run on this layout passed every check but two. The
gate-level runs failed from the third random start and the all-ones start,
with every error on the first two clock edges: the bench counted the engine's
random output registers as transfers before the synchronized reset had cleared
them. The fabric model and result sink now stay not ready until the resets
have acted. The other item was the missing ``runs/signoff.csv``. The second run
recorded it and passed:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1364 s
   PASS  ir           2 of 2 items passed, 1416 s
   PASS  mutants      2 of 2 items passed, 1450 s
   PASS  clocks       10 of 10 items passed, 1668 s
   SIGNOFF PASS smj_lane: 27 passed; not applicable: frozen, antenna, rebuilt,
   levels, goals, faults, record

Setup slack is +70.9 ps at SS and hold +13.2 ps at FF, coverage 100% of lines
and 99.6% of branches, mutants 30 of 30 and 20 of 20 in the lane's draw, and
the DRC deck found no marker beyond the 21,891 of rules that a stock block
also breaks. The deck ran on 36 of 144 windows. Macro timing rests on the
typical-only memory views, so the slack and the drop are estimates. The whole
run took 28 minutes at ``-j 8``. ``runs/excerpts/smj_lane_signoff.txt`` holds
the verdict lines.
