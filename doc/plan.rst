.. ----------------------------------------------------------------------------
.. plan.rst  Design plan, floorplan and clocking of the engine
.. ----------------------------------------------------------------------------

=========================
Dhahran-SMJ design plan
=========================

1. Design
=========

Dhahran-SMJ is one progressive sort-merge join engine of the analytics
accelerator, which holds eight of them. It accepts tuples of two
relations, R and S, at four tuples per cycle and sorts them in four lanes into
runs of up to 256 tuples. Each run is written to the memory fabric, and each
fresh run is joined against the older runs of the other relation whose keys can
match. Each match leaves the engine as a pair of record IDs.

The engine is built in ASAP7 at 800 MHz, at two levels. The lane partition
``smj_lane`` is hardened once and placed four times (``u_lane0`` to
``u_lane3``) in the top level ``smj_top``. The engine holds about 126,000
cells and 26 SRAM macros.

A tuple is a 32-bit key and a 32-bit record ID (``{key, id}``, key in bits
63:32), and a result pair is ``{s_id, r_id}`` with the R ID in bits 31:0. Three
ideas are taken from *A Database Operation Processor: DBE*, section 4. The
sorter works on extracted keys that carry a 4-byte record identifier, it is
built of merge sort cells in series, and a join delivers its result as pairs of
record identifiers rather than as records.

A figure marked *estimate* is a planning figure that no run has measured yet.
Figures that rest on the SRAM macros' timing and power views are estimates as
well, because the kit ships those views for the typical corner only.

2. Units and pipeline
=====================

Tuples flow from the ingest port through the distributor into the lanes. In
each lane the key normalizer maps the key to an order-preserving unsigned form,
the merge sorter builds a sorted run at one tuple per cycle, and the run store
keeps the run while the run write adapter copies it to the fabric. When the
fabric accepts the run's last beat the run commits, and the lane asks the
scheduler for the older runs it must be joined against. The run read adapter
streams each granted older run from the fabric into the lane, where the
merge-join unit merges it against the fresh run held in the run store. The
result arbiter gathers the lanes' pairs into result beats.

Lane ports are registered on both sides of the boundary. A registered valid and
ready handshake would take four cycles to turn round, and the data ports
therefore use valid with a registered credit return (section 7).

The only sizing parameter is the group buffer depth ``GROUP_DEPTH``, planned at
16 and accepted from 8 to 32. The first synthesis gave 29,948 lane cells at 16
and 29,191 at 8, and ``GROUP_DEPTH`` is set to 8, which comes nearest the
planned lane of 27,000 cells (run r01).

2.1 Cells per unit
------------------

The units are listed below in data-flow order with their planned cells
(*estimate*) and with the standard cells, flip-flops and cell area of the
synthesis of commit 033acbe at ``GROUP_DEPTH`` = 8. Macros are not counted.
The flat netlist keeps the module path only in the names of registers and
clock gates. The counts per unit therefore come from a second synthesis of the
same commit, made for counting only, that keeps the units as modules. It comes
to the same 29,099 cells as the flat lane and to 24 cells more than the flat
top. Logic at a module border is counted where synthesis left it, so the split
between neighbouring units is approximate (the join's pair select, for example,
counts under the result sender). ``scripts/module_cells.py`` makes the counts
from either netlist.

======================  =====  ============================================================  ======  ======  ======  ==========
Unit                    Level  Function                                                      Plan    Cells   Flops   Area (um2)
======================  =====  ============================================================  ======  ======  ======  ==========
Ingest distributor      top    Sends slot k of each beat to lane k with the beat's side       1,500   2,282     928       356.2
                               and last flag, and reserves a fabric slot for each run
                               that opens
Key normalizer          lane   Maps unsigned, signed and IEEE single keys to                    400     374      67        62.5
                               order-preserving unsigned keys
Merge sorter            lane   Eight merge cells, each doubling the run length, at one       17,500  23,840   7,918     4,103.9
                               tuple per cycle
Run store               lane   Two 256x64 banks, one filled by the sorter while the other       800     239      70        36.1
                               is joined
Merge-join unit         lane   Merges the fresh run against an older run from the fabric,     5,500   1,780     883       353.2
                               with two duplicate-key group buffers used in turn
Lane interfaces         lane   Credit-based receive FIFOs and registered outputs on the       2,800   1,928   1,344       458.0
                               lane ports
Lane control            lane   Pair request and grant, side queue of the runs in the            n/a     938      42        85.9
                               sorter, request to grant timer, idle status and reset
Run write adapter       top    Packs each lane's sorted run into 256-bit beats and writes     3,000   9,799   4,713     1,923.8
                               it to the fabric
Run read adapter        top    Fetches older runs in requests that fit the lane's free        3,500   8,992   4,928     1,887.7
                               response buffer, and unpacks them at one tuple per cycle
Run-pair scheduler      top    Run directory, completion bitmap, fresh-run table and the      4,500   4,673   1,196       723.2
                               pair loop
Result arbiter          top    Places lane k's pair in slot k of the result beat              1,500   5,659   2,911     1,109.9
Register port           top    Control and status registers on ``reg_clk``, with the          2,500   1,237     423       188.6
                               crossings to ``core_clk``
Resets and glue         top    Reset synchronizers, pair request registers at the lane          n/a      78      20         9.4
                               boundary and tie cells of the top's scan outputs
Pass-through pipeline   top    Two ``fab_clk`` register stages on the neighbor engine's       1,500   1,032   1,026       300.0
                               512-bit bus
======================  =====  ============================================================  ======  ======  ======  ==========

The lane comes to 29,099 cells against its plan of 27,000, and the top to
33,752 against 18,000. The large differences from the plan have the following
causes:

* Merge sorter, 6,340 cells over. Merge cells 1 to 5 keep their buffers in
  flip-flops with two slot read multiplexers each, and cells 7 and 8 keep the
  free-entry FIFO and the next-entry lists in flip-flops (r01). The estimate
  counted the buffer bits but not their multiplexers and lists. Cells 1 to 8
  hold 1,135, 1,321, 1,725, 2,494, 3,994, 1,960, 4,100 and 6,853 cells.
* Merge-join unit, 3,720 cells under. It was estimated at ``GROUP_DEPTH`` =
  16, and at 8 each of its two group buffers holds 295 flip-flops.
* Run store, 561 cells under. Both banks are macros, and only the bank and
  address logic is left in cells.
* Ingest distributor, 782 cells over. Each lane holds one tuple until the
  close of its run is known and drives a registered output, which costs 128
  flip-flops a lane beside the 262-bit beat capture register.
* Run write adapter, 6,799 cells over. Its four receive FIFOs hold 2,388
  flip-flops, its four beat packers 1,024 and its output stage 570, and the
  284-bit beat is selected from four lanes.
