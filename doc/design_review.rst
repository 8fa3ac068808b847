.. ----------------------------------------------------------------------------
.. design_review.rst  Review findings against the plan and their fixes
.. ----------------------------------------------------------------------------

=========================
Dhahran-SMJ design review
=========================

The plan of the engine was reviewed before design work, and again together
with its interface specification. Each finding is a failing case worked through
the plan step by step. It is listed with its severity, the fix that doc/plan.rst
and doc/interface.rst now contain, and the testbench run or sign-off check that
covers it. Every later change of the architecture gets the same review, and its
findings are added to these tables.

A coverage entry names the run record in runs/ that shows the case handled,
or says what has not been run yet.

1. Review of the plan
=====================

The first review covered ordinary operation, limits, resets and modes, the
timing budgets and the floorplan. Its findings are listed below.

====  ========  ==============================================  ==========================================  ==============================
ID    Severity  Failing case                                    Fix                                         Covered by
====  ========  ==============================================  ==========================================  ==============================
R1    high      Lane ports registered on both sides take four   The data ports (``in_``, ``run_``,          test=stalls, test=workload
                cycles to turn a valid and ready handshake      ``old_``, ``res_``) carry valid with a      (``ingest_peak_per_cycle``),
                round. When a lane's sorter stalls, the         registered credit return and 8 credits.     run r06
                distributor has already sent three more         ``preq_`` is a one-cycle request.
                tuples, which a two-entry skid buffer cannot
                hold, so tuples and their pairs are lost.
                Holding valid instead gives one tuple per four
                cycles.
R2    high      Four lanes are granted together and the fabric  The read adapter never requests more beats  test=workload with the fabric
                returns lane 0's 64 beats back to back. Lane 0  for a lane than that lane's 4-beat          model at its stated latency,
                takes one beat per four cycles, so its full     response buffer has free, and the fabric's  and the monitors on in every
                buffer holds ``rr_rsp_ready`` low for 256       first beat comes within 12 cycles.          run, run r06 (the monitor never fired)
                cycles and lanes 1 to 3 starve.                 ``rr_rsp_ready`` stays high.
R3    medium    An older group of four equal keys against one   Two group buffers are used in turn, with    test=groups, run r06
                fresh tuple takes four cycles to load, one to   one tuple of look-ahead on both runs.
                close and four to emit. That is four pairs in
                nine cycles, below one pair per cycle.
R4    high      Lane 0 joins run 5 (keys 0 to 999) while its    A fresh-run table for each lane and run     test=ranges, run r06
                next run 9 (keys 5,000 to 5,999) commits. The   store bank, written at commit. The request
                lane's single range register now holds run 9's  names the bank.
                range, so run 3 (keys 100 to 300) is skipped
                against run 5 and their matches are lost.
R5    medium    In merge cell 8 a one-cycle input bubble        Cell 6 uses two fixed queues. Cells 7 and   test=partial, test=stalls,
                leaves a read with no write after it, so an     8 take write addresses from a free-entry    run r06
                entry is free but on no list. The next run's    FIFO filled at reset and keep each run's
                last tuple then has no address, and it          order in a next-entry list.
                overwrites a live entry or hangs the lane.
R6    high      A core reset alone clears the start             The core captures the configuration at the  test=resets, run r06
                synchronizer, and its release looks like a new  start, its detector loads the synchronized
                start, which starts a job on stale              request during a core reset, and a START
                configuration. A register reset alone flips     during a core reset is dropped. The toggle
                the start toggle back and changes the key       itself was replaced under S1.
                format in mid-job.
R7    high      A core reset with 256 read beats outstanding    Tags carry the lane and a 4-bit job         test=stale, run r06
                is followed at once by a short job. Stale       number. A response of another job, or of a
                beats tagged with lane 0 arrive after the new   lane with nothing outstanding, is
                request and are taken as the new run, and the   discarded. The job number was made
                real data is discarded.                         reset-proof under S2.
R8    high      A job's last beat opens runs 256 to 259. Slots  The distributor reserves a slot when a run  test=overflow, run r06
                were assigned at a run's first write, about     opens. The overflow rule was restated
                280 cycles after its first tuple was accepted,  under S4.
                so these runs never get a slot, accepted
                tuples are lost and DONE never rises.
