.. ----------------------------------------------------------------------------
.. r28_old_stream.rst  Older-run stream of release 1.2, measured
.. ----------------------------------------------------------------------------

==============================================
r28 Older-run stream of release 1.2, measured
==============================================

This record measures the released RTL of release 1.2 before the response
buffer is changed. The testbench of commit 2f72d0a prints a new figure,
``old_stream_per_cycle`` (doc/plan.rst, section 11), and the sign-off bench ran
on the released RTL at commit bc99b38:

.. code-block:: text

   signoff run signoff/smj_top.toml --only design,bench -j 2 --out build/signoff/r28.bench

Both groups passed, and every other figure of the bench is unchanged (peak and
sustained rates 4.0, ``pair_issue_cycles`` 6).

1. Job and window
=================

The stale run ends with the job ``stream`` (tests/cases/stream, written by
model/gen_cases.py). Each lane holds one full R run of distinct keys and a
16-tuple S run that overlaps every R run, so each lane streams four older runs
of 256 tuples, and the join passes each older tuple in one cycle and never
holds the stream back. The fabric model returns every read at a fixed latency
of 12 cycles, and every port is ready. The window of a fetch runs from the
cycle of its first response beat to the cycle of the beat that the run's last
write left, both included, so the first request's latency lies outside it.

2. Result
=========

The stale run printed the lines below.

.. code-block:: text

   7557.910 ns lane 0: 4 older runs streamed, 256 beats in 1216 cycles
   7557.910 ns lane 1: 4 older runs streamed, 256 beats in 1216 cycles
   7557.910 ns lane 2: 4 older runs streamed, 256 beats in 1216 cycles
   7557.910 ns lane 3: 4 older runs streamed, 256 beats in 1216 cycles
   FIGURE old_stream_per_cycle 0.842

Every lane reads 1,024 tuples in 1,216 cycles, 0.842 tuples per cycle, which
is the derivation's 16 tuples in 19 cycles. The match is exact only in sum. A
lane that streams alone spans 297 cycles a fetch (0.859), because the first
request's four beats arrive in consecutive cycles. With four lanes the
round-robin of the request port delays 12 of each fetch's 61 requests by one
cycle, which stretches the span to 303 cycles and the window to 304, or 16
times 19.

The same bench on the patched copy of eco/rsp_buffer_five.patch, with the
testbench's response buffer set to 5 beats by eco/tb_response_buffer_five.patch,
reads 1.016 (``make eco-bench``, run r29). It reads above the unpacker's one
tuple per cycle because the first request of a fetch returns five beats in
five cycles.
