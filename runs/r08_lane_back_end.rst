.. ----------------------------------------------------------------------------
.. r08_lane_back_end.rst  Lane clock tree, routing and first sign-off
.. ----------------------------------------------------------------------------

=======================================
r08 Lane clock tree, routing and IR
=======================================

The lane was taken from its detailed placement through the clock tree,
repair, global and detailed routing to a final database, GDS and hand-off
views (``make lane-final``, 57 s from the placement with 8 threads). The tree
has 362 BUFx12 buffers on an M5 wire estimate with a 40 ps skew bound, and the
memories' clock pins sit on leaves of the register tree. Global routing had no
overflow (21.6% usage, 97% in the tightest area), and the router ended with no
violation of its own.

Worst slack in ps at each point, from the flow's own timing (after routing
with the platform's RC rules) and from the sign-off command:

==========================  ============  ===========  ===========
Point                       Setup SS      Hold SS      Hold FF
==========================  ============  ===========  ===========
After the tree              +33.2         -35.5        -26.5
After the tree and repair   +22.8         +43.6        +13.0
Global route, repaired      +28.9         +45.8        +15.0
After routing               +45.5         +45.2        +7.5
Sign-off                    +68.8         +44.7        +7.0
==========================  ============  ===========  ===========

The hold margin of 15 ps cost about 2,500 hold buffers, and the rows ended
73.7% full. Sign-off reads 19.2 ps of clock skew, 181 ps of latency and
38.6 ps of clock slew.

The partial sign-off (``--only timing,layout``, 19 minutes) passed every check
but the static drop:

.. code-block:: text

   FAIL  ir   drop/VDD 1.013 % (7.09 mV), limit 0.5 %
              drop/VSS 0.98 %

Both worst points lie at the cell 7 memory, with cell 6's nearly as bad. The
memories draw 29.9 of the lane's 37.2 mW, and the M5 straps of 0.12 um every
5.4 um give an 8.36 um wide register file one or two straps of each net. A
fresh design-rule check also showed 6 router markers and 88 supply-pin markers
where cells 6 and 7, and cell 8 and bank 0, stand 10 nm apart. The grid over
the memories and a 0.1 um gap between them are the next step.