* Run read adapter, 5,492 cells over. Its response buffers hold 4,096
  flip-flops, and each lane selects one 64-bit word of four from one entry of
  four. Release 1.3 holds 5,120 in five entries, and its synthesis comes to
  1,117 more cells, 1,024 more flip-flops and 362.3 um2 more than release
  1.2's (35,086 cells, runs r29 and r30).
* Result arbiter, 4,159 cells over. Its four receive FIFOs hold 2,352
  flip-flops and its output stage 522.
* Register port, 1,263 cells under. Its registers and crossings need 423
  flip-flops, fewer than planned.

2.2 Cells per level
-------------------

Each level is listed below with its plan, the synthesis and the routed
netlist of the run of record r26 (commit e0eca1c), and the ECO's top of
release 1.3 from the run of record r32 (commit 0f51f80), whose lane is
release 1.2's. The counts are standard
cells. The 26 macros and the tap and boundary cells are not counted, and the
lanes stand in the top netlist as black boxes. Areas are standard cell areas.
The synthesis of commit 033acbe (section 2.1) gave 29,099 lane and 33,728 top
cells; the lane's nine scan ports took 129 cells off it and the top's job tag
and 52 scan ports added 399.

=================================  =======  ===========  =======  ======  ===========  =========
Level                              Plan     Synthesized  Routed   Flops   Synthesized  Routed
                                   (cells)  (cells)      (cells)          (um2)        (um2)
=================================  =======  ===========  =======  ======  ===========  =========
Lane                                27,000       29,317   34,441  10,324      5,107.7    6,401.9
Top                                 18,000       33,969   52,630  16,148      6,536.1    9,272.1
Engine, top and four lanes         126,000      151,237  190,394  57,444     26,966.9   34,879.7
Top, release 1.3 (ECO, r32)         18,000       35,086   48,496  17,172      6,898.4    9,408.7
Engine, release 1.3 (r32)          126,000      152,354  186,260  58,468     27,329.2   35,016.3
=================================  =======  ===========  =======  ======  ===========  =========

The routed counts include the cells that layout adds and that belong to no RTL
module. In the top they are listed below by the names that layout gives them,
beside releases 1.0 and 1.1, and the ECO's top of release 1.3 (runs r18,
r20, r26 and r32).

=====================================  ==========  ==========  ==========  ==========
Cells added in layout, top             r17         r20         r26         r32 (ECO)
=====================================  ==========  ==========  ==========  ==========
Clock tree buffers                            837       1,067       1,258       1,290
Hold buffers                                9,242       7,927       8,400       2,633
Repair buffers (``load_slew``,             25,061       6,210       6,695       7,191
``rebuffer``)
Port buffers                                1,712       2,329       2,329       2,329
=====================================  ==========  ==========  ==========  ==========

In release 1.0 layout more than doubled the top, mostly with the router's
crosstalk buffers near the lanes and the placer's own repeaters, which the
top no longer inserts (section 10.6 and r19). The scan swap puts a scan
flip-flop in place of every flip-flop (``SDFHx1`` at 0.3645 um2 for
``DFFHQNx1`` at 0.2916 um2). It adds no cell but a quarter to the flip-flop
area, 753 um2 in the lane and 1,177 um2 in the top.

2.3 Flip-flop FIFOs of the top
------------------------------

Every FIFO of the top is built from flip-flops. The depth that each needs
follows from its round trip, counted in registers, and from what its consumer
needs to sustain one beat per cycle. A credit port has six registers in its
loop: the sender's output register, the receiver's capture register, the FIFO
entry, the credit register, and the sender's credit capture register and
credit counter. A credit spent in cycle 0 can be spent again in cycle 6, so six
entries keep one beat per cycle flowing. The loop is two cycles longer than the
four-cycle turn-round of a registered valid and ready handshake, because the
receiver's capture and entry registers lie inside it.

The top's FIFOs are listed below with their depth in the RTL of release 1.4
and the depth derived from their loops. Flip-flops are given for each instance
and include pointers and capture registers. Release 1.2 and earlier hold 4
response buffer entries, 1,030 flip-flops a lane with the pointers.

================================  ====================================  =====  =====  =======  =====  ===============================================================
FIFO                              RTL file                              Width  Depth  Derived  Flops  Derivation
================================  ====================================  =====  =====  =======  =====  ===============================================================
Run write receive FIFO, one a     ``rtl/lane/smj_credit_fifo.v``           65      8        6    597  Credit loop of six registers. Once the lanes' beats are
lane (``u_write``)                                                                                    staggered, the packer takes one tuple per cycle
Result receive FIFO, one a lane   ``rtl/lane/smj_credit_fifo.v``           64      8        6    588  Credit loop of six registers. The output stage takes the
(``u_arb``)                                                                                           heads of all four FIFOs in one cycle
Response buffer, one a lane       ``rtl/top/smj_run_read_lane.v``         256      5        5  1,286  An entry turns in 19 cycles at the fabric's 12-cycle latency
(``u_read``)                                                                                          (request register 1, fabric 12, capture 1, entry 1, four words
                                                                                                      4), and a lane unpacks one beat every 4 cycles
Slot FIFO, one a lane             ``rtl/top/smj_run_write_lane.v``          9      8        6     81  Three runs a lane between opening and their last beat at 256
(``u_write``)                                                                                         tuples, plus three pushes while the full flag takes effect
Commit queue (``u_write``)        ``rtl/top/smj_run_write.v``              84      4        4    345  One entry a lane, because the four lanes close their runs in
                                                                                                      consecutive cycles and a commit waits while a trip runs
Run write output stage            ``rtl/top/smj_top_output_stage.v``      284      2        2    570  Output register, and one skid entry for the beat sent while the
(``u_write``)                                                                                         registered ``in_ready`` falls
Run read request output stage     ``rtl/top/smj_top_output_stage.v``       36      2        2     74  As the run write output stage
(``u_read``)
Result output stage (``u_arb``)   ``rtl/top/smj_top_output_stage.v``      260      2        2    522  As the run write output stage
================================  ====================================  =====  =====  =======  =====  ===============================================================

The FIFOs hold 10,500 of the top's 16,144 flip-flops (synthesis of commit
033acbe). The run write and result receive FIFOs are two entries deeper than
their loops. Their depth is the starting credit count of the lane's senders
(section 7), which is fixed in the hardened lane, so it can change only
together with the lane. The two spare entries of a run write FIFO also absorb
two of the three cycles by which the round-robin holds back the last of four
lanes that fill their packers in the same cycle, so that lane's sender pauses
once for one cycle rather than three. The slot FIFOs are two entries deeper
than the full-run case, and the spare entries serve shorter runs, of which a
lane holds more at a time.

The entries beyond the derivation are listed below as area. A flip-flop is
counted at 0.2916 um2 as synthesized and at 0.3645 um2 as a scan flip-flop, and
each entry of a receive FIFO also has its own clock gate. The read multiplexers
would shrink as well and are not counted.

=========================  =======  ===========  ===========  ============
FIFO                       Entries  Flip-flops   Synthesized  Scan, routed
                                                 (um2)        (um2)