R9    medium    ``core_rst_n`` falls in mid-cycle while         Every handshake output is held low while    The monitors on in every run,
                ``tin_ready`` is still high from its flop. The  its domain's logic is in reset. The gating  test=resets, run r06
                source counts the beat, and the distributor     was made synchronous under S3.
                resets on the same edge and drops it. Every
                handshake output of every domain has the same
                fault.
R10   medium    The crossings were bounded with                 ``set_max_delay -ignore_clock_latency`` of  The early sign-off runs in CI
                ``set_max_delay -datapath_only``, which the     1250 with ``set_false_path -hold``, each    for both levels and modes, and
                timer rejects, so the SDC stops loading. There  with its reason. Reset crossings are        the crossings check of the
                was no hold exception, and the test-mode        listed for ``func``, with an entry of       full sign-off run: early runs pass in CI,
                bypass of the reset synchronizers breaks the    their own for ``shift``.                    the crossings check passes, run r05
                reset crossing scheme in ``shift``.
R11   high      The scheduler's macros are 42 um tall and       A 20 um pass-through corridor without       The top's global route with no
                block M1 to M4. In a 54 um band the 513         macros along the band's south side, a band  overflow in the band, and the
                pass-through wires have only M6 over them (492  of 74 um, lanes of 150 x 80 um and a die    floorplan check, run r04; the top's
                usable tracks) and share it with 536 lane       of about 320 x 246 um. The ``pw_`` and      top routes with no overflow
                stream wires. The stock macro halo does not     ``pe_`` pins are spread over the band's     with a corridor of 22 um,
                fit either.                                     height.                                     runs r11, r13, r15 and r17
R12   medium    The two-port macros' Liberty alone gives about  The drop is shared as 0.5% in the lane and  The ``signoff`` ir check at
                4.4 mW each with both clocks running, and the   2.5% at the top. The lane's grid is sized   both levels, with the bump
                specification's macro power is added to it.     for the sum of Liberty and specification    feed points as sources,
                With 1.0% of the drop given to the lane, the    power.                                      the lane passes at 0.22%; the top
                top's 2.0% was at risk at a 40 um bump pitch.                                               is open (``tool:``), and
                                                                                                            scripts/check_ir_total.py adds
                                                                                                            the two levels' drops per rail,
                                                                                                            2.12% at most, run r17
====  ========  ==============================================  ==========================================  ==============================

2. Review of the plan and the interface specification
=====================================================

The second review, of the corrected plan together with doc/interface.rst, found
the cases listed below. Some of them replace a fix of the first review, which
the entries for R6 to R9 point to.

====  ========  ==============================================  ==========================================  ==============================
ID    Severity  Failing case                                    Fix                                         Covered by
====  ========  ==============================================  ==========================================  ==============================
S1    high      A register reset arrives while the start        A four-phase request level replaces the     test=resets, test=csr, run r06
                acknowledge is still crossing. The start        toggle. A register reset clears it, and a
                toggle reloads from the old acknowledge, the    falling level never starts a job. During a
                core sees the toggle change, and a job starts   core reset the core's detector loads the
                that was never requested.                       synchronized level. The core captures the
                                                                configuration from hold registers on the
                                                                rising edge.
S2    high      A job is aborted by a core reset with reads     A 4-bit job counter in the core is          test=stale, run r06
                outstanding, and both domains are reset before  incremented at every start and cleared
                the next start. The job number starts again     only by the new power-on reset port
                from the same value, so the next job carries    ``por_n``.
                the aborted job's number and accepts its late
                read data.
S3    high      The synchronized reset asserts asynchronously   Every reset pin is synchronized for         The monitors on in every run,
                and gates the handshake outputs, so an output   assertion as well as release. Handshake     test=resets, run r06
                can fall at any point of the neighbor's clock   outputs fall from their registers one
                period. The neighbor is not in reset and        cycle before the logic is reset and rise
                samples an untimed edge.                        clear until its release. A reset lasts at
                                                                least four cycles of its clock with the
                                                                clock running. ``test_mode`` bypasses the
                                                                synchronizers.
