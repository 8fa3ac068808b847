.. ----------------------------------------------------------------------------
.. testplan.rst  Runs and checks of the top-level testbench
.. ----------------------------------------------------------------------------

================================
Dhahran-SMJ top-level testplan
================================

1. Testbench
============

The testbench ``smj_tb`` drives one ``smj_top`` (instance ``dut``) at its ports
and checks it against a reference model of the whole engine. It was written
from doc/interface.rst alone and observes the design only at its ports, so it
runs unchanged on the RTL and on every netlist. It is SystemVerilog that builds
with Verilator and runs in the four-state simulator as well.

Each run is one ``+test=NAME`` entry. A run reads its jobs from tests/cases/,
writes no file, prints ``BENCH PASS`` or ``BENCH FAIL`` as its last line and
calls ``$error`` on any failure. A watchdog of about three times the run's own
length ends a run that hangs.

The bench is built from the modules listed below, one module a file.

============================  ===========================================================
File                          Content
============================  ===========================================================
tb/smj_tb.sv                  Clocks, resets, the design, the agents, the register host's
                              tasks and the sequence of every run
tb/smj_tb_pkg.sv              Register offsets, engine sizes, case file fields and the
                              agents' random number generator
tb/smj_tuple_source.sv        Ingest source of section 4, with random valid gaps
tb/smj_fabric_model.sv        Memory fabric of section 6, with random readiness, read
                              latency and gaps, or a fixed read latency
tb/smj_pair_sink.sv           Result port ready, random in some runs and held low in one
tb/smj_csr_host.sv            Register port host of section 7
tb/smj_scoreboard.sv          Run writes and result pairs against the model
tb/smj_port_monitor.sv        Reset, handshake, register port and unknown-value checks
tb/smj_neighbor_bus.sv        Pass-through traffic and its two-cycle check
============================  ===========================================================

``core_clk`` takes its period from ``+period_ns`` (1.25 ns by default),
``fab_clk`` runs at 1.0 ns and ``reg_clk`` at 10 ns. The three start at
unrelated offsets so that their edges never meet by construction. ``por_n`` and
the three domain resets are low from time zero for 100 ns, which is ten
``reg_clk`` cycles. ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0.

Every agent drives its outputs from a clocked process with nonblocking
assignments and samples the design in that process. The test sequence talks
only to the agents. This keeps the sampling the same in both simulators,
because Verilator resumes a task waiting on a clock edge after that edge's
nonblocking updates. Each agent keeps its own random generator, so a run
repeats exactly in any simulator.

2. Reference model and cases
============================

model/smj_model.py gives the result of one job from its ingest beats. It forms
runs as section 4 of doc/interface.rst lays down, including the overflow rule,
normalizes keys as section 9 does and joins every run against every earlier
committed run of the other side. The result equals the equi-join of all placed
R and S tuples on the normalized key, and the pytest tests of the model check
that for random commit orders. They run with ``python3 -m pytest model -q``.

model/gen_cases.py writes every case from a fixed seed with
``python3 model/gen_cases.py``. Record IDs are unique within a job, so the
scoreboard can trace each pair back to its two runs. Slots of a beat without
keep carry random data. Each case folder holds the files listed below, all
readable by ``$readmemh``.