=========================  =======  ===========  ===========  ============
Run write receive FIFOs      4 x 2          520        153.7         191.6
Result receive FIFOs         4 x 2          512        151.4         188.7
Slot FIFOs                   4 x 2           72         21.0          26.2
Total                           24        1,104        326.1         406.5
=========================  =======  ===========  ===========  ============

The total is 3.6% of the top's routed cell area (11,243.9 um2, r17).

The response buffer holds its derived 5 entries, so at the 12-cycle latency
bound a lane streams an older run at one tuple per cycle. The 4 entries of
release 1.2 streamed it at 16 tuples in 19 cycles, which the testbench measures
as 0.842 (run r28). The derivation counts one lane. When four lanes stream at
the bound they fill the response port, and a lane that opens a fetch holds it
for up to 5 beats, so a streaming lane can idle for up to 4 cycles at each
fetch that another lane opens (doc/design_review.rst, E2).

The commit queue holds its derived 4 entries. At four tuples a cycle the run
write port must carry a beat in every cycle, so any cycle in which no beat is
granted is lost for good. The four lanes send their last beats in consecutive
cycles, and each last beat needs a free entry when it is granted.

The lane's own receive FIFOs sit on the same loops. The ``old_`` FIFO needs 6.
The ``in_`` FIFO needs 7, because the distributor's credit counter uses a
returned credit in the cycle after its capture, a loop of five, and decides
``tin_ready`` two cycles ahead with three credits in hand. The top holds no
other FIFO. The ingest has no buffer beyond the beat capture register and each
lane's held tuple and output register. The clock crossings carry held data
under a synchronized request and acknowledge, and the two pass-through stages
have no flow control.

3. Memories
===========

The engine holds 26 macros from the installed ASAP7 memory set, five in each
lane and six in the top. Sizes are taken from the macros' LEF views. The macro
itself is the instance ``u_mem`` inside each wrapper of ``rtl/common``.

==========================  =====  ======================  ============  =============================================
Wrapper instance            Level  Macro                   Size (um)     Purpose
==========================  =====  ======================  ============  =============================================
``u_sort.u_cell6.u_buf``    lane   ``fakeregfile_64x64``   8.36 x 28.0   Stage buffer of merge cell 6 (input runs of
                                                                         32)
``u_sort.u_cell7.u_buf``    lane   ``fakeregfile_64x64``   8.36 x 28.0   Stage buffer of merge cell 7 (input runs of
                                                                         64)
``u_sort.u_cell8.u_buf``    lane   ``fakeregfile_128x64``  8.36 x 33.6   Stage buffer of merge cell 8 (input runs of
                                                                         128)
``u_store.u_bank0``         lane   ``fakeram_256x64``      16.72 x 42.0  Run store bank 0
``u_store.u_bank1``         lane   ``fakeram_256x64``      16.72 x 42.0  Run store bank 1
``u_sched.u_bitmap0``       top    ``fakeram_256x64``      16.72 x 42.0  Completion bitmap, columns 0 to 63
``u_sched.u_bitmap1``       top    ``fakeram_256x64``      16.72 x 42.0  Completion bitmap, columns 64 to 127
``u_sched.u_bitmap2``       top    ``fakeram_256x64``      16.72 x 42.0  Completion bitmap, columns 128 to 191
``u_sched.u_bitmap3``       top    ``fakeram_256x64``      16.72 x 42.0  Completion bitmap, columns 192 to 255
``u_sched.u_dir_range``     top    ``fakeram_256x64``      16.72 x 42.0  Run directory, minimum and maximum key of
                                                                         each run
``u_sched.u_dir_meta``      top    ``fakeram_256x64``      16.72 x 42.0  Run directory, fabric slot, tuple count,
                                                                         side and lane of each run
==========================  =====  ======================  ============  =============================================

In the top netlist the lane macros appear under each lane, for example
``u_lane2.u_sort.u_cell8.u_buf.u_mem``.

The memory release in use withdraws the 256x256 single-port shape
(``fakeram7_256x256``), which was first planned for the completion bitmap. The
bitmap is therefore split into the four 256x64 column banks above. The flow
builds its memory list from the installed kit at run time and leaves that shape
out, and a check fails if any netlist names it.

Merge cells 1 to 5 (input runs of 1 to 16) keep their buffers in flip-flops. A
merge cell with input runs of length L needs about L+1 entries in steady state,
because each cycle frees one entry as it receives one, and its two head
registers hold two more tuples. Cell 6 splits its 64 entries into one fixed
queue for each input run. Cells 7 and 8 share one memory of L entries between
the two input runs. A free-entry FIFO in flip-flops, filled at reset, gives
each write its address and takes back each entry that is read. Input bubbles,
stalls and partial runs therefore lose no entry. A next-entry list in
flip-flops keeps the order of each run, and the input stalls when no entry is
free.

Each macro clock pin has a clock gate of its own in the wrapper, enabled by
the access enable of its port: ``u_gate`` by ``enable`` in front of the
single-port ``clk``, and ``u_write_gate`` by ``write`` and ``u_read_gate`` by
``read`` in front of the two-port ``wclk`` and ``rclk``. The Liberty views
state a clock energy for every edge with no condition, 2.15 mW a pin at
800 MHz whether or not the macro is accessed, while the band's memories are
enabled in 1 to 2% of the workload's cycles and the lane's in 13 to 25%
(run r21). A cycle without the enable leaves the words and the read data as
they were, with or without the edge, so the gates change no output or
register of the design on any cycle. Each gate's test enable is ``scan_en``,
as for every clock gate (section 6.4): in ``shift`` the memories are clocked
every cycle as before, and their contents take no part in a scan test. The
memories thus sit behind gates on leaves of the register tree. After the
tree each macro pin lies 8 to 15 ps after the registers' mean arrival in the
lane and within 7 ps of it in the top (run r26).

The kit ships no usable simulation model for the two-port shapes, and the
testbench uses models written from their Liberty pins. Each macro has a single
Liberty view, characterized at the typical corner, which the flow uses at all
corners.

4. Runs, directory and the pair loop
====================================

4.1 Runs
--------

Slot k of each ingest beat goes to lane k, and each lane has at most one open
run. A change of ``tin_side`` closes all open runs before the beat is placed,
and a run thus holds one relation only. A run that reaches 256 tuples is
closed, and ``tin_last`` closes the open runs and ends the job's input. The
exact order of these rules is given in doc/interface.rst, section 4.

Each run has two numbers. The fabric slot (0 to 255) is reserved by the
distributor when the run opens and sets the run's fabric address ``RUN_BASE +
slot * 2048 + beat * 32``. The run ID (0 to 255) is assigned when the fabric
accepts the run's last beat, which commits the run. Run IDs are therefore in
commit order. At commit the scheduler writes the run's key range and metadata
into the directory, clears the run's bitmap row, and sets the run's valid and
side bits, which are kept in flip-flops.

