.. ----------------------------------------------------------------------------
.. r02_lane_placement.rst  Lane floorplan and placement
.. ----------------------------------------------------------------------------

============================
r02 Lane floorplan and place
============================

The lane's core was sized from the synthesized cells at 54% utilization of the
area the macros leave free (``make lane-place``, ``build/smj_lane/reports/floorplan.txt``):

.. code-block:: text

   cell area          5098.3 um2
   placement area     9441.4 um2 = 5098.3 / 0.54
   macro area         2153.5 um2
   core area         11594.9 um2
   core width         147.85 um, height 78.84 um
   die                150.01 x 81.00 um with a 1.08 um margin

A first floorplan took 54% of the whole core including the macros, which gave
a die of 163 x 88 um and 45.4% in the free area. The plan derives the outline
from the free area, so the flow was changed to that definition.

The five macros sit flush with the north edge with their pin edges facing
their logic, all 305 ports on the south edge, the ingest pins west and the
join side east. After the scan swap and repair the rows are 70.7% full.

Setup at SS with 5% OCV, ideal clocks, scan flops and clock gates in:

.. code-block:: text

   worst slack core_clk +47.4 ps (setup, ss)

The worst path starts at ``rst_n`` into the sorter's cell 2 queue. Hold is
about 6 ps short at the write data of cell 7's register file with ideal
clocks, to be repaired after the clock tree. The floorplan check passes every
target but the chain length (r03).