S4    high      Two slots remain and a full beat needs four     Overflow is declared only when a beat       test=overflow, run r06
                new runs. The beat is refused, yet the slots    needs more new runs than slots remain.
                are not used up, so with the registered         Every open run is closed, and that beat
                ``tin_ready`` the job never ends. A legal job   and every later beat through ``tin_last``
                of 65,536 tuples uses its last slot as its      are accepted and discarded. TUPLES counts
                last four runs open, and closing every run at   only the tuples placed in runs.
                that point cuts it to 64,516 tuples.
S5    medium    A change of ``tin_side`` while a lane's run is  A side change closes every open run before  test=partial, run r06
                open would mix both relations in one run, and   the beat is placed. ``tin_last`` closes
                its outcome was undefined. ``tin_last`` could   the open runs and ends the job's input.
                be read as the end of a run or as the end of
                the job's input.
S6    medium    A lane receives 64 tuples in a 64-cycle         The testbench also reports                  test=workload, run r06
                window, fewer than its 128-entry stage buffer   ``ingest_sustained_per_cycle`` and
                holds. A sorter that drops below one tuple per  ``result_sustained_per_cycle``, averaged
                cycle once that buffer fills still shows a      over consecutive full runs and groups
                peak of 4.0.                                    after the buffers have filled, with 4.0 as
                                                                their target.
====  ========  ==============================================  ==========================================  ==============================

3. Findings during implementation
=================================

Changes of the plan that the implementation needed, and faults that its runs
found, were reviewed the same way. They are listed below.

====  ========  ==============================================  ==========================================  ==============================
ID    Severity  Failing case                                    Fix                                         Covered by
====  ========  ==============================================  ==========================================  ==============================
I1    high      Synthesis built each reset synchronizer's       The bypass is built from an inverter and    The crossings check passes,
                test-mode bypass with a redundant term, so the  two AND-OR cells under ``dont_touch``, and  run r05
                raw ``core_rst_n`` pin reached 620 registers    synthesis keeps the synchronizer's
                even with ``test_mode`` held low.               borders.
I2    medium    The lane has 10,324 flops, so its eight chains  The lane has nine chains and the top 52     The floorplan check and the scan
                hold 1,291 flops each against about 1,200.      scan ports, a port change after freeze for  shift through all 61 chains,
                                                                the chain report of r03.                    runs r15 and r17
I3    low       "Two cycles after the access starts" had two    The interface gives the edge at which       test=csr, run r06
                readings, and the bench and the RTL took        ``csr_ack`` rises.
                different ones.
I4    low       The lane counted the edge that raises           The count starts after the request edge,    test=pairloop, run r06
                ``preq_valid``, so the loop read 7 where the    as the plan's table numbers it.
                plan's table gives 6.
I5    high      From an unknown power-up state, a shift of      The release is decoded first and masked     The four-state check, run r07
                zero by an unknown queue head made a sorter     with the load.
                slot release unknown, which reached
                ``tin_ready`` and hung three runs.
I6    high      Legalization pushed the top's repeaters into    The strips are closed during placement,     run r04
                the port strips, so band wires ran five times   and setup is repaired before the second
                their length and ``core_clk`` missed by 128     legalization.
                ps.
I7    medium    The scheduler keeps no valid bits. Run IDs      Accepted: ``valid[i]`` equals ``i < j``     The scheduler's unit bench and
                start at 0 in each job and a lane asks only     within a job, so the flops were dropped     test=ranges, run r06
                after its run commits, so every run below j     (5,828 to 4,493 cells).
                has committed in the same job.
I8    medium    The lane's grid drops 1.01% at the two-port     Each memory has its own M5 straps with      The ``signoff`` ir check of the
                memories, against its 0.5% share, because an    their own cuts, and the core's M5 straps    lane: 0.25%, run r12
                8.36 um memory meets one or two M5 straps of    are 2.7 um apart.
                each net.
I9    medium    The lane memory grid's V4 vias filled the       Each bar via is rebuilt with one cut and    The kit's deck on the memory
                0.096 um supply bars with M4, an even multiple  an M4 of the minimum width inside the       grid (r15) and the top's drc
                of the M4 width. Hidden by the memories' pins   bar.                                        check, run r17
                in the lane, they broke M4.W.3 2,086 times in
                the top's GDS (r14).