A job holds at most 256 runs. Overflow is declared only when a beat needs more
new runs than slots remain. Every open run is then closed, and that beat and
all later beats up to and including the one with ``tin_last`` are accepted and
discarded. The job ends normally, and TUPLES reports only the tuples placed in
runs. A job of 65,536 tuples in full runs therefore never overflows.

4.2 Directory and completion bitmap
-----------------------------------

A lane asks for its next pair only after its fresh run j has committed. The
candidates for j are the runs i with ``valid[i]``, ``side[i] != side[j]`` and
``i < j``. Every pair is thus offered exactly once, to the lane of whichever
run committed later. Row j of the bitmap records which candidates are done,
whether joined or skipped. The fabric must return the data of all write beats
that it accepted before it accepted a read request. An older run can therefore
be read as soon as it has committed.

The fresh-run table holds, for each lane and each run store bank, the committed
run's ID, side and key range, written at commit. A lane can hold two committed
runs, one being joined and one waiting, so its request names the bank.

Run IDs start at 0 in every job, and a lane asks only after its own run has
committed, so every run below j has committed in the same job and ``valid[i]``
equals ``i < j``. The scheduler therefore keeps the side bits in flip-flops but
no valid bits, which saves about 1,300 cells.

4.3 Pair loop
-------------

The pair loop takes a lane request to an issued pair in six cycles when no
other request or commit competes, against the specification's bound of seven.
Its edges, counted from the lane's request register, are listed below.

====  =========================================================================
Edge  Action
====  =========================================================================
1     The top's request register captures the request. The arbiter picks one
      lane and drives row j to the four bitmap banks.
2     The banks are read. Each 64-bit word is masked with the candidate mask
      and searched for its first zero.
3     The per-bank results are registered and combined into candidate i, which
      addresses both directory macros.
4     The directory is read. The candidate's key range is compared with the
      fresh run's range from the fresh-run table.
5     The decision is registered. An overlap issues the pair to the lane and
      the read adapter and sets bit (j, i).
6     The lane's grant register holds the pair.
====  =========================================================================

A candidate whose range does not overlap is skipped without a new bitmap read.
Its bit is set in the registered row and the search repeats from edge 3, so
each skipped pair costs three cycles rather than a full trip. The changed bank
words are written back when the trip ends. When no candidate remains the grant
carries ``none`` and the lane frees its run store bank.

The scheduler serves one request at a time, so no trip reads a row that
another trip has not yet written back. Requests that meet are served in
round-robin order, and a commit that arrives during a trip waits for its
write-back and then goes ahead of the next trip.

5. Merge-join unit
==================

The older run arrives from the fabric as a stream that cannot be read twice, so
the merge-join unit holds its current equal-key group (up to ``GROUP_DEPTH``
record IDs and one key) in flip-flops. It then reads the fresh run's tuples of
that key from the run store and pairs each with all buffered IDs, one pair per
cycle. Two group buffers are used in turn, with one tuple of look-ahead on both
runs, and the next group loads while the current one emits. A group of any size
up to ``GROUP_DEPTH`` therefore joins at one pair per cycle.

An older group larger than ``GROUP_DEPTH`` is taken in chunks of
``GROUP_DEPTH``, and the fresh run's group is read again from the run store for
each chunk. Any group size gives the correct pairs, at a lower rate.

6. Clocks, resets and modes
===========================

6.1 Clocks
----------

The clock, reset and mode names are fixed, because the locked limits use them.
The clocks are listed below.

============  =========  ==================================================
Clock         Frequency  Domain
============  =========  ==================================================
``core_clk``  800 MHz    Lanes, adapters, scheduler, arbiter, distributor
``fab_clk``   1.0 GHz    Pass-through pipeline only
``reg_clk``   100 MHz    Register port and its registers
============  =========  ==================================================

The three clocks are asynchronous to each other. Only ``core_clk`` and
``reg_clk`` exchange signals, and ``fab_clk`` logic exchanges nothing with the
other domains.

6.2 Crossings
-------------

A START crosses to the core as a four-phase request level with an
acknowledge. The core starts a job only on the rising edge of the synchronized
level. KEY_FORMAT and RUN_BASE are copied into hold registers on the
``reg_clk`` side when START is written, and they stay unchanged while the level
is high. The core captures them on the rising edge, which makes the
configuration a qualified crossing. A later register write therefore
cannot change a running job.

The job number is a 4-bit counter in the core. It is incremented at every start
and cleared only by the power-on reset ``por_n``, not by a domain reset. The
read request and response tags carry the lane and a copy of the job number
taken at the job's start, and the run read adapter discards any response of
another job or of a lane with no beat outstanding.

The tag alone cannot tell an aborted job's data from the next job's, because
the job number comes round every 16 starts and ``por_n`` clears it. The run
read adapter therefore counts the beats that the fabric owes, adding each
transferred request's beats and taking off each accepted beat, from registered
copies of the two handshakes. At a core reset the count of stale beats is
loaded with the beats then owed, and the adapter drops that many beats before
it takes any, which is sound because the fabric answers requests in the order
it accepted them. Neither count is cleared by ``core_rst_n`` or ``por_n``. Only
power-up clears them, which the top detects as ``por_n``, ``core_rst_n`` and
``reg_rst_n`` low together, with ``reg_rst_n`` taken through a two-flop
synchronizer on ``core_clk``. The other two pass through three flops, and
``reg_rst_n`` is asynchronous to ``core_clk``, so a ``reg_rst_n`` that falls
less than two ``core_clk`` cycles after ``por_n`` and ``core_rst_n`` rise may
also be taken as power-up. Data that the fabric returns for an aborted job
can thus never be taken by a later job, whatever its latency, unless the
fabric still owes data at such a power-up. The counts are
8 bits wide, and requests wait while 240 beats or more are owed, which only a
dozen aborted jobs whose data the fabric still holds can reach. New requests
are not held back while stale beats are owed, because a fabric may return old
data only once it sees a new request.

The status and counter registers on the ``reg_clk`` side hold a snapshot of the
core's state, renewed continuously through a request and acknowledge handshake.

6.3 Resets
----------

Each domain has its own active-low reset port (``core_rst_n``, ``fab_rst_n``,
``reg_rst_n``), and ``por_n`` clears the job counter. Every reset pin passes
through a two-flop synchronizer on its domain's clock for assertion as well as
release (``core_clk`` for ``por_n``, and ``reg_rst_n`` also on ``core_clk`` for
the power-up detection), and all other registers reset
synchronously, which lets each functional flop take a mux-D scan cell.

Each domain's handshake outputs (``tin_ready``, ``rw_valid``, ``rr_req_valid``,
``rr_rsp_ready``, ``pair_valid``, ``csr_ack``, ``pe_valid``) fall from their
registers one cycle before the logic behind them is reset, and are held clear
until the logic is released. No handshake completes on the edge that resets the logic,
and the neighbors see only registered edges. A reset must be held low for at
least four cycles of its domain's clock while that clock runs.

