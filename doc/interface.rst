.. ----------------------------------------------------------------------------
.. interface.rst  Ports, protocols and registers of the engine
.. ----------------------------------------------------------------------------

=====================================
Dhahran-SMJ interface specification
=====================================

1. Overview
===========

The engine joins two relations, R and S, by key. Tuples enter on the ingest
port at up to four per cycle, are sorted in four lanes into runs of up to 256,
are written to the memory fabric, and every fresh run is joined against every
older run of the other relation. Each match leaves on the result port as a pair
of record IDs. A register port on its own clock starts jobs and reports their
status. A 512-bit bus of the neighbor engine passes through on a third clock.

A tuple is 64 bits, ``{key, id}``, with the key in bits 63:32. A result pair is
``{s_id, r_id}``, with the R record ID in bits 31:0. Keys are compared after
normalization (section 9) as unsigned numbers, bit for bit, so -0.0 and +0.0
are different keys.

The result of a job is the multiset of pairs ``{s.id, r.id}`` over every R tuple
``r`` and S tuple ``s`` placed in runs of that job whose normalized keys are
equal. Each such pair is delivered exactly once. The order in which pairs are
delivered is free.

2. Ports
========

All ports of ``smj_top`` are listed below. Every port is registered inside the
engine, and no input reaches an output without a register. A budget is the
part of the period that the engine uses between the pin and its register.

=================  ====  =====  ==========  ========  ============================================
Port               Dir   Width  Clock       Budget    Function
=================  ====  =====  ==========  ========  ============================================
``core_clk``       in    1                            Core clock, 800 MHz
``fab_clk``        in    1                            Pass-through clock, 1.0 GHz
``reg_clk``        in    1                            Register port clock, 100 MHz
``core_rst_n``     in    1      async                 Core reset, active low
``fab_rst_n``      in    1      async                 Pass-through reset, active low
``reg_rst_n``      in    1      async                 Register port reset, active low
``por_n``          in    1      async                 Power-on reset of the job counter, active low
``tin_valid``      in    1      core_clk    500 ps    Ingest beat valid
``tin_ready``      out   1      core_clk    500 ps    Ingest beat accepted
``tin_data``       in    256    core_clk    500 ps    Four tuples, slot k in bits 64k+63:64k
``tin_keep``       in    4      core_clk    500 ps    Slot k holds a tuple
``tin_side``       in    1      core_clk    500 ps    Relation of the beat, 0 = R, 1 = S
``tin_last``       in    1      core_clk    500 ps    Last beat of the job's input
``pair_valid``     out   1      core_clk    625 ps    Result beat valid
``pair_ready``     in    1      core_clk    625 ps    Result beat accepted
``pair_data``      out   256    core_clk    625 ps    Four pairs, slot k in bits 64k+63:64k
``pair_keep``      out   4      core_clk    625 ps    Slot k holds a pair
``rw_valid``       out   1      core_clk    560 ps    Run write beat valid
``rw_ready``       in    1      core_clk    560 ps    Run write beat accepted
``rw_addr``        out   32     core_clk    560 ps    Byte address of the beat
``rw_data``        out   256    core_clk    560 ps    Four tuples of a run
``rw_last``        out   1      core_clk    560 ps    Last beat of a run
``rr_req_valid``   out   1      core_clk    560 ps    Run read request valid
``rr_req_ready``   in    1      core_clk    560 ps    Run read request accepted
``rr_req_addr``    out   32     core_clk    560 ps    Byte address of the first beat
``rr_req_beats``   out   7      core_clk    560 ps    Beats requested, 1 to 5
``rr_req_tag``     out   6      core_clk    560 ps    ``{job[3:0], lane[1:0]}``
``rr_rsp_valid``   in    1      core_clk    560 ps    Read response beat valid
``rr_rsp_ready``   out   1      core_clk    560 ps    Read response beat accepted
``rr_rsp_data``    in    256    core_clk    560 ps    Four tuples of a run
``rr_rsp_tag``     in    6      core_clk    560 ps    Tag of the request
``rr_rsp_last``    in    1      core_clk    560 ps    Last beat of the request
``csr_req``        in    1      reg_clk     5 ns      Register access request
``csr_ack``        out   1      reg_clk     5 ns      Register access done
``csr_we``         in    1      reg_clk     5 ns      Write when high
``csr_addr``       in    16     reg_clk     5 ns      Byte address
``csr_wdata``      in    32     reg_clk     5 ns      Write data
``csr_rdata``      out   32     reg_clk     5 ns      Read data, valid with ``csr_ack``
``pw_valid``       in    1      fab_clk     400 ps    Neighbor bus valid, west
``pw_data``        in    512    fab_clk     400 ps    Neighbor bus data, west
``pe_valid``       out   1      fab_clk     400 ps    Neighbor bus valid, east
``pe_data``        out   512    fab_clk     400 ps    Neighbor bus data, east
``scan_en``        in    1      static                Scan shift enable
``test_mode``      in    1      static                Test mode
``scan_in``        in    52     scan                  Scan chain inputs
``scan_out``       out   52     scan                  Scan chain outputs
=================  ====  =====  ==========  ========  ============================================

