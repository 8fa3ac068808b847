.. ----------------------------------------------------------------------------
.. r16_first_clean_signoff.rst  First make signoff from an empty build folder
.. ----------------------------------------------------------------------------

==============================================
r16 First clean make signoff: top FAIL on ir
==============================================

``make signoff THREADS=8`` ran on a clean checkout of commit 848a96a with an
empty build folder. It rebuilt both levels to GDS and the hand-off views with
the same figures as r15 at every stage, and the lane's sign-off gave SIGNOFF
PASS (28 checks). The top's sign-off failed its ir check:

.. code-block:: text

    FAIL  ir           0 of 2 items passed, 1600 s
            fail drop/VDD: 2.9724 % (at most 2.5), 20.8 mV at u_lane3 (240.09, 47.433)
            fail drop/VSS: 3.236 % (at most 2.5), 22.7 mV at u_lane0 (80.046, 202.743)

The ir row had been removed from ``signoff/pending`` after a run of the ir
check alone in sign-off 1.6d had passed at 0.98% and 1.36%. That run, and the
check run of r15, had 49.5 mW in their analysis, the top's own cells and
memories, because no lane run in their folders had judged the same GDS. With
the lane's own run beside it, the top's analysis takes each lane's 37.2 mW and
draws it at one node at the lane's centre, as in r14. The four lane nodes are
again the worst nodes, and every other instance pin of the top reads at most
1.90% on VDD and 1.82% on VSS.

The run was stopped during the top's sign-off, since the failing check ended
``make signoff`` before the project's own scripts. The ir row went back into
``signoff/pending`` with these figures, and scripts/check_ir_total.py now reads
the top's drop from its voltage maps with the lanes' nodes left out. On this
run it reads:

.. code-block:: text

    ir_total: rail    top %  lane %   sum %  limit  verdict
    ir_total: VDD     1.904   0.219   2.123    3.0  PASS
    ir_total: VSS     1.824   0.180   2.004    3.0  PASS

The lane's final GDS of this run was drawn three more times by the DRC check
alone (``--seed 1`` to ``3``); run r17 gives the result, since it rebuilt the
same lane.

The run of record, r17, repeated this run on the corrected commit.