The effect of a reset of one domain alone is listed below.

==============  ==============================================================
Reset           Effect
==============  ==============================================================
``core_rst_n``  The running job is aborted, and all tuples, runs and pairs in
                the core are dropped. The start detector loads the synchronized
                request level instead of clearing it, so the release starts no
                job, and a START written during the reset is dropped. The
                register port reports ABORTED. The job counter keeps its value.
``reg_rst_n``   All registers return to their reset values. The request level is
                cleared, and a falling level never starts a job. A running job
                finishes with the configuration it captured.
``fab_rst_n``   The two valid bits of the pass-through are cleared.
``por_n``       The job counter is cleared. A running job goes on to its end,
                since its read tags keep the number taken at its start. At
                power-up it is asserted together with the three domain resets,
                and with ``core_rst_n`` and ``reg_rst_n`` it clears the count of
                read beats owed (section 6.2). A ``reg_rst_n`` that falls less
                than two ``core_clk`` cycles after ``por_n`` and ``core_rst_n``
                rise may clear it too.
==============  ==============================================================

6.4 Modes and scan
------------------

The modes are ``func`` and ``shift``. In ``shift`` all three clocks run at
100 MHz, ``scan_en`` is high, and ``test_mode`` bypasses the reset
synchronizers and forces all clock gates on. Each clock gate is an ASAP7 ICG
cell behind the wrapper ``smj_clock_gate``, with its test enable on
``scan_en``, the gates of the memory clocks (section 3) included. The reset crossings are listed for ``func``, and ``shift`` has its
own entry, because the bypass takes the raw reset pin to all flops.

Scan chains hold one clock domain each, none ends on a synchronizer's first
stage, and each holds at most about 1,200 flops. Every chain ends on a flop
that the reset sets, because ``scan_out`` must be known in ``func`` once the
reset has been applied. A flop without a reset, one that holds its value or
one behind a clock gate can keep a value taken before the reset (an unknown
memory word in simulation) until it is next loaded. The lane has 9 chains, since
8 would hold 1,291 flops each (section 12). The top adds 16 of its own (14 on
``core_clk``, 1 on ``fab_clk`` and 1 on ``reg_clk``), 52 in all. Their numbering is given in
doc/interface.rst, section 13.

7. Ports
========

All ports of the top are registered inside the engine, and no input reaches an
output without a register. The top's port groups are summarized below, and
their budgets are given in section 10.2. Pins, widths and protocol rules are
given in doc/interface.rst, sections 2 to 12.

==========  =====  ========================  ==========
Prefix      Edge   Function                  Clock
==========  =====  ========================  ==========
``rw_``     north  Run write                 core_clk
``rr_``     north  Run read                  core_clk
``tin_``    south  Tuple ingest              core_clk
``pair_``   south  Result pairs              core_clk
``csr_``    south  Register port             reg_clk
``pw_``     west   Neighbor bus in           fab_clk
``pe_``     east   Neighbor bus out          fab_clk
==========  =====  ========================  ==========

The clock, reset (including ``por_n``), scan and test pins complete the list.
The fabric returns the first beat of a read at most 12 ``core_clk`` cycles
after it accepts the request. The run read adapter gives each lane a response
buffer of 5 beats (4 in release 1.2) and requests no more beats than that
buffer has free.
``rr_rsp_ready`` therefore stays high while the engine is out of reset. A
longer latency lowers the join rate but never the result.

The lane's ports all lie on one edge and use the prefixes ``in_`` (tuples from
the distributor), ``run_`` (sorted run out), ``preq_`` and ``pgnt_`` (pair
request and grant), ``old_`` (older run in), ``res_`` (pairs out), ``cfg_`` and
``stat_``. The data ports carry valid with a registered credit return, and the
sender starts with 8 credits, the depth of the receive FIFO. ``preq_`` is a
one-cycle request. The lane's ports are listed in doc/interface.rst,
section 14.

8. Floorplan
============

8.1 Arrangement
---------------

The die is a rectangle of about 1.3:1, long side east-west. The lanes stand in
two rows of two, and a band between the rows runs east-west and holds all top
logic, the six scheduler macros and the pass-through bus. Each lane's pin edge
faces the band. The lanes are placed as listed below, which turns the join-side
pins of all four toward the die's centre.

============  ==========  ===========
Instance      Position    Orientation
============  ==========  ===========
``u_lane0``   north-west  R0
``u_lane1``   north-east  MY
``u_lane2``   south-west  MX
``u_lane3``   south-east  R180
============  ==========  ===========

Inside the lane the data flows west to east. The ingest pins, the normalizer
and merge cells 1 to 5 lie at the west end, the three stage buffers in the
middle, and the two run store banks at the east end with the merge-join unit
between them, close to the join-side pins. Each macro's pin edge faces the
logic that uses it.

In the band the four bitmap banks and the two directory macros form a row at
the centre, in facing pairs around the find-first-zero logic. The read and
write adapters sit beside the scheduler, and the distributor and arbiter lie
toward the south pins. Because the macros block M1 to M4, the pass-through bus
has a separate corridor along the band's south side, which holds no macro. Its
registers sit at the corridor's west and east ends.

North pins (``rw_``, ``rr_``) and south pins (``tin_``, ``pair_``, ``csr_``)
reach the band on M7 over the lanes, and the south lanes' pins cross the
corridor on M5 and M7. The ``pw_`` and ``pe_`` pins are spread over the band's
whole height on M4 and M6.

8.2 Sizes and margins
---------------------

All sizes in this section are estimates from the planned cell counts. The first
synthesis replaces the lane outline, and the die is fixed at RTL freeze.

The lane area is derived from the starting utilization of 54%, taken over the
area left free by the macros. The lane's 27,000 planned cells are taken at an
assumed average of 0.195 um2 each, because the lane is rich in scan flops. The
figures are listed below.

=====================================================  ==============
Item                                                   Area (um2)
=====================================================  ==============
Standard cells, 27,000 x 0.195 (*estimate*)            5,265
Placement area at 54% utilization                      9,750
Two ``fakeram_256x64``, 16.72 x 42.0 each              1,404
Two ``fakeregfile_64x64``, 8.36 x 28.0 each            468
One ``fakeregfile_128x64``, 8.36 x 33.6                281
Lane total                                             11,903
Lane outline, 150 x 80 um                              12,000
=====================================================  ==============

The 80 um height holds the 42 um run store banks with room for their halos and
the logic around them.

The plain channel between the west and east lane of a row is 10 um, against the
specification's limit of 12 um. It carries no signal, because all lane pins
face the band, and it only keeps the two lanes' halos apart.

The band is 74 um high. The scheduler's 256x64 macros are 42 um tall and
need a halo of 6 um above and below, which takes 54 um. The remaining 20 um
form the pass-through corridor. Its 513 wires (``pw_data``, ``pw_valid``) run
east-west on M4 and M6, which have horizontal pitches of 0.048 um and 0.064 um.
That gives 20.8 + 15.6 = 36.4 tracks per um, and at 75% of the tracks the bus
needs 513 / 27.3 = about 19 um. The bus's pins cannot stay inside the corridor,
because at two-track spacing 20 um holds only 208 pins on M4 and 156 on M6,
which is why they are spread over the band's 74 um.