3. Clocks and resets
====================

The three clocks are asynchronous to each other. Only ``core_clk`` and
``reg_clk`` exchange signals, through the synchronizers of the register port.

Every reset pin is taken through a two-flop synchronizer on its own clock, for
assertion as well as release, and all other registers reset synchronously.
Each reset must be held low for at least four cycles of its clock while that
clock runs. At power-up, ``por_n`` and the three domain resets must be asserted
together.

When the synchronized reset asserts, the domain's handshake outputs
(``tin_ready``, ``rw_valid``, ``rr_req_valid``, ``rr_rsp_ready``,
``pair_valid``, ``csr_ack``, ``pe_valid``) fall from their registers first, and
the logic behind them is reset one cycle later. On release the logic runs from
the third edge after the first one at which the pin is sampled high, and the
outputs are held clear until that edge. A transfer completed on the edge at
which the outputs fall is taken by the logic as usual. No port accepts or
offers a transfer while the logic behind it is in reset, and the neighbors
always see a clean, registered handshake edge.

From power-up, a domain's outputs are undefined until the first rising edge of
the domain's clock at which its reset pin is low, and the handshake outputs
are low from the third such edge on. A port is therefore judged from the
fourth such edge on.

The effect of a reset of one domain alone is listed below.

==============  ================================================================
Reset           Effect
==============  ================================================================
``core_rst_n``  Aborts the running job, if any, and the register port then
                reports ABORTED (section 8). Every tuple, run and pair held in
                the core is dropped. A START that arrives during the reset is
                dropped. Read beats that the fabric still owes for requests
                made before the reset are discarded (section 6.2). TUPLES,
                PAIRS, RUNS and LOOP_MAX read zero after the reset, and JOB
                keeps its value. STATUS shows the abort within the snapshot
                age (section 8), and a START written while it still shows
                BUSY is ignored.
``reg_rst_n``   Returns every register to its reset value. A running job goes
                on to its end with the configuration it started with. No job is
                started by the reset or its release.
``fab_rst_n``   Clears the two valid bits of the pass-through. Beats in flight
                are lost.
``por_n``       Clears the job counter, so that JOB reads 0 and the next job is
                job 1. A running job goes on to its end, and its read requests
                keep the job number that it started with.
==============  ================================================================

The engine takes ``por_n``, ``core_rst_n`` and ``reg_rst_n`` sampled low together
on a ``core_clk`` edge as power-up. A ``reg_rst_n`` that falls less than two
``core_clk`` cycles after ``por_n`` and ``core_rst_n`` rise may also be taken as
power-up. At power-up the fabric must owe no read
data, because power-up alone clears the engine's count of beats owed
(section 6.2). Any other combination of resets keeps the count.

4. Tuple ingest
===============

A beat is transferred on a ``core_clk`` edge at which ``tin_valid`` and
``tin_ready`` are both high. ``tin_ready`` is high only while a job is taking
input, from the start of the job until the beat with ``tin_last`` has been
transferred. The source may hold ``tin_valid`` high at any time, and must keep
the beat unchanged until it is transferred. A beat may carry no tuple
(``tin_keep`` = 0), in which case only its side and last flag act.

Slot k of every beat goes to lane k. Each lane has at most one open run. Runs
are formed as follows, in this order, for each transferred beat:

1. If ``tin_side`` differs from the side of the previous placed beat of the
   job, every open run is closed.
2. Every lane k with ``tin_keep[k]`` set and no open run opens a run, in
   order of k, and each new run reserves the next fabric slot (0, 1, 2 and so
   on).
3. Each kept tuple is appended to its lane's run. A run that reaches 256
   tuples is closed.
4. If ``tin_last`` is set, every open run is closed and the job's input ends.

