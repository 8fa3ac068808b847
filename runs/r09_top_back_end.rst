.. ----------------------------------------------------------------------------
.. r09_top_back_end.rst  Top clock trees and first routing attempts
.. ----------------------------------------------------------------------------

=====================================
r09 Top clock trees and global route
=====================================

The top was switched to the routed lane's own views, and its clock trees were
built (``make top-cts``). ``core_clk`` has 14,858 sinks and 749 buffers on an
M5 wire estimate with a 40 ps skew bound. The six scheduler memories' clock
pins are taken off the clock before the tree is built and hung on the nearest
register leaf, where they arrive 14 to 25 ps after the registers' mean. The
lanes' clock pins arrive 193 to 195 ps before the mean, which balances them
against the 155 to 233 ps of tree latency that the lanes' Liberty gives.
Hold repair added 6,810 buffers.

Worst slack after the tree and repair, placement estimates in ps:

=====  =====  ======  ============  ===========  ===========
Mode   Check  Corner  ``core_clk``  ``fab_clk``  ``reg_clk``
=====  =====  ======  ============  ===========  ===========
func   setup  SS      +19.6         +142.5       +3407.7
func   hold   SS      +23.1         +39.8        +45.3
func   hold   FF      +13.5         +14.9        +16.8
shift  setup  SS      +3518.2       +3742.4      +3228.2
=====  =====  ======  ============  ===========  ===========

The first global routes overflowed at both ends of the pass-through corridor
(134 tracks on 127 gcell edges at x 9.7 and 309 um). All 1,024 ``pw_`` and
``pe_`` port buffers stood just outside the pass-through placement areas, so
every bus bit crossed the area's edge three times. With the buffers inside the
areas the overflow fell to 18 tracks, and lower layer adjustments on M2, M4 and
M6 cleared it. That build routed with no overflow and no router marker after
seven iterations (6,529, 2,005, 1,211, 603, 385, 6, 0), but on lane views that
were then replaced.

On the current lane views global route overflows by one track in 19 gcells, in
the full corridor height under ``u_sched.u_dir_range`` (x 141.4 um), on M2, M4
and M6. With no adjustment on M4 and M6 three gcells remain, so the corridor's
capacity under the memory row is short by about one track. Extraction, routed
timing, the GDS and the top's sign-off were not reached in this run.