I10   high      ``por_n`` alone in mid-job cleared the job      The read tags carry a copy of the job       test=por at RTL (r15) and in the
                number of the read tags, so the read adapter    number taken at the job's start, and        sign-off coverage and mutants,
                dropped the job's own data and the job never    ``por_n`` clears only the counter that JOB  run r17
                ended (test=por, r15).                          reads.
I11   high      After the scan ports moved, the SDC still       The SDC numbers the chains as the ports     The ECO stage failed on it (r15);
                timed ports 46 and 47 on ``fab_clk`` and        now run.                                    the top's sign-off timing, run
                ``reg_clk`` and left 48 to 51 without a                                                     r17
                budget.
I12   medium    The east pass-through pins were placed apart    Each ``pe_`` pin is put at the height and   The pin order of the top, run
                from their west partners, so two engines side   on the layer of its ``pw_`` partner.        r17
                by side could not abut.
I13   high      The drop check read no node where the lanes'    Each bump feeds its strap at nine points    make top-lane-drop and the top's
                current enters the top. Drawn where each lane   over a 16 um pad, and the rows move to      ir check, run r20
                draws it, the top read 3.10% VDD at the lanes'  27.7 + 40j um (VDD) and 7.7 + 40j um
                pins, over its 2.5% share, because one point    (VSS). The check adds the drop at the
                a bump missed the rail's M8 straps (r19).       lanes' pins.
I14   medium    A chain could end on a flop without a reset,    Every chain ends on a flop that the reset   make bench-final from random
                which kept an unknown from a memory word        ports set.                                  starts, run r20
                loaded before the reset, so ``scan_out[7]``
                stayed unknown in ``func`` (r19).
====  ========  ==============================================  ==========================================  ==============================

4. Review of the response buffer of release 1.3
===============================================

The change of release 1.3 (five response buffer entries, doc/plan.rst,
sections 2.3 and 10.7, and doc/interface.rst, section 6.2) was reviewed with
the patch against the requirements and the plan. The review ran the patched
read adapter alone against fabric models at latencies of 8 to 14 cycles and
worked the counters, pointers, partial last beats, resets and the shared
response port. Its findings are listed below.

====  ========  ==============================================  ==========================================  ==============================
ID    Severity  Failing case                                    Fix                                         Covered by
====  ========  ==============================================  ==========================================  ==============================
E1    high      Five entries add 1,024 scan flops (373 um2)     Hold cells that no analysis needs are       The placement check's
                and about 362 um2 of synthesized logic, while   removed in the ECO (doc/plan.rst, section   ``cell_area_um2`` of the
                release 1.2 leaves 228 um2 under the top's      10.7), and the plan gives the ECO's         ECO's sign-off, run r30
                goal of 9,500 um2.                              figure.
E2    medium    At the 12-cycle bound, four lanes streaming     None in release 1.3. The derivation         Not covered. The stream job of
                at one tuple per cycle fill the response port.  counts one lane, and the plan and the       the stale run opens every
                A 5-beat request of another lane that opens     integration notes state the limit. Seven    lane's fetch together and reads
                its fetch holds the port for 5 cycles, and a    entries would cover it, at an area that     1.016 (run r30)
                streaming lane with one cycle of slack idles    the goal does not leave.
                for 4. With fetches opened 26 cycles apart,
                lane 0 emits at 0.959 and the figure reads
                0.973.
E3    low       ``old_stream_per_cycle`` is taken at the port   None. The figure is defined at the ports.   Listed as a weakness in
                from the first to the last response beat, so    The lane's emission is not measured.        doc/testplan.rst, section 10
                it reads 1.0 for a lane that lost 4 cycles
                when fetches open 8 cycles apart.
E4    low       The port table allowed 1 to 64 beats and        One range, 1 to 5, with bits 6:3 at 0.      doc/interface.rst, sections 2
                section 6.2 1 to 5.                                                                         and 6.2
E5    low       The FIFO table's response buffer count left     1,286 flip-flops a lane with the            doc/plan.rst, section 2.3
                out the pointers.                               pointers.
====  ========  ==============================================  ==========================================  ==============================

The review found that the pointer wrap with a beat and a retire in one
cycle, a full buffer, the 3-bit counter ranges, partial last beats of 1 to
256 tuples, a fetch in the cycle of the last emit, a core reset with beats
outstanding, and ``rr_rsp_ready`` hold. One lane alone streams at 1.000 up to
a latency of 13 cycles.