A job has 256 fabric slots. A beat that needs more new runs than slots remain
is not placed. Every open run is then closed, OVERFLOW is set, and that beat
and every later beat up to and including the one with ``tin_last`` are
transferred and discarded. The job then completes normally, and TUPLES reports
only the tuples placed in runs.

The engine accepts one beat per cycle while its lanes keep up, which is four
tuples per cycle at full rate.

5. Result pairs
===============

A beat is transferred on a ``core_clk`` edge at which ``pair_valid`` and
``pair_ready`` are both high. Slot k of ``pair_data`` carries a pair of lane k
when ``pair_keep[k]`` is set. ``pair_valid`` is never high with
``pair_keep`` = 0 from the first rising edge of ``core_clk`` at which
``core_rst_n`` is low, because it is the output register's valid
masked by the OR of ``pair_keep``. It settles within the port's output delay
like the data, and it must be sampled on ``core_clk`` only. Once
``pair_valid`` is high, the beat is held unchanged until it is transferred.
``pair_ready`` may fall at any time.

6. Memory fabric
================

6.1 Run write
-------------

Each run is written to its fabric slot. The tuples of a run are in ascending
order of normalized key, equal keys in any order, and beat b carries tuples 4b
to 4b+3 in slots 0 to 3. Beat b goes to byte address
``RUN_BASE + slot * 2048 + b * 32``. Keys are written in their normalized form.
The last beat of a run has ``rw_last`` set. Slots of the last beat beyond the
run's length hold undefined data. A beat is transferred on a ``core_clk`` edge
at which ``rw_valid`` and ``rw_ready`` are both high, and ``rw_valid`` holds the
beat unchanged until then. Beats of runs of different lanes may interleave.

A run is committed when the fabric accepts its last beat. The fabric must write
the beats in the order it accepts them.

6.2 Run read
------------

A request is transferred on a ``core_clk`` edge at which ``rr_req_valid`` and
``rr_req_ready`` are both high, and ``rr_req_valid`` holds the request unchanged
until then. It asks for ``rr_req_beats`` beats (1 to 5, so
bits 6:3 are 0) from ``rr_req_addr`` upward in steps of 32 bytes. Its tag is
``{job[3:0], lane[1:0]}``.

The fabric returns the beats of each request in order, and the requests in the
order in which it accepted them, each beat with the request's tag and the last
one with ``rr_rsp_last``. It must return the data of every write beat that it
accepted before it accepted the read request. It returns the first beat of a
request at most 12 ``core_clk`` cycles after accepting the request. A longer
latency lowers the join rate but never changes the result.

The engine never issues more beats for a lane than that lane's response buffer
can hold, so ``rr_rsp_ready`` stays high while the engine is out of reset. The
buffer holds 5 beats, so up to five beats are outstanding per lane. Release 1.2
and earlier hold 4 beats and ask for 1 to 4. A response beat whose job number
differs from the running job, or whose lane has no beat outstanding, is
accepted and discarded.

The engine counts the beats that the fabric owes, from the requests it has
transferred and the beats it has accepted, and the count survives a core reset
and ``por_n``. At a core reset every beat then owed is stale, and the engine
discards that many beats first, in the order in which they arrive, whatever
their tag. A job started after a core reset therefore never takes data that was
requested before it, whatever the fabric's latency and however often the job
number has come round, as long as the fabric owes no read data at power-up
(section 3). Requests of the new job go out while stale beats are
still owed. The engine issues no request while 240 beats or more are owed.

7. Register port
================

An access starts when ``csr_req`` is sampled high on a ``reg_clk`` edge. The
engine samples ``csr_we``, ``csr_addr`` and ``csr_wdata`` on that edge, and the
host must hold them and ``csr_req`` until it sees ``csr_ack``. ``csr_ack`` rises
at the second ``reg_clk`` edge after the edge that starts the access and is high
for exactly one cycle, with ``csr_rdata`` valid in that cycle. The host then
lowers ``csr_req``. The engine starts no new access until it has sampled
``csr_req`` low once, so every access takes at least four cycles. ``csr_rdata``
is zero outside ``csr_ack``.

Addresses are byte addresses of 32-bit registers, and bits 1:0 are ignored.
An address that holds no register reads zero, and a write to it is ignored.

8. Registers
============

The registers are listed below. Reset values apply after ``reg_rst_n``.

