.. ----------------------------------------------------------------------------
.. integration.rst  Notes for placing the engine on the chip
.. ----------------------------------------------------------------------------

=============================
Dhahran-SMJ integration notes
=============================

1. The block
============

Dhahran-SMJ is delivered as one hard block, ``smj_top``, which the
accelerator places eight times. It is built in ASAP7 and holds four copies of
the hardened lane ``smj_lane`` and the top logic, with 26 SRAM macros in all.
The die is 320.166 x 250.560 um, fixed at RTL freeze, with its long side
east-west. Ports, protocols and registers are specified in
doc/interface.rst, and the design itself in doc/plan.rst.

The figures below come from the routed databases and the sign-off runs named
beside them (records in runs/).

2. Hand-off views
=================

``make handoff`` writes the views of both levels from their final databases
into build/handoff/. It runs after ``make signoff``, and from a clean checkout
it builds every stage that it needs first. It then writes a manifest and reads
every view back. It fails on a missing or empty view, on a file in the folder
that is no view, and on any fault that the read-back finds. None of the views is kept in the repository. The files
are listed below, where ``LEVEL`` stands for ``smj_lane`` and ``smj_top``.

==============================  ==============================================  =============================  ======================
File                            Contents                                        Made by                        Rebuilt by
==============================  ==============================================  =============================  ======================
``LEVEL.gds``                   Layout. The top holds the four lanes' own       flow/lane_gds.py               ``make lane-final``,
                                layout, and the memories stay empty cells,                                     ``make top-final``
                                since the kit has no layout of them
``LEVEL.lef``                   Abstract with signal and supply pins, every     flow/lane_views.tcl,           ``make lane-views``,
                                layer in use blocked over the outline           flow/top_views.tcl             ``make top-views``
``LEVEL.v``                     Final netlist with every instance and the       flow/handoff_views.tcl         ``make handoff``
                                supply connections
``LEVEL_logic.v``               Final netlist without physical-only cells       flow/handoff_views.tcl         ``make handoff``
``LEVEL_all_corners.spef``      Parasitics of the final database, for the SS,   flow/final.tcl,                ``make lane-final``,
                                TT and FF corners alike                         flow/top_final.tcl             ``make top-final``
``LEVEL_func_ss.lib``,          Timing model in ``func`` mode, one a corner     flow/handoff_views.tcl         ``make handoff``
``_tt.lib``, ``_ff.lib``
``LEVEL_func.sdc``,             Constraints of each mode                        flow/handoff_views.tcl         ``make handoff``
``LEVEL_shift.sdc``
``LEVEL_pins.txt``              Pin order (section 2.1)                         flow/handoff_views.tcl         ``make handoff``
``memory_list.py``,             Memory list script and its list for the         scripts/memory_list.py         ``make handoff``
``memories.txt``                installed kit
``MANIFEST.txt``                Every file above with the stage and commit      scripts/handoff_manifest.py    ``make handoff``
                                that made it, its size and its SHA-256
``readback.rpt``                Result of the read-back (section 2.2)           flow/handoff_readback.tcl,     ``make handoff-readback``
                                                                                flow/handoff_gds.py
==============================  ==============================================  =============================  ======================

Sign-off extracts ASAP7 with one set of RC rules at every corner, so each level
has a single SPEF, which serves the SS, TT and FF corners. The physical-only
cells are those whose every pin is a supply pin: fill, tap and decap cells.
Tie cells drive logic and stay in both netlists.

The timing models are written in ``func`` mode, with ``scan_en`` and
``test_mode`` held low by case analysis, each corner in a session of its own.
They are timed from the constraints without their driving cells, which would
otherwise be counted into every arc, and the derates are left to the chip. The
top's models are built on the lane's models of the same corner. No ``shift``
model is written, because the kit's scan flip-flops check their scan input
against the clock whatever the scan enable holds, so every ``scan_in`` and
``scan_out`` pin has the same arcs in both modes. Models of both modes written
from the databases of run r14 differed only at the reset pins, whose paths
``test_mode`` takes past the synchronizers, and in the clock pins' pulse width.
``scan_en`` and ``test_mode`` have no arcs in the model, because they are
static in both modes. The read-back fails if a scan port loses its arcs.

