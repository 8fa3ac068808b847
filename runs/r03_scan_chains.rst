.. ----------------------------------------------------------------------------
.. r03_scan_chains.rst  Scan swap, stitching and shift simulation
.. ----------------------------------------------------------------------------

==================================
r03 Scan chains of both levels
==================================

Every functional flop was swapped for its scan twin after the floorplan and the
chains were stitched by location after global placement, one clock domain to a
chain (``flow/scan_stitch.tcl``). The shift simulation
(``make scan-shift-lane``, ``make scan-shift-top``) shifted a pattern through
every chain in the four-state simulator, with each lane as its own stitched
netlist at the top.

=====  =====================================  ==============  =====
Level  Chains                                 Longest link    Shift
=====  =====================================  ==============  =====
lane   8 x 1,290 to 1,291 flops               52 um           pass
top    14 x 1,061 core, 1 x 1,029 fab,        325 um (fab)    pass
       1 x 261 reg, 32 through the lanes
=====  =====================================  ==============  =====

The lane's 10,324 flops fill the plan's eight chains to 1,291 flops, against a
limit of about 1,200. The floorplan check reports this miss, and it stands in
``signoff/pending`` as ``floorplan-lane-chain-length``. A ninth chain would
need a ninth scan port on the lane, which the plan fixes at eight.

A netlist with one chain link skipped failed the shift simulation on that
chain, as it should (1,290 cycles to the first bit instead of 1,291).
Capture and pattern generation were not run.
