.. ----------------------------------------------------------------------------
.. r07_four_state.rst  Unknown state from power-up in the sorter
.. ----------------------------------------------------------------------------

==================================
r07 Four-state check after reset
==================================

The four-state check (``tools/sim_xcheck.sh``) runs the testbench in the
four-state simulator from unknown register contents and fails on any control
output of ``smj_top`` that is unknown once its domain's reset has been released
for eight cycles. On the RTL of r06 all eleven runs failed: ``pairloop``,
``partial`` and ``overflow`` stopped on the watchdog, and the others reported
7,809 to 79,805 edges with unknown outputs (``tin_ready`` unknown from
244.375 ns in ``resets``). With registers started at zero the same runs passed.

The cause was one expression in the flip-flop merge cells. The slot release was
``{..., a_load} << a_slot``, where ``a_slot`` is the head of a slot queue whose
entries have no reset, because its occupied bits qualify them. While the queue
is empty the head is unknown, and a shift of zero by an unknown amount is
unknown in every bit. Once a slot was taken, its free bit turned unknown and
the unknown spread through ``in_ready``, the sorter stages, the lane's input
credits and the distributor's credit counters to ``tin_ready``.

The release is now decoded from the head first and masked with the load, which
is the same logic for known values. An equivalence proof of the old and new
cell for every cell size passed.

=====================  ==================================  ===================
Check                  Before                              After
=====================  ==================================  ===================
Four-state, 11 runs    11 fail (3 hang)                    11 pass, 0 unknown
Two-state, 11 runs     11 pass                             11 pass
Unit benches           sorter pass                         sorter, lane and
                                                           top smoke pass
=====================  ==================================  ===================

The check reads only the top's control outputs, so an internal unknown that
stalls the design without reaching a pin is caught by the watchdog alone.