The constraints are written by the timer from constraints/LEVEL.sdc in each
mode. The port budgets are resolved to their reference pins, so the files need
no helper script, and they keep the driving cells, loads and derates.

The SRAM macros have Liberty views for the typical corner only, and the flow
uses them at every corner. Timing near the macros in the Liberty and SPEF views
is therefore an estimate. The chip flow should use the memory list script, so
that no netlist names the withdrawn ``fakeram7_256x256``.

2.1 Pin order
-------------

The pin order file has one line for each shape of a signal pin, sorted by edge
(north, east, south, west) and then by position along the edge. Supply pins are
given by the LEF alone. Lines that start with ``#`` are comments, and the first
names the level and the database that the file was written from. The columns
are separated by spaces and are listed below.

======  =======================================================================
Column  Contents
======  =======================================================================
port    Port name, with the bit of a bus in brackets (``in_data[11]``)
edge    ``north``, ``east``, ``south`` or ``west``
layer   Metal layer of the shape
x_um    X of the shape's centre from the die's lower left corner, in um
y_um    Y of the shape's centre from the die's lower left corner, in um
======  =======================================================================

2.2 Read-back
-------------

Every view is read back in fresh sessions, each of which lists its checks in
readback.rpt with PASS or FAIL. The checks are listed below.

==================  =============================================================
Session             Checks
==================  =============================================================
Timer, each mode    The logic netlist links against the kit's, the memories' and
                    the lane's timing models at SS, TT and FF. The SPEF annotates
                    every net that has a load. The mode's SDC reads with no
                    object unmatched and no other warning. In ``func`` each
                    timing model loads, its pins equal the netlist's ports, and
                    every scan port has its arcs.
Layout              The abstracts load, as blocks of the frozen outline. The
                    physical netlist links against the LEFs, and its ports equal
                    the abstract's signal pins. Each line of the pin order names
                    a shape of the abstract on the given layer and edge, and
                    every signal pin is listed. The memory list is the script's
                    output for the installed kit, and leaves out
                    ``fakeram7_256x256``, which the kit holds.
GDS                 One top cell of the level, of the frozen outline. Only the
                    memories are empty, and the top places each lane's own
                    layout four times.
Netlists            No netlist names ``fakeram7_256x256``.
==================  =============================================================

``make handoff-selftest`` runs the read-back on copies of the folder with a
truncated Liberty file and with an SDC that names a missing port, and the
manifest on a copy with an empty LEF, from tests/cases. Each must fail on the
view that was replaced.

3. Clocks and resets
====================

The engine takes three clocks, which are asynchronous to each other and need
no phase relation. They are listed below with the uncertainty that the engine's
timing already includes.

============  =========  ============  ========================  =====================
Clock         Frequency  Shift mode    Setup uncertainty (ps)    Hold uncertainty (ps)
============  =========  ============  ========================  =====================
``core_clk``  800 MHz    100 MHz       38                        8
``fab_clk``   1.0 GHz    100 MHz       30                        8
``reg_clk``   100 MHz    100 MHz       300                       8
============  =========  ============  ========================  =====================

Each domain has its own active-low reset (``core_rst_n``, ``fab_rst_n``,
``reg_rst_n``). The pins may be asserted and released at any time, because the
engine synchronizes both edges. A reset must be held low for at least four
cycles of its domain's clock, and that clock must run during the reset. Any
domain can be reset alone during operation, with the effects given in
doc/interface.rst, section 3.

The power-on reset ``por_n`` clears the job counter. It must be asserted at
power-up together with the three domain resets, and it must not be asserted at
any other time. The job counter keeps a stale read response of an aborted job
from reaching the next job, and it can do so only if it survives the domain
resets.

4. Memory fabric
================

The engine reads and writes its runs on the ``rw_`` and ``rr_`` ports at the
north edge. The fabric must meet the following obligations, on which the
engine's results depend:

* write beats in the order it accepts them,
* return the beats of each read request in order, and the requests in the order
  it accepted them, each beat with the request's tag unchanged,
* return the data of every write beat that it accepted before it accepted the
  read request,
* return the first beat of a request at most 12 ``core_clk`` cycles after it
  accepts the request.

A longer latency lowers the join rate but never changes the result. The engine
keeps ``rr_rsp_ready`` high while it is out of reset, so the fabric need not
hold back response beats.

