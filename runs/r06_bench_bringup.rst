.. ----------------------------------------------------------------------------
.. r06_bench_bringup.rst  Top testbench on the RTL
.. ----------------------------------------------------------------------------

==========================
r06 Testbench on the RTL
==========================

The top testbench was written from the interface specification and first run
against a behavioural stand-in, on which eleven planted faults were each
caught. On the RTL, all eleven runs failed at first:

- ``csr_ack`` came one ``reg_clk`` cycle later than the bench expected, in
  every run. The specification's "two cycles after the access starts" had two
  readings. It now gives the edge exactly (the second edge after the one that
  starts the access), which is what the RTL does, and the bench expects that.
- ``groups`` and ``workload`` showed idle cycles inside equal-key groups. Both
  cases were built for a group buffer of 16, and the lane had just been set to
  8 (r01). The cases now use groups that fit 8, and the groups case has enough
  of them to judge the rate.
- ``pairloop`` read 7 edges from request to grant. The lane counted the edge
  that raises ``preq_valid`` as well, where the plan's six edges run from the
  top's request register to the lane's grant register. The lane's counter now
  starts after the request edge, and the specification states the count.

Afterwards all eleven runs passed in 16 s of simulation, and in the sign-off
command's own bench check:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 69 s
   figures: bench_ingest_peak_per_cycle=4 bench_result_peak_per_cycle=4
   bench_ingest_sustained_per_cycle=4 bench_result_sustained_per_cycle=4
   bench_pair_issue_cycles=6

The four-state check (``tools/sim_xcheck.sh``) still failed then. From an
unknown power-up state, control outputs went unknown and one run hung (r07).
