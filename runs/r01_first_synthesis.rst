.. ----------------------------------------------------------------------------
.. r01_first_synthesis.rst  First synthesis of both levels, group depth
.. ----------------------------------------------------------------------------

====================================
r01 First synthesis and group depth
====================================

Both levels were synthesized at full size from the first complete RTL, at SS
with LVT and RVT cells and the locked 1250 ps ``core_clk`` period
(``make lane-synth``, ``make top-synth``). The lane came out at 29,948 cells
with ``GROUP_DEPTH`` = 16, against the plan's 27,000. The merge sorter alone
is about 23,400 cells (plan 17,500), because cells 1 to 5 need two slot read
muxes and cells 7 and 8 carry the free-entry FIFO and next-entry lists in
flip-flops. Nothing of the function was cut to reach the plan's figure.

``GROUP_DEPTH`` is the only sizing parameter, with 8 to 32 accepted. A unit
synthesis of the lane without its sorter gave 5,393 cells at 8, 6,440 at 16
and 8,198 at 32, so 8 comes nearest 27,000 and was set in ``smj_lane.v``.

==========================  ================  ================  ============
Level                       GROUP_DEPTH 16    GROUP_DEPTH 8     Plan
==========================  ================  ================  ============
``smj_lane`` cells          29,948            29,191            27,000
``smj_lane`` registers      10,839            10,324
``smj_top`` own cells       33,548            33,738            18,000
``smj_top`` registers       16,144            16,144
SLVT share                  0%                0%                at most 28%
==========================  ================  ================  ============

The top does not depend on the group depth, and its two figures are the first
synthesis and the one after the reset synchronizer change (r05). The top is
far over its plan. Its flip-flop FIFOs are the cause: the four
8-entry receive FIFOs of the run write adapter and of the result arbiter, the
4-beat response buffers of the run read adapter (4,096 bits) and the output
holding stages that keep the ready pins within their budgets. The engine holds
4 x 29,191 + 33,738 = 150,502 cells, against about 126,000 in the
specification. The locked sign-off size check allows 1.5 times its ``cells``
setting.

Not checked here: timing after placement (r02, r04).