A job uses 256 fabric slots of 2,048 bytes from ``RUN_BASE``, which is
512 KiB. The eight engines of the accelerator must therefore be given
``RUN_BASE`` values whose regions do not overlap.

5. Port budgets
===============

The fabric ports (``rw_``, ``rr_``) lie on the north edge, and the ingest port
(``tin_``), the result port (``pair_``) and the register port (``csr_``) on the
south edge. The port budgets are listed below as the part of the period that
the engine uses between the pin and its register, and the part left to the
outside.

==========  ==========  ======  =======
Ports       Period      Engine  Outside
==========  ==========  ======  =======
``rw_``     1250 ps     560 ps  690 ps
``rr_``     1250 ps     560 ps  690 ps
``tin_``    1250 ps     500 ps  750 ps
``pair_``   1250 ps     625 ps  625 ps
``csr_``    10 ns       5 ns    5 ns
``pw_``     1000 ps     400 ps  600 ps
``pe_``     1000 ps     400 ps  600 ps
==========  ==========  ======  =======

The budgets assume a ``BUFx4_ASAP7_75t_L`` driver on each input and a 10 fF
load on each output.

6. Pass-through
===============

The neighbor engine's 512-bit bus enters at the west edge (``pw_valid``,
``pw_data``) and leaves at the east edge (``pe_valid``, ``pe_data``) exactly
two ``fab_clk`` cycles later, with no flow control. In the accelerator the
``pe_`` pins of one engine drive the ``pw_`` pins of the next. Each of the two
engines uses 400 ps of that 1000 ps path, so the wire between them must fit in
the remaining 200 ps, less the 30 ps setup uncertainty. The pins are spread
over the height of the top band on M4 and M6, and their positions are given in
the pin order. A ``fab_rst_n`` reset clears the two valid bits, and
``pe_valid`` stays low while it lasts. Beats in flight are lost.

7. Scan and test
================

The engine has the modes ``func`` and ``shift``. In ``shift`` all three clocks
run at 100 MHz, ``scan_en`` and ``test_mode`` are high, the reset synchronizers
are bypassed and all clock gates are on. In ``func`` both pins are low.

The engine has 48 scan chains on ``scan_in[47:0]`` and ``scan_out[47:0]``. The
chain numbers are listed below. Each chain holds one clock domain and was
planned at no more than about 1,200 flops. The 48 chains hold 261 to 1,291
flops, the lanes' chains 1,290 or 1,291 each, so shift takes 1,291 cycles
(runs r03 and r14).

===========  =========  ==========================================
Chains       Domain     Registers
===========  =========  ==========================================
0 to 31      core_clk   Lane k on chains 8k to 8k+7 (k = 0 to 3)
32 to 45     core_clk   Top logic
46           fab_clk    Pass-through
47           reg_clk    Register port
===========  =========  ==========================================

8. Floorplan and power
======================

The lanes stand in two rows of two, with the top band between them. Their
placement is listed below, which turns the join-side pins of all four lanes
toward the centre of the die.

============  ==========  ===========
Instance      Position    Orientation
============  ==========  ===========
``u_lane0``   north-west  R0
``u_lane1``   north-east  MY
``u_lane2``   south-west  MX
``u_lane3``   south-east  R180
============  ==========  ===========

The lanes route on M1 to M6 and the top on M1 to M7. M8 and M9 carry only the
engine's power mesh. The chip feeds the M9 straps from its bump array, and the
engine's drop analysis assumes feed points at a pitch of 40 um on each rail.

The engine's static drop is at most 3% per rail, counted from those feed
points. It is shared as 0.5% inside each lane and 2.5% in the top, because the
two drops add. The drop in the chip's bumps and package is outside this figure.

The figures that the chip's power plan needs are listed below.

================================  ==========================================================
Figure                            Value
================================  ==========================================================
Static drop, lane                 0.20% VDD, 0.25% VSS from its M6 pins (*estimate*, run r12)
Static drop, top                  at most 1.86% VDD and 1.82% VSS at its own cells, 2.97% and
                                  3.24% where sign-off draws each lane's power at one node
                                  (*estimate*, run r14)
Engine power on the workload      198.6 mW at TT, of which 37.26 mW in each lane
                                  (*estimate*, run r14)
Die size                          320.166 x 250.560 um
================================  ==========================================================
