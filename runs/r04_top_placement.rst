.. ----------------------------------------------------------------------------
.. r04_top_placement.rst  Top floorplan and placed timing
.. ----------------------------------------------------------------------------

===============================
r04 Top floorplan and placement
===============================

The top was floorplanned around the lane's abstract (150.012 x 81.000 um) and
placed (``make top-place``, ``build/smj_top/reports/floorplan.txt``):

.. code-block:: text

   port strip        6.210 um = 6.0 um, up to whole rows
   band             74.250 um = 74.0 um, up to whole rows, corridor 20.0 um
   die height      248.670 um = 2 x 6.210 + 2 x 81.000 + 74.250
   die width       320.166 um = 2 x 5.0 + 2 x 150.012 + 10.0 + 0.096
   aspect            1.288

The channel between the lanes of a row is 10.03 um (specification: at most
12 um). The six scheduler macros form one row in the band above the corridor,
with a 6 um halo.

The first placements missed setup by a margin that moved with every small
change of the inputs, from -50 to -128 ps on ``core_clk`` and from +25 to
-107 ps on ``fab_clk``. The worst path was the pair loop's first cycle, from
the top's request register through the arbiter to the address of
``u_sched.u_bitmap3``: about 620 ps of logic and 600 ps of buffered wire.
The wire ran 470 um between points 93 um apart. After global placement 758
cells still stood over the lanes and about 5,000 band cells in the port
strips, and legalization pushed the repeaters of band wires into the strips.
The pass-through wire ran 704 um over 313 um for the same reason. Nothing in
the placement stage repaired setup, so undersized logic on the run read and
write adapters' output registers stayed as synthesis left it.

The strips are now closed by hard blockages during global placement and
legalization, and setup is repaired before a second legalization. A first try
also cut the pass-through regions to the corridor's height, which crowded the
corridor ends (127% routing demand at the worst spot, 1,199 tracks over 115%)
and was taken back.

======  =====================================  ============  ============
Run     Change                                 ``core_clk``  ``fab_clk``
======  =====================================  ============  ============
before  stock placement of the band            -127.9 ps     -107.4 ps
1       strips closed, setup repair,           +42.9 ps      +191.6 ps
        narrow pass-through regions
2       as 1, pass-through regions restored    +39.6 ps      +135.6 ps
======  =====================================  ============  ============

``reg_clk`` stays above +3.5 ns. Three placement seeds of the final set-up
gave +25 to +41 ps on ``core_clk`` and +80 to +136 ps on ``fab_clk``. These
are placement estimates with ideal clocks. Hold, the clock trees and routing
of the top were not run. The repair resized about 19,000 cells, whose effect on
hold and leakage is not measured.