=======  ==========  ======  ==============  =========================================================
Offset   Name        Access  Reset           Fields
=======  ==========  ======  ==============  =========================================================
0x00     ID          RO      0x534D4A01      Engine identifier
0x04     CTRL        RW      0x0             Bit 0 START (write 1 to start, reads 0).
                                             Bits 2:1 KEY_FORMAT (0 unsigned, 1 signed, 2 IEEE single,
                                             3 taken as unsigned)
0x08     RUN_BASE    RW      0x0             Bits 31:5 base address of the fabric slots.
                                             Bits 4:0 read 0
0x0C     STATUS      RO      0x0             Bit 0 BUSY, bit 1 DONE, bit 2 ABORTED, bit 3 OVERFLOW,
                                             bit 4 START_PENDING
0x10     JOB         RO      0x0             Bits 3:0 job number of the running or last job
0x14     TUPLES      RO      0x0             Tuples placed in runs by the running or last job
0x18     PAIRS       RO      0x0             Pairs delivered by the running or last job
0x1C     RUNS        RO      0x0             Runs of the running or last job entered by the scheduler,
                                             which enters a committed run once no pair trip runs
                                             (section 11)
0x20     LOOP_MAX    RO      0x0             Longest pair request to grant time of any lane in the
                                             running or last job, in ``core_clk`` cycles
=======  ==========  ======  ==============  =========================================================

The read-only registers other than ID hold a snapshot of the core's state that
is renewed continuously through a request and acknowledge handshake. A snapshot
is at most 16 ``reg_clk`` cycles old when it is read. After ``reg_rst_n`` they
read zero until the first snapshot arrives.

The STATUS bits have these meanings:

=================  ==============================================================
Bit                Meaning
=================  ==============================================================
BUSY               A job is running in the core.
DONE               The last job completed: its input ended, every run was
                   committed and joined, and every pair was delivered.
                   Cleared when a job starts and by a core reset.
ABORTED            A core reset ended the job that the last START began.
                   Cleared by the next START.
OVERFLOW           The running or last job ran out of fabric slots (section 4).
START_PENDING      A START is crossing to the core and has not been answered.
                   It stays set until a snapshot taken after the answer has
                   arrived, so a STATUS read with START_PENDING clear already
                   shows the started job.
=================  ==============================================================

9. Key formats
==============

Keys are normalized in the lanes as listed below, so that unsigned comparison
gives the order of the format. The format is the one in CTRL as the START
write leaves it.

==========  ============  ===============================================
KEY_FORMAT  Format        Normalized key
==========  ============  ===============================================
0           Unsigned      The key unchanged
1           Signed        Bit 31 inverted
2           IEEE single   Negative (bit 31 set): every bit inverted.
                          Otherwise bit 31 inverted
3           Reserved      As format 0
==========  ============  ===============================================

10. Job sequence
================

A job runs as follows:

1. The host writes RUN_BASE and KEY_FORMAT.
2. The host writes CTRL with START set. The start crosses to the core by a
   four-phase request and acknowledge handshake. On its rising edge the core
   captures KEY_FORMAT and RUN_BASE, increments the job number, clears the
   counters and sets BUSY.
3. The source sends the job's beats on ``tin_``, the last with ``tin_last``.
4. Runs are written to the fabric as they are sorted, and every fresh run is
   joined against the older runs of the other relation as soon as it commits.
5. When every pair has been delivered, BUSY falls and DONE is set.

A START written while BUSY or START_PENDING is set is ignored.

11. Requests that meet
======================

The outcome wherever requests can meet on one register, port or resource is
listed below.

=================================================  ===============================================================
Case                                               Outcome
=================================================  ===============================================================
A register write during a job                      Takes effect in the register at once. The running job keeps
                                                   the configuration it captured at its start.
START while BUSY or START_PENDING                  Ignored.
START during a job that BUSY does not yet show     START_PENDING rises and falls, and no job starts. This happens
                                                   only after a register reset, before the first snapshot.
START during a core reset                          Dropped. START_PENDING rises and falls, ABORTED is set, and no
                                                   job starts when the reset ends.
An access during a register reset                  Not acknowledged, and no job starts. A request that is high at
                                                   the last edge at which ``reg_rst_n`` is sampled low is served
                                                   only after ``csr_req`` has been sampled low once the logic
                                                   runs (section 3).
Register reset while START_PENDING                 If the core has not yet seen the request, it is withdrawn and
                                                   no job starts. If it has, that job runs.
Core reset during a job                            The job is aborted and ABORTED is set. Read beats still owed
                                                   for its requests are discarded (section 6.2).