A port strip of 6 um at the north and south edges holds the port buffers. A
margin of 5 um is left at the west and east edges, where the pass-through pins
enter. The die is then:

* width: 5 + 150 + 10 + 150 + 5 = 320 um,
* height: 6 + 80 + 74 + 80 + 6 = 246 um,

which is a ratio of 1.30:1.

The first synthesis replaced these estimates (runs r02 and r04). The lane's
5,098 um2 of cells at 54% of the area the macros leave free, plus 2,154 um2 of
macros, give a core of 147.85 x 78.84 um and an outline of 150.01 x 81.00 um.
With the same channel, band and strips, rounded to whole rows and sites, the
die is 320.166 x 248.670 um (1.29:1) and the channel 10.03 um.

Routing the top showed the corridor one track short under the directory
memory, where the search logic was placed on top of the bus (run r11). The
corridor was therefore widened to 21 um, with a placement keep-out under
``u_dir_range``. Once the scheduler memories' clocks had been moved to leaves
without a clock gate, the corridor and the channel of the first bitmap pair
were again one track short in one to three gcells (run r13). The corridor is
now 22 um, which makes the band 76.14 um and the die 320.166 x 250.560 um.


9. Power grid
=============

Lanes route on M1 to M6 and carry their supply pins on M6. The top routes on
M1 to M7, with M7 straps over the lanes dropping onto the lanes' M6 straps, and
an M8 and M9 mesh that carries only power. Power enters at the chip's bump
array, at a 40 um pitch for each rail in both directions. Each bump is
modelled as feed points 2 um apart along the M9 strap under it, over the
length of its pad (16 um), because M9 is thin and one point would carry the
bump's whole current through one spot of it.

Because M8 and M9 carry no signal, their straps are 2 um wide, the widest that
the rules allow, and stand close together. Their sizes are listed below.

=====  ==========  ======================  ======================================
Layer  Width (um)  Pitch of one rail (um)  Purpose
=====  ==========  ======================  ======================================
M7     0.544       10.8                    Drops onto the lanes' M6 pins and the
                                           band's M6 straps
M8     2.0         10                      Spreads the current east-west
M9     2.0         20                      Block supply pins, fed at every other
                                           strap by the bumps
=====  ==========  ======================  ======================================

With 1.6 um straps 20 um (M8) and 40 um (M9) apart, the top dropped 8.9% on
VDD and 4.6% on VSS at sign-off (run r14).

The specification's limit of 3% static drop per rail is shared between the
levels, because their drops add. The lane, which is fed over its own M6 pins at
short distances, gets 0.5%. The top carries the whole engine's current from the
bumps through M9, M8 and M7, and gets 2.5%. A lane share of 1.0% would leave
the top 2.0%, which is too little at a 40 um bump pitch.

For the drop analysis the specification gives 3 mW for each 256x64 macro and 2
mW for each two-port macro. This is added to the power that the macros' Liberty
gives for their clock pins. The lane's grid is sized for the sums listed below,
which are estimates because the Liberty views are typical-only.

======================  ==================  ==============  ===============
Macro                   Specification (mW)  Liberty (mW)    Total (mW)
======================  ==================  ==============  ===============
``fakeram_256x64``      3.0                 about 2.3       about 5.3
``fakeregfile_64x64``   2.0                 about 4.4       about 6.4
``fakeregfile_128x64``  2.0                 about 4.4       about 6.4
======================  ==================  ==============  ===============

The two-port macros draw more from the Liberty than the single-port ones,
because their read and write clocks both run every cycle. Since release 1.2
each clock pin runs only in the cycles in which its port is enabled
(section 3). On the workload the lane's eight clock pins then draw 3.91 mW
instead of 17.21 mW, and the band's six 0.17 mW instead of 12.91 mW, as run
r21 predicted (*estimate*, run r26). The grid keeps the sizes above, which hold
for a workload that enables every memory in every cycle.

10. Timing
==========

10.1 Corners and targets
------------------------

Setup is signed off at SS (0.63 V, 100 C) with 5% OCV, and hold at SS and FF.
Setup uncertainty is 38 ps on ``core_clk``, 30 ps on ``fab_clk`` and 300 ps on
``reg_clk``, and hold uncertainty is 8 ps. At most 28% of the cells may be
SLVT, and LVT is unrestricted.

10.2 Port budgets
-----------------

A budget is the part of the period that the engine may use between the pin and
its register, and the rest of the period belongs to the outside. The top's
budgets and the outside's shares are listed below.

==================  ==========  ======  ==============
Ports               Period      Engine  Outside
==================  ==========  ======  ==============
``rw_``, ``rr_``    1250 ps     560 ps  690 ps
``tin_``            1250 ps     500 ps  750 ps
``pair_``           1250 ps     625 ps  625 ps
``csr_``            10 ns       5 ns    5 ns
``pw_``, ``pe_``    1000 ps     400 ps  600 ps
==================  ==========  ======  ==============

10.3 Lane and top split
-----------------------

A path across the lane boundary runs from a port register in one level to a
port register in the other, within one ``core_clk`` period. The period is split
as listed below (*estimate*). These budgets are not part of the locked limits,
and the project's flat timing script checks the whole path across both levels.

===================================================  ==============
Side                                                 Budget
===================================================  ==============
Lane, between its pin and its port register          500 ps (40%)
Top, between the lane pin and the top's register     750 ps (60%)
Lane, between a scan pin and its chain's end         250 ps (20%)
===================================================  ==============

A lane's scan pin is one end of a path to or from a top scan port, whose own
budget in ``func`` (the outside takes 60%) covers both levels, so the lane
keeps half of the 500 ps that are left and the top the other half for its
wire across the die. With 40% such a path missed the crosstalk bound of
section 10.6 by 8 ps (run r22).

The lane's share covers its own port register and the wire to the pin. The
top's share covers its register, the boundary wire in the band (across the
corridor for the south lanes), and the clock skew between the lane's own tree
and the top's. The lane's constraints take the top's share as the external
delay, with a least delay of 0, so the lane's hold at its pins does not depend
on the top.

10.4 Crossings and critical paths
---------------------------------

Each crossing between ``core_clk`` and ``reg_clk`` is bounded by
``set_max_delay -ignore_clock_latency`` at one ``core_clk`` period (1250,
because the ASAP7 constraints are in ps) together with ``set_false_path
-hold``, each with its reason. The timer has no ``-datapath_only``.

The expected critical paths are the following:

* the lane's merge comparators fed from two-port read data, with a macro
  clock-to-output of about 240 ps including the 10% derate of a typical-only
  view (*estimate*), followed by a 32-bit compare and the next read address,