===========  =================================================================
File         Lines
===========  =================================================================
beats.hex    One ingest beat a line: ``{2'b0, last, side, keep[3:0]}`` and the
             256-bit data
pairs.hex    Expected pairs ``{s_id, r_id}``, sorted
runs.hex     Every run's tuples in slot order, normalized and sorted
slots.hex    One run a line: side in bit 20, lane in bits 17:16, length in
             bits 15:0
counts.hex   Beats, pairs, TUPLES, RUNS, OVERFLOW, key format, the beat before
             which the source pauses and the pause, and the ingest window
===========  =================================================================

The cases are listed below.

=================  =======  =====  =====  ===========================================================
Case               Tuples   Runs   Pairs  Content
=================  =======  =====  =====  ===========================================================
workload           4096     16     8192   Three full R runs, then one full S run in every lane. Each
                                          run holds 32 keys of 8 tuples and each S run matches one
                                          R run.
pairloop           8        2      2      One R run, a pause of 400 cycles, one S run, all in lane 0
mixed_unsigned     1252     36     951    Random keep, side changes at random intervals and one
                                          stretch of 300 beats on one side
mixed_signed       1012     16     642    As above with signed keys of both signs
groups             895      8      4016   Older groups of 1 to 16, 17 to 40, 64 and 100 tuples
                                          against fresh groups of 4 to 12
ranges             1059     7      2213   Lane 0 holds two committed S runs with disjoint ranges
                                          (finding R4)
partial_sides      156      108    185    A side change every one to five beats, empty beats, and
                                          ``tin_last`` on an empty beat
partial_edges      1033     11     526    Runs of 255, 256 and 257 tuples, and a side change with
                                          ``tin_last`` on one beat
single             2        2      1      One R and one S tuple
empty              0        0      0      A job without tuples
format_unsigned    291      47     720    Edge keys of the format, in short runs of both sides
format_signed      256      48     534    The same for signed keys
format_float       300      48     608    The same for IEEE keys, with both zeros, denormals,
                                          infinities and NaNs
format_reserved    275      48     647    The same for key format 3
overflow_fill      268      254    102    Two R slots (keep 0011), 252 one-tuple S runs, then a full
                                          beat with two slots left and more beats through
                                          ``tin_last``
overflow_last      256      256    27     Exactly 256 runs, then ``tin_last`` on a beat that needs
                                          one more
stale_long         3072     12     1064   Two full R runs and one full S run per lane, to keep reads
                                          outstanding
stale_short        192      8      21     A short job in the same slots as stale_long's first runs
config             480      8      1904   IEEE keys of both signs, for the mid-job register writes
late_runs          207      207    21     192 one-tuple R runs, then R runs and single S runs with
                                          matching keys, so that runs 192 and above are joined
                                          against each other
sorted             2048     8      60     Full runs whose tuples arrive in key order, ascending in
                                          some lanes and descending in others. The last 64 tuples of
                                          each run arrive in one beat of three.
backlog_deep       468      20     512    In lanes 0 and 3, an R and an S run of one key, a one-tuple
                                          R run, an S run of 195 tuples and six one-tuple R runs
backlog_front      948      26     512    As backlog_deep with 354 S tuples in lane 0 and 512 in lane
                                          3, in runs of up to 256, and eight one-tuple R runs
stream             1088     8      4      One full R run of distinct keys and a 16-tuple S run per
                                          lane, each S run overlapping every R run, so that every
                                          lane streams four older runs that the join never holds back
open_groups        528      16     0      Runs of 129 tuples and three one-tuple runs per lane, so
                                          that merge cell 7 is offered a fifth group while its first
                                          is still merging
tail_reuse         2456     12     0      Runs of 102, 256 and 256 random tuples per lane, after
                                          which a list tail of lane 3's merge cell 7 still names
                                          entry 20 when the other list reuses it
sustained          16384    64     0      4,096 full R beats of random keys, 16 full runs per lane,
                                          with the ingest window on beats 512 to 4,095
abort_first        160      8      400    20 full R beats, then 20 full S beats, keys 0 to 15 and
                                          record IDs 0xA1xxxxxx
abort_next         160      8      412    As abort_first with other keys and record IDs
                                          0xA2xxxxxx, so that no pair of one job can pass for a
                                          pair of the other
stagger_29         1088     8      4      The stream case with one lane's S run at a time, 500
                                          cycles after the R runs. Lane k's run is closed by an
                                          empty R beat 29 x k beats after lane 0's
stagger_41         1088     8      4      As stagger_29, 41 x k beats apart
stagger_53         1088     8      4      As stagger_29, 53 x k beats apart
=================  =======  =====  =====  ===========================================================

3. Checks
=========

The checks below are on in every run. Unless a run says otherwise, every
finding is a failure of the run.

=============================  ==============================================================
Check                          Rule
=============================  ==============================================================
Result pairs                   The delivered multiset equals the model's: no pair missing,
                               extra or repeated. Pairs of an aborted job must be part of
                               its expected result.
Pair origin                    A pair leaves only after both its runs have committed, and in
                               the slot of the lane whose run committed later.
Run writes                     Address ``RUN_BASE + slot * 2048 + beat * 32`` with the base
                               captured at START, beats of a slot in order, ``rw_last`` on
                               the run's last beat, and run contents sorted and equal to the
                               model's normalized run.
Job end                        STATUS reads DONE (and OVERFLOW where expected) once the
                               input has ended. Every pair has been delivered by then, and
                               JOB, TUPLES, PAIRS and RUNS equal the model.
Ingest                         ``tin_ready`` is low from the beat with ``tin_last`` until the
                               next job.
Fabric                         Every read tag carries the running job's number, a request
                               asks for 1 to 64 aligned beats that this job has written,
                               and no lane has more beats outstanding than its response
                               buffer holds (``RESPONSE_BUFFER``, 5).
Register access                ``csr_ack`` is high for one cycle, on the third edge after
                               the host raises ``csr_req`` (two cycles after the engine
                               samples it). ``csr_rdata`` is zero outside ``csr_ack``.
Reset (finding R9)             No handshake output of a domain is high once its reset pin
                               has been sampled low at four edges, nor at the first two
                               edges after its release.
Read response ready (R2)       ``rr_rsp_ready`` is high whenever ``core_rst_n`` has been
                               high for more than 8 cycles.
Handshake hold                 A valid that was not taken stays high with its beat
                               unchanged, on all five valid and ready ports.
Pass-through                   ``pe_valid`` repeats ``pw_valid``, and ``pe_data`` the ``pw_data``
                               of each valid beat, two cycles later.
                               Beats may be lost only around a ``fab_rst_n`` pulse.
Unknown outputs                Every valid, ready, ack, keep, last and ``scan_out`` bit is
                               0 or 1 at each edge of its clock once its domain has been out
                               of reset for 8 cycles. Only the four-state runs can fail it.
LOOP_MAX never falls           In each job that a run starts and ends with no reset, abort,
                               held port or START race around it (task ``run_job``), the
                               bench reads LOOP_MAX back to back while the input runs and
                               after each STATUS read until DONE, from 40 ``reg_clk`` cycles
                               after START. No read may be lower than an earlier read of the
                               same job, the one after DONE included.
=============================  ==============================================================

Every check of a port starts at the edge after the first one at which its
domain's reset pin is low, because the outputs are undefined before
(doc/interface.rst, section 3). Forcing ``pair_valid`` high with
``pair_keep`` at zero from power-up failed an unmasked copy of the output
register at 1.875 ns and 3.125 ns, after the first reset edge, and passed the
masked register of the RTL.

LOOP_MAX holds the longest request to grant time since the job's start, so it
can only rise during a job. The 40 ``reg_clk`` cycles leave the snapshot time
to hold the figure that START cleared. With the update condition of ``loop_max`` in
rtl/lane/smj_lane.v inverted, so that the register follows the count of the
request in progress, the check failed nine of the twelve runs of the sign-off
bench in four-state simulation (test=workload's LOOP_MAX fell from 11 to 4).
The other three, pairloop, resets and csr, passed, as did test=por. The RTL
passes the check in every run, and run r34's sign-off ran it at RTL and on
both levels' synthesized and final netlists with SIGNOFF PASS.

The reset rule allows three edges after the pin is first sampled low, because
section 3 of doc/interface.rst synchronizes the assertion through two flops and
lets the outputs fall from their registers, and a transfer on the edge at which
they fall is taken as usual. From the fourth edge on, nothing may be offered or
accepted.

The fabric model holds every read beat that it has accepted until the design
takes it. In normal runs it returns the first beat of each request within 12
cycles, and it returns a beat early when a later request needs the port to
meet that bound. In test=stale it holds the responses owed to an aborted job
until the next job's first read request, so that they arrive after that
request. With a fixed latency it returns the first beat of each request
exactly that many cycles after accepting it, or later if the beats of earlier
requests still hold the port, and never early. A beat is counted for the job
that issued its request, whatever its tag.

4. Runs
=======

The runs are listed below with the behavior of the outside ports. "Ready"
means every outside port always ready, and a percentage is the share of cycles
in which a ready is high.

===============  ===============================  =======================================  ==========================
Run              Jobs                             Ports                                    Covers
===============  ===============================  =======================================  ==========================
test=workload    workload                         Ready, read latency 12                   R1, R2, S6, figures
test=pairloop    pairloop                         Ready, read latency 4                    Pair loop figure
test=stalls      mixed_unsigned, mixed_signed     Valid gaps 30% and 10%, ready 60% and    R1, R2, R5
                                                  35%, read latency 1 to 12 with gaps
test=groups      tail_reuse, groups, open_groups  Ready, read latency 1 to 3               R3, merge cell 7
test=ranges      ranges                           Ready 90%, read latency 1 to 12          R4
test=partial     partial_sides, partial_edges,    Valid gaps 20%, ready 80%                R5, S5
                 single, empty
test=formats     the four format_* cases          Ready, read latency 1 to 6               Key formats
test=overflow    overflow_fill, overflow_last,    Ready 90%                                R8, S4, bitmap bank 3
                 late_runs
test=resets      mixed_unsigned, groups,          Ready 80%                                R6, R9, S1, S3
                 single, mixed_signed,
                 partial_edges
test=stale       stale_long, stale_short, twice,  Ready, read latency 12, stale responses  R7, S2, stream figure
                 stream                           held back
test=csr         config, single                   Ready 90%                                Register port
test=backlog     sustained, sorted,               Ready, read latency 1 to 12, pair_ready  R5, full sorters,
                 backlog_deep, backlog_front      held low in the backlog jobs             sustained ingest figure
test=por         single, single, mixed_signed,    Ready 80%, read latency 1 to 12, all     ``por_n`` alone
                 single                           ready around the mid-job release
test=abort_por   abort_first, abort_next          Ready, read latency fixed at 1,500       R7 with ``por_n``
test=abort_wrap  abort_first, 15 x empty,         Ready, read latency fixed at 12,000 for  R7 with a job number
                 abort_next                       the aborted job, then 12                 that comes round
test=stagger     stagger_29, stagger_41,          Ready, read latency fixed at 12          Staggered stream figure
                 stagger_53                                                                (listed miss)
===============  ===============================  =======================================  ==========================

test=overflow also runs late_runs, which joins runs in the last column bank of
the completion bitmap (runs 192 to 255). A bit that is not written back there
offers the same pair twice, which the scoreboard rejects.

test=groups also requires one pair per cycle inside every group whose older
side holds at most 16 tuples: two pairs of one key and one run pair that leave
a lane's slot must do so in consecutive cycles. It fails when fewer than 400
pairs follow a pair of their own group, so that the rule is never judged on too
little.

test=resets takes these steps in order:

1. A core reset of 80 cycles in the middle of a job, during which the host
   reads ID. The next job's first beat waits on ``tin_`` and the host reads
   STATUS from the first cycle after the release. STATUS must show ABORTED
   alone and JOB must be unchanged. After a further 16 ``reg_clk`` cycles,
   TUPLES, PAIRS, RUNS and LOOP_MAX must read zero. The next job must then
   complete with the exact result.
2. A START during a core reset of 400 cycles. START_PENDING must fall and no
   job may start. Afterwards STATUS must show ABORTED set and BUSY and
   START_PENDING clear.
3. A register reset of 6 cycles in the middle of a job. The host reads ID in
   the first cycle after the release, then RUN_BASE and CTRL at their reset
   values. The job must complete with the configuration it captured.
4. A START held on the port through a register reset. It must not be
   acknowledged, and no job may start.
5. Register resets whose pin falls from three cycles before a START access to
   the access itself. The host drops its request with the reset. When the pin
   had been low for two edges as the request rose, the START must get no
   acknowledge and start no job. Closer to the request a job may start, since
   the core may already have seen it.
6. Register resets from zero to two cycles after a START. A job may start or
   not, but never a second one.
7. A pass-through reset of 6 cycles in the middle of a job, with a ``pw_`` beat
   in every cycle around it and a register access right after it.

test=stale aborts stale_long with reads outstanding and starts stale_short at
once with the same RUN_BASE and key format. The first time both the core and
the register port are reset, the second time the core alone. The run fails
unless some stale read data reaches the design after the new job's first
request, so that the hazard is always exercised.

test=por pulses ``por_n`` alone, twice, for six ``reg_clk`` cycles each, which
is at least four cycles of every clock. The first pulse comes with the engine
idle after one job. ID must be read at the usual pace from the first
``reg_clk`` cycle after the release, JOB must then read 0, and the next job
must be number 1. The second pulse comes in the middle of a mixed_signed job,
with every core port ready, a ``pw_`` beat in every cycle around the release
and ID read again from the first cycle after it. The job must end with its
exact result and JOB reading 0, and the next job must again be number 1. From
the pulse to the job's end the fabric model takes read tags of the old and of
the cleared job number as the job's own.

test=abort_por aborts abort_first with ``por_n`` and ``core_rst_n`` low
together for 8 ``core_clk`` cycles, as soon as three of its read requests are
owed, and leaves ``reg_rst_n`` and ``fab_rst_n`` high. The fabric answers every
request 1,500 cycles after accepting it. The cleared job counter gives the next
job number 1 again, so the aborted job's beats arrive during that job with its
own tags. JOB must read 0 after the reset, and abort_next, started with the
same RUN_BASE, must deliver exactly its own pairs and end. Release 1.3's RTL
takes the stale beats as abort_next's data and delivers pairs whose R tuple
abort_next never placed, such as s 0xA2C05825 with r 0xA1681B49.

test=abort_wrap aborts abort_first in the same way with ``core_rst_n`` alone,
with the fabric answering its requests 12,000 cycles after accepting them.
Fifteen empty jobs follow at a read latency of 12, so that abort_next runs
under the aborted job's number while its beats are still owed. It must
deliver exactly its own pairs and end. Release 1.3's RTL takes the stale beats
here as well.

Both abort runs fail unless some of the aborted job's beats reach the engine
during the next job. Each waits after the reset until STATUS shows ABORTED
without BUSY before the next START, because the port ignores a START while
its snapshot still shows the aborted job busy.

test=stagger runs the three stagger cases and prints the slowest lane's
stream rate of each. The S runs commit 29, 41 or 53 cycles apart per lane,
and every lane's fetches stay about that far apart. A lane that opens a fetch
takes the shared response port for up to five beats while the others stream
(doc/design_review.rst, E2). The fabric takes the full 12 cycles here, because
the early return of normal runs gives a streaming lane slack that a fabric at
the bound does not have. With early return the three cases read 1.008, 1.005
and 1.005 on both RTLs.

design.json lists twelve runs, the most that the sign-off command takes, so
test=por, test=abort_por and test=abort_wrap stand in signoff/smj_top.toml as
extra benches of the same testbench. The sign-off command then counts them in
coverage and mutants, but not in its bench and gate-level checks. test=stagger
fails on the RTL and on release 1.3's alike and is a listed miss, so it is in
neither list and runs only by hand.

test=csr reads every register at its reset value, checks the write masks of
CTRL and RUN_BASE, the ignored address bits 1:0, addresses without a register
and writes to read-only registers. It then rewrites CTRL and RUN_BASE and
writes START in the middle of a job, which must keep its own configuration and
job number, and issues two STARTs in a row, which must start one job.

test=csr finally starts eight jobs whose input is held back on ``tin_``, so that
none of them can end. The START is moved by one ``reg_clk`` cycle from round to
round against the continuous snapshot requests, and STATUS is read one or two
cycles after the START's ``csr_ack`` and then until START_PENDING clears. A
START that is no longer pending has been answered and its job has begun, so
every read with START_PENDING clear must show BUSY set and DONE clear.

test=backlog first runs the sustained case, right after power-up and with
every port ready. Four lanes that take a tuple in every cycle fill the run
write port exactly, so once the sorters' buffers are full a lost write cycle
stalls ingest. The run fails when ingest over beats 512 to 4,095 falls below
4.0 tuples a cycle, or when the run write port is idle in any cycle of that
window.

test=backlog then runs the sorted case with every port ready. Because the
first half of each merge stage drains before the sparse second half has
arrived, the last stages of the ascending lanes receive tuples of the second
half with the first half empty.

It then runs the two backlog cases with ``pair_ready`` held low from the START.
The join of the first S run fills the result path, the one-tuple R run waits in
the second run store bank, and the runs behind them queue up in the sorters of
lanes 0 and 3. In backlog_deep the last two stages hold the long S run and the
first stages hold one-tuple runs. In backlog_front every stage is full, which
leaves single-tuple groups waiting in the first stages. ``pair_ready`` is
released once ingest has stalled for 200 cycles, and the run fails if ingest
never stalls, so that the backlog is always built.

5. Figures
==========

The runs print the figures listed below as ``FIGURE name value`` lines. A run
fails when a figure misses its bound.

====================================  ==========  ======================================================  ============
Figure                                Run         Definition                                              Bound
====================================  ==========  ======================================================  ============
``ingest_peak_per_cycle``             workload    Most tuples accepted in any 64 cycles, divided by 64    at least 4.0
``result_peak_per_cycle``             workload    Most pairs delivered in any 64 cycles, divided by 64    at least 4.0
``ingest_sustained_per_cycle``        backlog     Tuples of beats 512 to 4,095 of the sustained job       at least 4.0
                                                  (the third to the sixteenth run of every lane)
                                                  divided by the cycles from the transfer of beat 512
                                                  to that of beat 4,095. The run write port must take
                                                  a beat in every one of those cycles
``result_sustained_per_cycle``        workload    Pairs delivered between the cycle at which one eighth   at least 4.0
                                                  of the job's pairs have left and the cycle at which
                                                  seven eighths have, divided by the cycles between
``pair_issue_cycles``                 pairloop    LOOP_MAX after the job                                  at most 7
``old_stream_per_cycle``              stale       Tuples (four a beat) returned on the run read port to   none in the
                                                  each lane over its fetches of the stream job, from a    bench. At
                                                  fetch's first response beat to its run's last beat,     least 1.0 in
                                                  divided by those cycles, the lowest of the four lanes   the top's
                                                                                                          sign-off
``old_stream_staggered_per_cycle``    stagger     As ``old_stream_per_cycle`` for each stagger case       at least 1.0
                                                  at a fixed read latency of 12, the lowest of the
                                                  three
====================================  ==========  ======================================================  ============

The ingest window starts with each lane's third run, when the sorters'
buffers are full, and the job has one side, so ingest never waits on the
join. It covers 14 runs a lane in 3,584 cycles, so one idle write cycle in
257 reads 3.990 (release 1.3's RTL, with 14 idle write cycles in the window).
Beats 256 to 767 of the workload are too few for that, and release 1.3's RTL
still reads 4.000 over them.

The result window lies inside the four lanes' joins of one S run against one
R run each, where every lane emits groups of 8 against 8, the size of the
group buffer. It is 1,536 cycles long, so one lost cycle in 257 would read
3.984. It cannot span consecutive fresh runs, because every further S run of
a lane costs a pair trip and a fetch. A trial workload of three S runs a lane,
which is not among the cases, read 3.870 on both RTLs, so the figure is kept
inside one run pair.

In the pairloop job lane 0 holds one R run of four tuples, closed by an empty S
beat. The S run follows 400 cycles later, so every pair request of the job meets
no other request, commit or skip.

6. Review findings
==================

The findings of doc/design_review.rst that a simulation can show are covered as
listed below. R10 to R12 concern constraints, floorplan and power and are left
to sign-off.

=======  =========================================================================
Finding  Covered by
=======  =========================================================================
R1       test=stalls (every outside port throttled) and the ingest figures of
         test=workload
R2       The read response ready check in every run, and the fabric model at its
         stated latency in test=workload
R3       The group rate check of test=groups
R4       The ranges case of test=ranges
R5       Valid gaps, side changes and partial runs in test=stalls and test=partial
R6       Steps 1 to 6 of test=resets
R7       test=stale, test=abort_por and test=abort_wrap
R8       test=overflow
R9       The reset check in every run, and test=resets
S1       Steps 4 to 6 of test=resets, and the mid-job configuration writes of
         test=csr
S2       test=stale, first round
S3       The reset check in every run
S4       overflow_fill in test=overflow
S5       partial_sides and partial_edges in test=partial
S6       The sustained ingest figure of test=backlog and the sustained result
         figure of test=workload
=======  =========================================================================

7. Four-state check
===================

tools/sim_xcheck.sh runs test=pairloop and test=resets in the four-state
simulator from unknown register contents. It passes only when both runs end in
``BENCH PASS`` with no edge at which a control output was unknown. A design
list other than rtl/smj_top.f can be given as its first argument.

It was shown to fail on a copy of a behavioural model of the engine with the
reset of ``rw_last`` removed, where it reported 80 edges with ``rw_last``
unknown, and to pass on the same model with that reset in place.

``make bench-final`` runs test=pairloop through the same script on the top's
final netlist with all four lanes as the lane's own final netlist, and with
the kit's cell models (tools/cell_models.sh). There the flip-flops start at
random values (``XCHECK_FLOPS=random``), so that a chain that ended on a flop
without a reset would show as an unknown scan output. ``make signoff`` runs it.

With the flip-flops unknown as well, the run on the final netlists of r14 (top)
and r12 (lane) failed only on ``scan_out``, at 967 edges. Every control output
was known and the job ended with its exact result.

8. Limits
=========

The bench cannot see when a crossing START has reached the core, so a register
reset close to a START is only required to start at most one job. It checks
LOOP_MAX against its bound only in one uncontended job, and in the other jobs
only that it never falls (section 3): no model gives the request to grant
times of contended requests, so a LOOP_MAX that rises too far or too little
while it never falls passes. Neither the round-robin order of the pair
requests nor the bitmap's write-back order is checked. Scan
shift is left to the scan simulation script, and the pass-through's data is
compared only while ``pe_valid`` is high.

Some faults inside the engine cannot reach the ports in mode ``func`` and are
listed below.

==========================================  ================================================
Fault                                       Reason it stays hidden
==========================================  ================================================
A link word of merge cell 8 clocked on the  In zero-delay simulation it takes the same write
falling edge                                address half a cycle early. The word is read
                                            only in a later cycle, because a list of one
                                            entry takes its new head from the write address.
The result arbiter's delivered flag not     The flag loads ``pair_valid`` and
reset                                       ``pair_ready``, which are low at every edge at
                                            which the logic is in reset, because the port
                                            falls one cycle first. Only ``test_mode`` high,
                                            outside mode ``func``, makes both fall together,
                                            and then the reset pin would have to be low for
                                            one edge alone, below the four-cycle minimum.
==========================================  ================================================

Two faults of merge cell 7 were listed here until release 1.3 as hidden, and
both reach the ports. A run of 129 tuples forms two groups in cell 7, so a
lane can open a fifth group while the first still merges (case open_groups),
and a stale list tail can name an entry that the other list reuses, which the
first-job entry order after reset makes repeatable (case tail_reuse).

9. Coverage
===========

The sign-off command measures line and branch coverage of the RTL over the
testbench's runs at both levels, and CI runs it beside the testbench from RTL
freeze on. No code is excluded. The figures and the items left uncovered are
listed below (run r14).

=====  ==========  ============  ======================================================
Level  Lines       Branches      Not covered
=====  ==========  ============  ======================================================
top    923 of 924  454 of 456    ``rtl/lane/smj_lane_reset.v`` line 18, the
       (99.9%)     (99.6%)       ``test_mode`` arm of the reset bypass.
                                 ``rtl/top/smj_sched.v`` line 319, the ``default``
                                 arm of the search state machine.
lane   429 of 429  242 of 243    ``rtl/lane/smj_lane_reset.v`` line 18, as above.
       (100%)      (99.6%)
=====  ==========  ============  ======================================================

Both holes are out of reach in mode ``func``. The reset bypass is taken only
with ``test_mode`` high, which only the scan shift simulation drives. The
state machine uses five of its eight codes, and no transition leads to the
other three, so its ``default`` arm is never taken.

10. Completeness against the specification
===========================================

The specification asks for the verification items listed below. Each is
matched to the run or check that covers it, with its figure and the run that
made it. The gate-level runs of the sign-off command hold one level as its
final netlist and the other as RTL. The lane's sign-off runs this testbench
with all four lanes as the lane's final netlist.

The figures are those of the run of record named with each. Run r33 built
and signed off release 1.4.

=============================  ===================================  ======================================  ====================
Item                           Checked by                           Figure and run                          Outcome
=============================  ===================================  ======================================  ====================
``pair_issue_cycles``, RTL     test=pairloop, sign-off bench        6 (bound 7) at both levels, r33         Met
``pair_issue_cycles``, top's   Sign-off gate-level runs,            6 from three random starts and all      Met
final netlist                  final/test=pairloop, lanes as RTL    ones, r33
``pair_issue_cycles``, lane's  Lane's sign-off gate-level runs,     6 from three random starts and all      Met
final netlist                  final/test=pairloop, top as RTL      ones, r33
``pair_issue_cycles``, both    ``make bench-final``                 6 and 0 unknown edges, r33. Failed on   Met
final netlists                                                      r17 (below)
``old_stream_per_cycle``       test=stale, sign-off bench and its   1.016 at RTL and on the final netlist   Met
                               gate-level runs                      from four starts (goal 1.0), r33;
                                                                    0.842 in release 1.2
Sustained ingest               test=backlog, sign-off bench and     4.000 with the run write port busy in   Met
                               its gate-level runs                  3,584 of 3,584 cycles, r33. 3.990 on
                                                                    release 1.3's RTL, busy in 3,579 of
                                                                    3,593
Older-run stream with          test=stagger, by hand                0.970, 0.966 and 0.966 (figure 0.966)   Listed miss (E2)
staggered fetches                                                   at RTL and on release 1.3's RTL
``core_rst_n`` alone           test=resets step 1, test=stale       Pass at RTL and on the synthesized and  Met
                               second round                         final netlists, r33
``fab_rst_n`` alone            test=resets step 7                   As above                                Met
``reg_rst_n`` alone            test=resets step 3                   As above                                Met
``por_n`` alone                test=por                             Failed at RTL before the fix of the     Met at RTL
                                                                    job tag (r15). Passes at RTL in the
                                                                    sign-off coverage and mutants runs and
                                                                    in four states, r33; not run on the
                                                                    netlists
``por_n`` and ``core_rst_n``   test=abort_por, sign-off coverage    Pass at RTL in both and in four states  Met at RTL
together, reads owed           and mutants runs, make test-xcheck   with 15 stale beats taken, r33.
                                                                    Release 1.3's RTL delivers pairs of
                                                                    the aborted job's tuples
``core_rst_n`` alone, reads    test=abort_wrap, as above            As above                                Met at RTL
owed as the job number comes
round
Sustained workload for power   test=workload, taken by the sign-    Top 130.1 mW at TT, each lane 24.0 mW,  Met (*estimate*)
                               off command's power check            r33
Coverage                       Sign-off coverage                    Top 99.9% of lines, 99.6% of branches.  Met
                                                                    Lane 100% and 99.6%, r33
Mutants                        Sign-off mutants                     Top 29 of 30 and 20 of 20. Lane 30 of   Met
                                                                    30 and 20 of 20, r33
Scan shift                     ``make scan-shift-lane``, ``make     All 9 lane chains (1,145 to 1,149       Met
                               scan-shift-top``                     flops) and all 52 top chains (261 to
                                                                    1,150), r33
Four-state simulation          tools/sim_xcheck.sh, test=pairloop,  0 unknown edges at RTL, r33             Met at RTL
                               resets, por, abort_por and
                               abort_wrap
Flat timing                    ``make flat-timing``                 Setup +50.5 ps at SS, hold +4.0 ps at   Met
                                                                    FF, r33
Crosstalk bound                ``make flat-coupling``               Setup +36.5 ps at SS with coupling      Met
                                                                    twice, hold +13.8 ps at SS and +4.3 ps
                                                                    at FF with none, r33
=============================  ===================================  ======================================  ====================

``make bench-final`` on the final netlists of r17 gave ``pair_issue_cycles``
6, and the job ended with its exact result, but the run failed on 566 edges at
which ``scan_out[7]`` was unknown, from 109.4 ns on. Lane 0's chain 7 ended on
``u_res_sender.data[24]``, a flop without reset behind the clock gate
``u_res_sender.u_data_gate.u_icg``. The memory models' outputs start unknown
and only the kit's flops start at random values, so in the first cycles,
before the lane's reset had arrived, ``u_join.entry0`` loaded unknown words
from ``u_store.u_bank0.u_mem`` at 1.875 ns. Through the join's comparison they
made the gate's enable unknown at 2.5 ns, the gated clock rose to an unknown
level at 3.125 ns, and the flop took an unknown ``D`` and held it until the
first pair was sent. At RTL ``scan_out`` is tied low, so no run there could
show it. Started from other random values, the same netlists of r17 also
failed on lane 3's chain 7. The stitch now ends every chain on a flop that the
reset sets (doc/plan.rst, section 6.4), and on the netlists of the run of
record r20 the run passes with 0 unknown edges. It failed on r17, and on the
netlists of r14 and r12, whose chains ended elsewhere, it passed.

The sign-off gate-level runs of r23 failed every test from one of the top's
random starts (seed 1): before the first clock edge the result port's valid
register held 1 and its keep bits 0, and the port monitor fails such a beat on
any edge. The output register resets synchronously, and the random starts of
r20 had not hit that state. ``pair_valid`` is now masked by the OR of
``pair_keep`` (doc/plan.rst, section 12), and r25 and r26 pass all 24 runs.
The four-state simulation of the RTL starts both registers unknown, so no RTL
run tells the masked and the unmasked valid apart, and a mutant of the mask
would survive.

The sign-off mutants of r26 left three survivors in the top's draw. Two now
have tests that kill them at the ports, and one stays as a listed miss.

- 19 (all): the synchronous reset of the result arbiter's ``delivered``
  register never taken (rtl/top/smj_result_arb.v, line 86). The draw removes
  only that register's reset, and ``pairs`` keeps its own. No port or
  register can tell it apart in legal operation. In mode ``func`` the port's
  reset falls one edge before the logic's, so ``pair_valid`` is low at every
  edge at which the logic reset acts, and ``delivered`` loads its reset value
  anyway. With ``test_mode`` high both fall together, but a difference would
  need the reset pin low for one edge alone, against the four-cycle minimum
  of doc/interface.rst, section 3. A mutant that removes both resets fails
  test=resets (PAIRS reads nonzero after a core reset).
- 91 (control): ``~group_full`` held at 1 in ``in_ready`` of lane 0's merge
  cell 7 (rtl/lane/smj_merge_cell_shared.v, line 72). Killed by case
  open_groups in test=groups: the fifth group overwrites the first group's
  paired flag and lane 0 stops.
- 96 (control): the enable of entry 20's link-register clock gate held at 1
  in lane 3's merge cell 7 (line 229). Killed by case tail_reuse, the first
  job of test=groups: the scoreboard finds slot 7's run out of order at tuple
  202.

Both kills hold from all-zero, all-one and random starts of the flip-flops.
In r30 and r32 the released top's draw left mutant 19 alone, and the ECO's draw
left only its mutant 20, the same fault of ``delivered``; each draw set
aside one mutant of a clock gate's ``scan_en`` (25 and 26). In r33 the draw
left only mutant 20, the same fault, and set aside mutant 27 by the sign-off
command's rule.
The draw changes with the design, so these are the survivors of r26's draw
only; the lane's draw of r26 had none. A weakness of tail_reuse is that it
depends on the free-entry order after reset and on exact timing, so a change
in the sorter or in anything that runs before it can move the stale entry off
entry 20.

``old_stream_per_cycle`` is taken at the run read port, so it cannot see a
lane that lost cycles to another lane's fetch while its beats still arrived
in time. Opening every lane's fetch together, the stream job does not show
the shared-port limit of doc/design_review.rst, E2. test=stagger shows it
with fetches opened 29 to 53 cycles apart at a fixed latency of 12, where the
slowest lane streams at 0.966, and stays a listed miss until the response
port is shared differently.

Each single reset is asserted in the middle of a job with traffic on the
ports, and every port of its domain is driven from the first cycle after the
release. After the core reset the next job's first beat waits on ``tin_`` and
STATUS is read from the first ``reg_clk`` cycle. After the register reset ID is
read from the first cycle. Around the pass-through reset a ``pw_`` beat comes
in every cycle. In test=resets the fabric and result ports are ready 80% of
the time and the source leaves 10% of the cycles empty, and in test=stale every
port is ready.

The clearing of the pass-through's two valid bits cannot be told apart at the
ports from a stage that is held in reset, because the stages are refilled in
every cycle. The bench checks that ``pe_valid`` stays low through the reset and
the two release cycles, and that no beat arrives without its ``pw_`` beat
afterwards.

The power check of signoff/smj_top.toml names no workload, so the sign-off
command takes the run named workload: test=workload on the final netlist, with
every port ready and a read latency of 12, whose ingest and result rates are
4.0 a cycle (r14). The activity is averaged over the whole run of about 5.0 us,
reset and the drain after the job included. Each lane counts with the power of
its own sign-off on the same run. The memories' power is only what their
Liberty views give, so both figures are estimates.

test=por failed in its second step when it was first run. The pulse with the
engine idle passed: ID was answered at the usual pace, JOB read 0 and the next
job was number 1. After the pulse in mid-job the job never ended, as the log
of the run at RTL shows:

.. code-block:: text

    2342.925 ns por_n released with 32 pairs delivered and 1 read beats outstanding
   15097.910 ns FAIL: job end: STATUS 00000001 after 250 reads
   15097.910 ns scoreboard: 149 of 642 pairs missing
   15097.910 ns scoreboard: 15 runs committed, 16 expected
   30000.000 ns FAIL: watchdog: the run did not end within 30 us

The job number that ``por_n`` cleared was also the job number of the read
tags. Read data that the fabric returned under the old number was then dropped
as that of another job, so the lanes waited for it without end. The same
failure showed in the four-state simulator. The read tags now carry a copy of
the job number taken at the job's start (doc/plan.rst, section 12), and the run
passes in both simulators (r15).