Two or more lanes ask for a pair in one cycle      Served one at a time, in round-robin order from the lane after
                                                   the one served last. Which pair each lane gets first is free.
A run commits during a pair trip                   The commit waits until the trip has written back its bitmap
                                                   words, then takes precedence over the next trip.
Pair requests from all four lanes                  As for two lanes. Each request waits at most for the trips of
                                                   the other three.
Overflow on the beat with ``tin_last``             The beat is discarded, every open run is closed, OVERFLOW is
                                                   set, and the job completes normally.
A side change and ``tin_last`` on one beat         The open runs are closed, the beat is placed in new runs, and
                                                   these are closed at once.
Read response of an earlier job                    Accepted and discarded.
Result beats with ``pair_ready`` low               Held. The lanes stall once their buffers fill, and ingest stalls
                                                   after them. No pair is lost.
=================================================  ===============================================================

12. Pass-through
================

``pe_valid`` repeats ``pw_valid``, and ``pe_data`` the ``pw_data`` of each valid
beat, exactly two ``fab_clk`` cycles later. There is no flow control. At a
``fab_rst_n`` pulse, ``pe_valid`` falls and is held low as section 3 gives for a
reset.

13. Scan and test
=================

In mode ``shift`` all three clocks run at 100 MHz, ``scan_en`` and
``test_mode`` are high, the reset synchronizers are bypassed and every clock
gate is forced on. Each scan chain holds registers of one clock domain and
ends on a register that the reset sets, never on a synchronizer's first
stage. The chains are numbered as listed below.

===========  =========  ==============================================
Chain        Domain     Registers
===========  =========  ==============================================
9k to 9k+8   core_clk   Lane k (k = 0 to 3), nine chains each
36 to 49     core_clk   Top logic
50           fab_clk    Pass-through
51           reg_clk    Register port
===========  =========  ==============================================

In mode ``func``, ``scan_en`` and ``test_mode`` are low.

14. Lane partition ports
========================

The lane ``smj_lane`` has its ports on one edge, all on ``core_clk``. Every
lane port is registered on both sides of the boundary. The data ports
(``in_``, ``run_``, ``old_``, ``res_``) carry valid with a registered credit
return. The sender starts with 8 credits, which is the depth of the receive
FIFO, spends one for each beat and regains one for each credit pulse.

==================  ====  =====  ============================================================
Port                Dir   Width  Function
==================  ====  =====  ============================================================
``core_clk``        in    1      Core clock
``rst_n``           in    1      Synchronous reset from the top's core reset synchronizer
``scan_en``         in    1      Scan shift enable
``test_mode``       in    1      Test mode
``scan_in``         in    9      Scan chain inputs
``scan_out``        out   9      Scan chain outputs
``in_valid``        in    1      Tuple from the ingest distributor
``in_data``         in    64     Tuple, key not yet normalized
``in_side``         in    1      Relation of the tuple's run
``in_last``         in    1      Last tuple of a run
``in_credit``       out   1      One receive entry freed
``run_valid``       out   1      Sorted tuple to the run write adapter
``run_data``        out   64     Tuple, normalized key
``run_last``        out   1      Last tuple of the run
``run_credit``      in    1      One receive entry freed
``preq_valid``      out   1      One-cycle request for the next pair of a committed run
``preq_bank``       out   1      Run store bank that holds the fresh run
``pgnt_valid``      in    1      One-cycle grant: an older run follows on ``old_``
``pgnt_none``       in    1      With ``pgnt_valid``: no candidate left, the bank is freed
``pgnt_commit``     in    1      The lane's oldest uncommitted run has committed
``old_valid``       in    1      Tuple of the older run
``old_data``        in    64     Tuple, normalized key
``old_last``        in    1      Last tuple of the older run
``old_credit``      out   1      One receive entry freed
``res_valid``       out   1      Result pair
``res_data``        out   64     ``{s_id, r_id}``
``res_credit``      in    1      One receive entry freed
``cfg_key_format``  in    2      Key format of the running job
``cfg_clear``       in    1      One-cycle pulse at job start
``stat_idle``       out   1      The lane holds no tuple, pair or request, and both banks are
                                 free
``stat_loop_max``   out   8      Longest request to grant time since ``cfg_clear``
==================  ====  =====  ============================================================

The request to grant time of a lane is the number of ``core_clk`` edges after
the edge that sets its ``preq_valid`` register, up to and including the edge at
which its grant register captures ``pgnt_valid``. An uncontended request whose
first candidate can match takes 6. ``stat_loop_max`` saturates at 255.