* the bitmap funnel from four macros into the find-first-zero,
* the pass-through's 290 um crossing of the die in one ``fab_clk`` cycle.

The pair loop's six cycles (section 4.3) leave one cycle of margin against the
specification's seven.

10.5 Repair margins and the ECO stage
-------------------------------------

The lane repairs hold to 15 ps past zero on estimated wires after the tree and
on global routes. The top repairs hold once, on global routes, to 10 ps past
zero (section 10.6). After routing, the ECO stage (flow/eco.tcl) extracts the
routed database, times both modes at SS and FF, and repairs only what lies
below the margins listed below, with unchanged cells locked and an incremental
route. It reads the extracted coupling capacitance at twice its value at SS,
where setup is judged, and at none at FF, where hold binds (the crosstalk
bound of section 10.6), and the top reads the lanes' views of the same bound.
A pass repairs, routes the changed nets and extracts again, and a second pass
takes what the estimated wires of new buffers left below the margins. It fails
when any slack stays negative with coupling at its value, or any slew,
capacitance or fanout limit is broken after it.

=====  ======  =====  ===========================================================
Level  Setup   Hold   Reason
=====  ======  =====  ===========================================================
Lane   0 ps    6 ps   Hold inside a block can read 4 to 6 ps worse in flat timing
                      than in the block alone. The flow's extraction reads the
                      lane's hold within 0.2 ps of sign-off, so no further
                      allowance is needed.
Top    45 ps   3 ps   The flow reads the top's hold as flat timing does, so only
                      a guard is kept for what the flow does not time (the TT
                      corner, and wires that the ECO's own route moves). Flat
                      timing counts the port budgets from the mean arrival of
                      the lanes' registers too, and an output port that the
                      ECO left at +31.3 ps read -1.6 ps in flat timing under
                      the bound (run r29), so setup keeps 45 ps.
=====  ======  =====  ===========================================================

The top runs the stage three times, in the rounds of section 10.7.

Setup needs no margin at the coupling's value, because the flow reads setup
10 to 15 ps lower than sign-off at both levels (runs r15 and r17). Its repair path was exercised on
the routed lane of r14 with the hold margin forced to 15 ps and 25 ps (r15).

10.6 Repair by stage
--------------------

Each repair of the top answers a limit that sign-off checks or a slack, and
nothing else. The stages and what they repair are listed below.

================  ==============================================================
Stage             Repair
================  ==============================================================
Global placement  Nets are weighted by timing. The netlist is left alone, with no
                  buffering and no sizing.
Detailed          A buffer at each port, then slew and capacitance to the
placement         libraries' limits and the lane views' pin limits, with no
                  margin, then setup with pins and logic kept.
Clock tree        The tree, from buffers of four sizes, then slew, capacitance
                  and setup with propagated clocks. Hold is not repaired here.
Global route      Slew, capacitance and setup on global routes, then hold to
                  10 ps with the kit's delay cells allowed.
Hold cells        Hold cells that no corner, mode or coupling needs are taken
                  out of the routed top (section 10.7).
ECO               Three rounds: setup below 45 ps on extracted wires with
                  coupling counted twice, and hold below 3 ps with coupling at
                  its value, at none, and on sign-off's parasitics.
================  ==============================================================

The router can also buffer nets that run into or over a hardened block
against crosstalk. The top turns this off, from detailed placement on. In
release 1.0 it put 15,978 buffers into 14,631 nets in the route stage, and
only 5,281 of those that remained sat on nets that end at a lane pin or run
over a lane (run r18). Sign-off grounds every coupling capacitor at its
extracted value. The crosstalk is bounded instead: flat timing of both levels
(make flat-coupling) counts every coupling capacitor of both levels' final
parasitics at twice its value for setup at SS and at none for hold at SS and
FF, in both modes, and must find no negative slack. On the layouts of
release 1.1 it found 7 setup endpoints down to -32.2 ps and 5 hold endpoints
down to -5.8 ps, all in the top: port paths of the ingest and result streams
whose wires run 81 to 91 um on M7 beside other stream wires with 63 to 82% of
their capacitance as coupling, driven by small buffers (run r22). Coupling is
43% of the top's extracted capacitance and 16% of the lane's, and the four
256-bit streams carry 42 to 48% each, against 21% on the pass-through bus.
Since release 1.2 the ECO repairs to the bound (section 10.5), which sizes and
buffers the drivers of those wires, and the lane's scan pins keep 20% of the
period (section 10.3). The bound counts every neighbour at its worst at
once, with no timing windows, so it is pessimistic; it leaves out the
coupling between the top's wires over a lane and the lane's own wires, which
neither level's parasitics hold, and it scales clock nets as well. In the run
of record r33 the bound reads +36.5 ps setup at SS and +13.8 ps and +4.3 ps
hold at SS and FF, after the top's ECO rounds repaired the long port wires to
their setup margin of 45 ps (sections 10.5 and 10.7).

The placer's own buffering made 11,499 repeaters on estimated wires in
release 1.0, of which the later repairs removed a third. Buffering waits for
detailed placement, where the repair has legal places and the same limits.
The lane's placement leaves its netlist alone in the same way, which changed
its power by less than 0.01 mW and its routed cell area by -33 um2 (run r19).

Hold is repaired once, on global routes, because wires there are near the
final ones. The margin is derived from the sign-off corners. Global routes
read the FF hold of the top 3.7 ps better than sign-off in the run of record
of release 1.0, and up to 6.5 ps better than the flow's extraction in runs r19
and r20. Adding the ECO stage's 3 ps gives 9.5 ps, taken as 10 ps. Most of the top's
hold need is inherent. At the ``pw_`` inputs the least input delay of 0 counts
from the registers' mean clock arrival, while the capture clock comes later by
the 5% derate on its whole latency and the 8 ps uncertainty. At scan links
the need is the spread of the tree's own leaves (27 to 33 ps on ``core_clk``).
A tree built to a 20 ps bound with no skew spent on setup needed 44% more hold
cells (run r19), so the tree's settings stay as in release 1.0.

10.7 Hold cells and the top's timing rounds
-------------------------------------------

The repair on global routes pads hold to 10 ps on estimated wires, and most
padded endpoints read far more once the routes are extracted. Stage prune
(flow/top_prune.tcl) extracts the routed top and times each chain of hold
cells, a run of hold cells each of which drives only the next, at SS and FF
in both modes, with coupling at its value and at none
(flow/eco_hold_cells.tcl). A chain is shortened, largest cells first, while
its endpoint keeps 5 ps, the ECO margin of 3 ps and 2 ps for the wire and
load that a removed cell leaves behind. Chains fed by an input port are kept
whole, because their budgets move with the clock's mean arrival. The loads of
a removed cell join its input's net, and the changed nets are routed again.

The ECO's three rounds then repair with flow/eco.tcl on the top's settings,
with the margins below. The first two time on the router's own extraction.
The third, eco_rc (flow/eco_rc.tcl), times on OpenROAD's extraction of the
round's DEF (flow/extract_rc.tcl), which gives the same parasitics as
sign-off. The router's extraction reads about 6% more capacitance, and on
one layout five scan links that it timed at +3.1 ps of hold at FF read +0.3
to +0.5 ps at sign-off (run r31).

========  =======  ====  ============  =============================================
Round     Setup    Hold  Coupling      Reason
                         (SS, FF)
========  =======  ====  ============  =============================================
eco       45 ps    3 ps  2.0, 1.0      Setup within the crosstalk bound, and hold at
                                       FF as sign-off extracts
eco_hold  45 ps    3 ps  2.0, 0.0      The crosstalk bound: hold at FF with no
                                       coupling, and setup and limits at SS with
                                       coupling doubled. Judged at SS with coupling
                                       at its value, one round left a port path
                                       that read -67 ps in flat timing (run r29)
eco_rc    45 ps    3 ps  1.0, 1.0      Both margins as sign-off reads them, on its
                                       parasitics with coupling at its value
========  =======  ====  ============  =============================================

11. Figures measured by the testbench
=====================================

The top testbench prints the figures listed below. It observes only the
engine's ports, so it reads the pair loop figure from the LOOP_MAX register,
which the lanes measure. The peak figures are held as goals by the locked
limits. The sustained figures are the project's own targets, because a peak
over 64 cycles can pass a sorter that cannot sustain one tuple per cycle.

==============================  ==============================================  ============  ================================
Figure                          Definition                                      Bound         Goal in the locked limits
==============================  ==============================================  ============  ================================
``ingest_peak_per_cycle``       Largest number of tuples accepted in any        at least 4.0  ``bench_ingest_peak_per_cycle``
                                64-cycle window of the workload, divided by 64
``result_peak_per_cycle``       Largest number of pairs delivered in any        at least 4.0  ``bench_result_peak_per_cycle``
                                64-cycle window of the workload, divided by 64
``ingest_sustained_per_cycle``  Tuples accepted per cycle, averaged over        at least 4.0  none
                                consecutive full runs after the sorters'
                                buffers have filled
``result_sustained_per_cycle``  Pairs delivered per cycle, averaged over        at least 4.0  none
                                consecutive full groups after the buffers
                                have filled
``pair_issue_cycles``           LOOP_MAX after a job whose requests meet no     at most 7     ``bench_max_pair_issue_cycles``
                                other request, commit or skip
``old_stream_per_cycle``        Tuples (four a beat) that the run read port     at least 1.0  none. A goal of the ECO's own
                                returns to a lane that streams an older run,    (ECO)         configuration
                                from a fetch's first response beat to its
                                run's last beat, summed over the fetches, the
                                lowest of the four lanes. Measured in the
                                stale run at a read latency of 12 with every
                                port ready, on a job of distinct keys
==============================  ==============================================  ============  ================================

The request to grant time is counted as defined in doc/interface.rst,
section 14.

12. RTL freeze
==============

The RTL is frozen from this version on, together with the outline that it
was placed and routed in. The outline follows from the specification's
starting utilization of 54% and its rectangle of about 1.3:1, as derived in
section 8.2 and listed below.

=============================  ===================================================  ========================
Item                           Derivation                                           Frozen value
=============================  ===================================================  ========================
Lane core                      5,098 um2 of cells at 54% of the area free of        147.85 x 78.84 um
                               macros, plus 2,154 um2 of macros (run r02)
Lane outline                   core with its margins, whole rows and sites          150.012 x 81.000 um
Die width                      5 + 150.012 + 10 + 150.012 + 5 + 0.096 um for the    320.166 um
                               lanes' pin tracks, up to whole sites
Die height                     6.21 + 81.0 + 76.14 + 81.0 + 6.21 um, whole rows     250.560 um
Aspect                         width over height, long side east-west               1.278:1
Plain channel between lanes    lane spacing in a row                                10.03 um
=============================  ===================================================  ========================

The lane core rests on the cell area of run r02. The cells and areas as built
are given in section 2.2.

The project's floorplan check holds both levels' placed dies to these
outlines, and the aspect of the top to between 1.25 and 1.35. From freeze on,
an RTL change needs a reason from a report, a review finding or a failing test,
which is recorded in runs/ or in doc/design_review.rst, and CI runs the
sign-off command's coverage check at both levels beside the testbench. The
layout runs of the first full pass (runs r08 to r13) called for no RTL
change.

One change of ports followed freeze. The chain report of run r03 showed the
lane's 10,324 flops in eight chains of 1,290 or 1,291 flops, above the plan's
limit of about 1,200. The lane therefore has nine chains (``scan_in[8:0]``,
about 1,148 flops each) and the top 52 scan ports, of which 0 to 35 pass
through the lanes. The logic, the outline and the other ports are unchanged,
and the change is recorded in run r15.

One change of logic followed freeze, for a failing test. The testbench run
``test=por`` asserts ``por_n`` alone in the middle of a job. The job counter was
also the job number in the read tags, so the clear made the read adapter drop
the job's own read data as another job's, and the job never ended. The read
tags now carry a copy of the number taken when the job starts, and ``por_n``
clears only the counter that JOB reads (``rtl/top/smj_core_ctrl.v``, run r15).

A third change followed for a report, in release 1.2. The sign-off power
report of release 1.1 left the top 0.67 mW over its power goal, and its
memory instances drew their Liberty clock power on every cycle, 17.2 mW of
each lane's 37.2 mW and 12.9 mW of the top's own (run r21). Each memory
wrapper now gates each macro clock pin by its port's enable (section 3). The
wrappers gain a ``scan_en`` input, which ``smj_run_store`` and
``smj_merge_cell_split`` pass down; the outline, the pins, the floorplan and
the grid are unchanged.

A fourth change followed in release 1.2, for a failing test. In the sign-off
gate-level simulation of run r23, one random start of the final top netlist
held the result port's valid register high with its keep bits at zero before
the first clock edge, and the port monitor fails that beat in every test.
The register resets synchronously, so ``pair_valid`` is now the register's
valid masked by the OR of ``pair_keep`` (``rtl/top/smj_result_arb.v``). After
reset every valid beat holds at least one pair, so the port is unchanged from
the first reset edge on.

Three changes of the top's logic followed in releases 1.3 and 1.4, each for a
report or a failing test. The response buffer holds its derived five entries,
for the stream figure of run r28. The commit queue holds its derived four,
for the sustained ingest of test=backlog, which lost a run write cycle at
every set of run ends. The run read adapter counts the beats that the fabric
owes across a core reset (section 6.2), for test=abort_por and
test=abort_wrap, in which a later job took an aborted job's read data. The
outline, the pins and the floorplan are unchanged, and the mends are
recorded in run r33.

The coverage holes left at freeze are
one branch of ``rtl/lane/smj_lane_reset.v`` and one case item of
``rtl/top/smj_sched.v``, listed in doc/testplan.rst.
