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

The main figures of the block are listed below from the run of record r33
(runs/r33_run_of_record.rst), which is release 1.4. Where release 1.3 (r32)
differs, its figure is given in brackets. Figures that rest on the memories'
typical-only views are marked as estimates.

===============================  ======================================================
Item                             Value
===============================  ======================================================
Die                              320.166 x 250.560 um, 80,220.8 um2
Standard cells, routed           185,752 (4 x 34,441 in the lanes, 47,988 in the
                                 top), and 26 macros [186,260, top 48,496]
Setup slack, SS, ``func``        top +63.7 ps and lane +27.7 ps at sign-off, +50.5 ps
                                 flat, +36.5 ps flat with coupling counted twice
                                 [top +66.7, flat +51.4 and +28.5]
Hold slack, FF, ``func``         top +3.2 ps and lane +11.9 ps at sign-off, +4.0 ps
                                 flat, +4.3 ps flat with no coupling [top +3.1,
                                 flat +3.2 and +3.2]
Sustained ingest                 4.0 tuples a cycle over 16 full runs a lane [3.990]
Older run's stream, latency 12   1.016 tuples a cycle a lane, fetches opened together;
                                 0.966 with the fetches staggered
Power on the workload, TT        130.1 mW (*estimate*) [130.4]
Static drop, both levels added   0.95% VDD, 1.11% VSS at the lanes' pins (*estimate*)
Sign-off                         SIGNOFF PASS on the lane and the top
===============================  ======================================================

2. Hand-off views
=================

``make handoff`` writes the views of both levels from their final databases
into build/handoff/. It runs after ``make signoff``, and from a clean checkout
it builds every stage that it needs first. It then writes a manifest and reads
every view back. It fails on a missing or empty view, on a file in the folder
that is no view, and on any fault that the read-back finds. None of the views
is kept in the repository, and from a clean checkout they are rebuilt with the
two commands below. The first builds both levels to GDS and signs them off
(README.rst, section 2), so that the views come from signed-off databases.

.. code-block:: text

   make signoff
   make handoff

The files are listed below, where ``LEVEL`` stands for ``smj_lane`` and
``smj_top``.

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

3. Placement
============

3.1 Outline and orientation
---------------------------

The engine is a rectangle of 320.166 x 250.560 um with its origin at the lower
left corner (doc/plan.rst, section 12). The abstract and the GDS have exactly
this outline, and the read-back checks both against it (section 2.2). Inside
it the lanes stand in two rows of two, with the top band between them, as
listed below. The port strips of 6.21 um lie along the north and south edges,
and a margin of 5 um lies inside the west and east edges, where the
pass-through pins enter.

============  ==========  ===========
Instance      Position    Orientation
============  ==========  ===========
``u_lane0``   north-west  R0
``u_lane1``   north-east  MY
``u_lane2``   south-west  MX
``u_lane3``   south-east  R180
============  ==========  ===========

The views and every analysis are made with the engine in R0. The engine may
also be placed MX, MY or R180, which keep the direction of every layer. Its
pins and feed points (section 8) then move with it, and in MY and R180 the
pass-through runs from east to west. A quarter turn is not allowed, because
the edge pins of the west and east sides are on the horizontal layers M4 and
M6, the north and south pins on the vertical M7, and the supply pins are
vertical M9 straps.

3.2 Layers and keep-outs
------------------------

The engine uses every metal layer of the kit, as listed below
(flow/smj_top.cfg.tcl, flow/smj_lane.cfg.tcl).

=====  ==========  ============================================================
Layer  Direction   Use
=====  ==========  ============================================================
M1     vertical    Cell pins and rails
M2     horizontal  Rails and signal routing at both levels
M3     vertical    Signal routing at both levels
M4     horizontal  Signal routing, memory pins, west and east pins
M5     vertical    Signal routing and power straps, the lanes' pins
M6     horizontal  Signal routing and power straps, the lanes' supply pins,
                   west and east pins
M7     vertical    Top signal routing, north and south pins, power straps over
                   the lanes
M8     horizontal  Power mesh only
M9     vertical    Power mesh only, and the engine's supply pins
=====  ==========  ============================================================

The abstract blocks every layer from M1 to M9 over the whole outline, so no
layer is left free and the chip routes nothing across the engine. Chip wires
reach the engine only at its pins on the edges. The engine needs no halo of
its own, because its strips and margins are inside the outline and no shape of
the engine lies outside it. The chip's usual spacing between a hard block and
its own cells and wires applies.

3.3 Neighbouring engines
------------------------

In the accelerator the ``pe_`` pins of one engine drive the ``pw_`` pins of
the next. The neighbor engine's 512-bit bus enters at the west edge
(``pw_valid``, ``pw_data``) and leaves at the east edge (``pe_valid``,
``pe_data``) exactly two ``fab_clk`` cycles later, with no flow control
(doc/interface.rst, section 12). A ``fab_rst_n`` reset clears the two valid
bits, and ``pe_valid`` stays low while it lasts. Beats in flight are lost.

The 513 pins of each side are spread over the height of the band, from
y = 87.21 um to y = 163.35 um, on M4 and M6. The ``fab_clk`` scan chain enters
and leaves with them, on ``scan_in[50]`` at the west edge and ``scan_out[50]``
at the east edge. Each east pin is placed at the height and on the layer of its
west partner (bit i of ``pe_data`` beside bit i of ``pw_data``, ``pe_valid``
beside ``pw_valid`` and ``scan_out[50]`` beside ``scan_in[50]``), so two engines
of the same orientation placed side by side abut pin to pin, and the chip can
join them with straight wires on the same layer across any channel it leaves
between them (``pin_mirror`` in flow/smj_top.cfg.tcl, run r15).

Each of the two engines uses 400 ps of the 1000 ps ``fab_clk`` period between
its pin and its register. The wire between them must therefore fit in the
remaining 200 ps less the 30 ps setup uncertainty, which is 170 ps, including
the chip's clock skew between the two engines. Both engines must take the same
``fab_clk``, because the bus has no crossing. Both sides are constrained with
a least outside delay of 0, so the chip must keep the receiving engine's clock
from arriving later than the sending engine's by more than the least delay of
the wire.

The spacing between neighbours is the chip's choice. On a bump array of
uniform 40 um pitch the feed points of section 8 fall on the bumps of every
engine only when engines of the same orientation have origins a multiple of
40 um apart. That gives a pitch of 360 um and a channel of 39.834 um between
neighbours.

4. Ports
========

The ports are specified in doc/interface.rst, section 2. They lie on the edges
as listed below (``pin_groups`` in flow/smj_top.cfg.tcl), and the pin order
gives the position of every pin (section 2.1). Spans are measured from the
die's lower left corner.

=========================================  ======  ======  =====================
Ports                                      Edge    Layer   Span (um)
=========================================  ======  ======  =====================
``rw_``                                    north   M7      x 70.44 to 160.08
``rr_``                                    north   M7      x 160.08 to 249.73
``tin_``                                   south   M7      x 57.63 to 140.87
Clocks, resets, ``csr_``, ``scan_en``,     south   M7      x 140.87 to 185.70
``test_mode``, scan chains other than 50
``pair_``                                  south   M7      x 185.70 to 262.54
``pw_``, ``scan_in[50]``                   west    M4, M6  y 87.21 to 163.35
``pe_``, ``scan_out[50]``                  east    M4, M6  y 87.21 to 163.35
=========================================  ======  ======  =====================

Every port is registered inside the engine. Each input is taken into a
register of its clock domain and each output is driven from one, and no input
reaches an output without a register. The one exception is ``pair_valid``,
which is its register's valid masked by the OR of the four ``pair_keep``
registers (doc/interface.rst, section 5). The chip therefore sees one setup and
hold check at each input and one clock-to-output at each output, as the timing
views give them. The budgets of mode ``func`` are listed below as the part of
the period that the engine uses between the pin and its register, and the part
left to the outside (constraints/smj_top.sdc, signoff/smj_top.limits.toml).

==========================  ===============  ==========  ======  =======
Ports                       Clock            Period      Engine  Outside
==========================  ===============  ==========  ======  =======
``rw_``, ``rr_``            ``core_clk``     1250 ps     560 ps  690 ps
``tin_``                    ``core_clk``     1250 ps     500 ps  750 ps
``pair_``                   ``core_clk``     1250 ps     625 ps  625 ps
``csr_``                    ``reg_clk``      10 ns       5 ns    5 ns
``pw_``                     ``fab_clk``      1000 ps     400 ps  600 ps
``pe_``                     ``fab_clk``      1000 ps     400 ps  600 ps
``scan_in``, ``scan_out``   chain's clock    its period  40%     60%
==========================  ===============  ==========  ======  =======

The outside's part is counted from the mean arrival of the clock at the
engine's own registers. The engine's clock insertion delay therefore lies
outside the budgets, and the chip balances its clock tree against it as the
timing views give it. Every least outside delay is 0. The budgets assume a
``BUFx4_ASAP7_75t_L`` driver on each input and a 10 fF load on each output. In
mode ``shift`` every clock runs at 10 ns and every port leaves 6 ns to the
outside.

The reset pins are asynchronous. Each is bounded by one period of its clock
from the pin to its synchronizer and has no hold requirement. ``scan_en`` and
``test_mode`` are static, and they may change only while the clocks are
stopped.

5. Clocks and resets
====================

The engine takes three clocks, which are asynchronous to each other and need
no phase relation. They are listed below with the uncertainty that the
engine's timing already includes.

============  =========  ============  ========================  =====================
Clock         Frequency  Shift mode    Setup uncertainty (ps)    Hold uncertainty (ps)
============  =========  ============  ========================  =====================
``core_clk``  800 MHz    100 MHz       38                        8
``fab_clk``   1.0 GHz    100 MHz       30                        8
``reg_clk``   100 MHz    100 MHz       300                       8
============  =========  ============  ========================  =====================

Every reset pin is taken through a two-flop synchronizer on its clock for
assertion as well as release, so it may be asserted and released at any time.
When a synchronized reset asserts, the domain's handshake outputs fall from
their registers one cycle before the logic behind them is reset, and they stay
low until the logic is released. The chip thus sees only registered edges, and
a transfer on the edge at which the outputs fall is taken as usual. A reset
must be held low for at least four cycles of its clock while that clock runs.
The resets are listed below with the effect of each one alone, which
doc/interface.rst, section 3 gives in full.

==============  ============  ===============  ================================================
Reset           Synchronizer  Least pulse      Effect alone
==============  ============  ===============  ================================================
``core_rst_n``  ``core_clk``  4 cycles, 5 ns   Aborts the running job and drops every tuple,
                                               run and pair in the core. The register port
                                               reports ABORTED, and later read responses of
                                               the aborted job are discarded. JOB keeps its
                                               value.
``fab_rst_n``   ``fab_clk``   4 cycles, 4 ns   Clears the two valid bits of the pass-through.
                                               Beats in flight are lost.
``reg_rst_n``   ``reg_clk``   4 cycles, 40 ns  Returns every register to its reset value. A
                                               running job goes on to its end with the
                                               configuration it started with.
``por_n``       ``core_clk``  4 cycles, 5 ns   Clears the job counter, so that JOB reads 0 and
                                               the next job is job 1. A running job goes on to
                                               its end.
==============  ============  ===============  ================================================

At power-up ``por_n`` and the three domain resets must be asserted together.
The testbench holds all four low for 100 ns from time zero (doc/testplan.rst,
section 1). ``por_n`` is needed only at power-up. Asserted alone later, it
clears no more than the counter that JOB reads, because the read tags carry a
copy of the job number taken when the job starts (doc/plan.rst, section 12).
This changed after freeze for the failing run ``test=por``, which passes since
run r15.

6. Memory fabric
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
  accepts the request,
* owe no read data when ``por_n``, ``core_rst_n`` and ``reg_rst_n`` are
  asserted together, nor when ``reg_rst_n`` falls less than two ``core_clk``
  cycles after ``por_n`` and ``core_rst_n`` rise, since the engine may take
  either as power-up (doc/interface.rst, section 3).

The engine counts the read beats that the fabric owes and, after a core reset,
drops as many beats as were owed when the reset asserted, whatever their tag
(doc/interface.rst, section 6.2). The fabric must therefore return every beat
that it owes, also across a core reset and ``por_n``, and must not be reset
on its own while it owes the engine data, unless the engine's three resets
above are asserted with it.

A longer latency lowers the join rate but never changes the result. The engine
keeps ``rr_rsp_ready`` high while it is out of reset, so the fabric need not
hold back response beats.

Each lane's response buffer holds 5 beats, which its round trip
needs at the latency bound. An entry turns in the latency plus 7 cycles, and a
lane unpacks one beat in 4 cycles (doc/plan.rst, section 2.3), so a lane
streams an older run at one tuple per cycle for any latency up to 12 cycles.
A request asks for 1 to 5 beats. Release 1.2 holds 4 beats, with which an
older run streams at 16 tuples in 19 cycles at 12 cycles of latency (0.842
measured, run r28), and only a latency of 9 cycles or less keeps one tuple
per cycle. With four lanes streaming at the bound, a lane can still idle for
up to 4 cycles whenever another lane opens a fetch, because that lane's first
request holds the shared response port for up to 5 beats.

A job uses 256 fabric slots of 2,048 bytes from ``RUN_BASE``, which is
512 KiB. The eight engines of the accelerator must therefore be given
``RUN_BASE`` values whose regions do not overlap.

7. Scan and test
================

The engine has the modes ``func`` and ``shift``. In ``shift`` all three clocks
run at 100 MHz, ``scan_en`` and ``test_mode`` are high, the reset synchronizers
are bypassed and every clock gate is on. In ``func`` both pins are low, and the
timing views are written in that mode.

The engine has 52 scan chains on ``scan_in[51:0]`` and ``scan_out[51:0]``, each
of which holds one clock domain. They are listed below. The lanes' chains
pass through the top unchanged, and their lengths follow from the lane's
10,324 flops in nine chains. The lengths are those of the run of record r33.

===========  ============  ================================  ===================
Chains       Domain        Registers                         Flops a chain
===========  ============  ================================  ===================
9k to 9k+8   ``core_clk``  Lane k (k = 0 to 3)               1,145 to 1,149
36 to 49     ``core_clk``  Top logic                         1,146 to 1,150
50           ``fab_clk``   Pass-through                      1,029
51           ``reg_clk``   Register port                     261
===========  ============  ================================  ===================

A full load therefore takes as many ``shift`` cycles as the longest chain,
1,150 cycles or 11.50 us at 100 MHz (r33), which is one of the top's
``core_clk`` chains. In release 1.2 the longest was a lane's, 1,149.

The kit's scan flip-flops have only an inverted output. The chains are
stitched from each flop's ``QN`` to the scan input of the next, with no
inverter added (flow/scan_stitch.tcl), so every flop inverts the bit that it
passes on. A chain of N flops returns ``scan_in`` on ``scan_out`` N cycles
later, inverted when N is odd. The stitch also counts any inverter between the
top's scan ports and a lane's, and writes each chain with its length and
every link's inversion to build/smj_lane/scan_chains.txt and
build/smj_top/scan_chains.txt. The pattern tool must take each chain's length
and polarity from these files, which are not among the hand-off views.

The scan shift simulation (``make scan-shift-lane``, ``make scan-shift-top``)
shifts a pattern of its own through every chain of the stitched netlist, with
each lane as its own stitched netlist at the top, for 100 cycles beyond the
longest chain at 10 ns. A chain fails if ``scan_out`` carries a known value
before the chain's length, or if any later bit differs from ``scan_in`` of
that many cycles before with the chain's polarity applied.
``make scan-shift-selftest`` crosses the input of one lane chain and must fail
on that chain alone. In the run of record r33 all 9 lane chains and all 52
chains of the top pass.

In ``func`` every ``scan_out`` carries the state of its chain's last flop,
which the reset ports set, so the ports are known once the reset has been
applied. The pair loop on both final netlists from random starts shows no
unknown output (``make bench-final``, r33). Capture and pattern generation
were not run (r03).

8. Power
========

The lanes route on M1 to M6 and carry their supply pins on M6. The top's M7
straps drop onto the lanes' M6 pins and the band's M6 straps, and an M8 and M9
mesh carries only power. The M9 straps are the engine's supply pins. The
straps of the upper layers are listed below (flow/smj_top.cfg.tcl). The
spacing is that between a VDD strap and the VSS strap beside it, and the
pitch is that of one rail.

=====  ==========  ============  ==========  ===========  ==========
Layer  Direction   Width (um)    Spacing     Pitch (um)   Offset
                                 (um)                     (um)
=====  ==========  ============  ==========  ===========  ==========
M7     vertical    0.544         0.480       10.8         2.0
M8     horizontal  2.0           3.0         10.0         4.0
M9     vertical    2.0           8.0         20.0         10.0
=====  ==========  ============  ==========  ===========  ==========

The chip feeds the M9 straps from its bumps, which stand 40 um apart for
each rail in both directions, over every other M9 strap of the rail. A bump's
pad is taken as 16 um long on its strap. The drop analysis feeds the strap
under each bump at nine points 2 um apart over the pad (``[power]`` sources in
signoff/smj_top.toml), because M9 is thin (about 0.4 ohm/sq) and a single
point would carry the bump's whole current through one spot of it. A point
whose 2 um square would leave the strap is dropped, so the bumps at the
straps' ends feed them only over part of their pad. The bumps are listed below
in the engine's own coordinates. The grid stage writes the points to
build/smj_top/reports/feed_points.toml, and ``make top-sources`` fails until
the sign-off configuration holds the same list. The drop figures hold only if
the chip's bumps land on these pads.

=====  ========================  ===============================  ============================
Rail   x of the straps (um)      y of the bumps' centres (um)     Feed points
=====  ========================  ===============================  ============================
VDD    21.08 + 40k, k = 0 to 7   27.7 + 40j, j = 0 to 5           432, nine a bump
VSS    11.08 + 40k, k = 0 to 7   7.7 + 40j, j = 0 to 6            456, with 7 at j = 0 and 5
                                                                  at j = 6
=====  ========================  ===============================  ============================

The offsets of the rows were chosen on the layout of r17, whose grid the feed
points do not change. Each set of rows was analysed with each lane's power
drawn at its pins (``make top-lane-drop``) and at the lane's centre, as the
sign-off command draws it. The figures are listed below, in % of 0.7 V, each
the worst of the four lanes. Rows are given as the y of one bump of each rail,
and pads are taken at every 40 um step of the array that has points on the
straps. The first line is the former model of r17, one point a bump from
41.1 um (VDD) and 21.1 um (VSS), which had no VDD row at the straps' south end.

===========================  ==============  ==============  ==============  ==============
Feed points, rows (um)       Lanes' pins     Other pins      Lanes' centres  Other pins
VDD / VSS                    VDD / VSS       VDD / VSS       VDD / VSS       VDD / VSS
===========================  ==============  ==============  ==============  ==============
One a bump, 41.1 / 21.1      3.10 / 2.91     2.16 / 1.86     2.97 / 3.24     1.90 / 1.82
Pads, 1.1 / 21.1             1.84 / 1.88     0.83 / 0.83     2.50 / 2.15     1.06 / 0.88
Pads, 25.3 / 5.3             1.60 / 1.96     0.80 / 0.87     2.44 / 2.20     1.11 / 0.91
Pads, 27.7 / 7.7 (chosen)    1.59 / 1.87     0.79 / 0.83     2.42 / 2.15     1.07 / 0.88
Pads, 29.3 / 9.3             1.62 / 1.85     0.80 / 0.83     2.41 / 2.14     1.08 / 0.87
Pads, 30.5 / 10.5            2.27 / 1.85     1.39 / 0.83     2.58 / 2.13     1.41 / 0.87
Pads, 35.3 / 15.3            1.85 / 1.87     0.86 / 0.87     2.47 / 2.20     1.11 / 0.92
===========================  ==============  ==============  ==============  ==============

The drop depends most on which of the rail's M8 straps the pads cover near the
die's south and north edges, next to the lanes' outer pins. With the VDD rows
2.8 um further north than chosen, the lowest VDD pad no longer reaches the M8
strap at y = 20.08 um, and the worst drop at the lanes' pins rises from 1.59%
to 2.27%. That step lies between 1.6 and 2.8 um north of the chosen rows. The
rows placed symmetrically on the die (25.3 / 5.3), 2.4 um further south, read
up to 0.09% more.

With the chosen rows the top reads at most 2.42% at any node of the sign-off
command's model, under the top's limit of 2.5%, and 1.59% VDD and 1.87% VSS at
the lanes' pins. Added to the lane's own drop these give 1.81% and 2.05%. Eight
points a bump, whose squares just fill the pad, read up to 0.08% more. These
figures are from the layout of r17 with the new points (*estimate*). The run of
record r20 read 2.42% VDD and 2.15% VSS at the lanes' centres. With the memory
clocks gated, r26 and r33 read 1.56% and 1.38% there, and their own figures at the
lanes' pins are listed further below.

The engine's static drop is at most 3% per rail, counted from the feed points.
The two levels' drops add, so the 3% is shared as listed below.
The sign-off command draws each lane's whole current at one node at the lane's
centre, where the top reads at most 1.56% VDD and 1.38% VSS (r33).

``make top-lane-drop`` measures the top's drop where the lanes take their
current instead. The lane's sign-off run holds its M6 pins at the supply, and
the current in each via from a pin down to M5 is what the lane draws at that
point, 1,025 points on VDD and 1,027 on VSS. ``scripts/lane_feeds.py`` splits
the lane's power over these points in proportion to that current.
``flow/top_lane_drop.tcl`` then reads the top's final DEF in OpenROAD, places a
small block on the lane's pin at each point of each lane, with only a piece of
that pin as its own pin, and gives it the point's share of the lane's power.
Every other cell takes its power from the top's sign-off run, and the sources
are the feed points above, each a 2 um square pin on M9. OpenROAD's grid
analysis of each rail gives the worst drop at these points and at every other
instance pin, written to build/smj_top/reports/lane_drop.rpt. On r17 the run
takes about 4 minutes on one thread. With each lane's power drawn at its own
node instead, the same analysis gives the sign-off command's figures exactly.

``scripts/check_ir_total.py``, which ``make signoff`` runs, adds the two
levels. It adds the lane's worst drop from the lane's sign-off report to the
top's worst drop at the lanes' pins, and fails when that sum exceeds 3%, when
the top's drop at the lanes' pins or at any other instance pin of the top's
sign-off voltage maps exceeds the top's share, or when the lane exceeds its
own. It also fails when an input is missing, holds no lane node or point, or
has a line that it cannot read. Its bad inputs, and those of
``scripts/lane_feeds.py``, are in tests/cases/ir_total. Drops are given in % of
0.7 V, and the drop in the chip's bumps and package is outside this figure.

=====  =====  ============================================================  ========
Level  Share  Static drop (*estimate*)                                      Run
=====  =====  ============================================================  ========
Lane   0.5%   0.12% VDD, 0.14% VSS from its M6 pins                         r33
Top    2.5%   0.82% VDD, 0.97% VSS at the lanes' pins, 1.56% and 1.38% at   r33
              the lanes' centres, and 0.75% and 0.61% at every other pin
Sum    3%     0.95% VDD, 1.11% VSS at the lanes' pins                       r33
=====  =====  ============================================================  ========

For the drop analysis the specification gives 3 mW for each 256x64 macro and
2 mW for each two-port macro. This is added to the power that the macros'
Liberty views give for their clock pins (doc/plan.rst, section 9), as listed
below. The sums are estimates, because the Liberty views are typical-only.

======================  ==================  ==============  ===============
Macro                   Specification (mW)  Liberty (mW)    Total (mW)
======================  ==================  ==============  ===============
``fakeram_256x64``      3.0                 about 2.3       about 5.3
``fakeregfile_64x64``   2.0                 about 4.4       about 6.4
``fakeregfile_128x64``  2.0                 about 4.4       about 6.4
======================  ==================  ==============  ===============

The engine draws 130.1 mW at TT on the sign-off workload (*estimate*, run
r33), of which each lane counts with the 24.0 mW of its own sign-off (r33).
Each memory clock pin runs only in the cycles in which its port is enabled,
so the Liberty part of each macro's power follows the workload
(doc/plan.rst, section 9). The drop analysis takes that part from the
workload and adds the specification's figure, and the grid stays sized for the
totals in the table above.
The workload keeps every port ready at a read latency of 12, and it accepts
4.0 tuples and delivers 4.0 pairs a cycle. The figure is an estimate, because
the memories' power is only what their typical Liberty views give.

9. Memory list
==============

The memories come from the ASAP7 memory set in the installed kit, which the
chip flow reads by way of ``scripts/memory_list.py`` (``memory_list.py`` in the
hand-off). The script lists every ``fakeram`` and ``fakeregfile`` macro under
``$FLOW_HOME/platforms/asap7``, or the folder given with ``--platform``, that
has both a LEF and a Liberty view, one line each with its name, LEF path and
Liberty path. It fails when the kit has no such macro or lacks one named with
``--need``, and it rewrites its output only when the content changes. The engine uses ``fakeram_256x64``,
``fakeregfile_64x64`` and ``fakeregfile_128x64``, so the chip flow should call
it as follows.

.. code-block:: text

   python3 memory_list.py --need fakeram_256x64 --need fakeregfile_64x64 \
       --need fakeregfile_128x64 -o memories.txt

The script always leaves out ``fakeram7_256x256``. The memory release in use
withdraws that 256x256 single-port shape, which was first planned for the
completion bitmap, and the bitmap is built from four 256x64 banks instead
(doc/plan.rst, section 3). Leaving it out of the list keeps synthesis from
binding it as a cell, and ``scripts/check_withdrawn.py`` fails any netlist
that names it. For the installed kit the script lists the 17 macros below
(``memories.txt`` in the hand-off, run r26).

=========================  ==================================================================
Family                     Macros
=========================  ==================================================================
``fakeram7``               ``fakeram7_128x64``, ``fakeram7_2048x39``, ``fakeram7_256x32``,
                           ``fakeram7_256x34``, ``fakeram7_64x21``, ``fakeram7_64x25``,
                           ``fakeram7_64x256``, ``fakeram7_64x28``
``fakeram``                ``fakeram_256x128``, ``fakeram_256x64``, ``fakeram_32x46``,
                           ``fakeram_512x8``, ``fakeram_64x20``, ``fakeram_64x22``
``fakeregfile``            ``fakeregfile_128x64``, ``fakeregfile_32x46``, ``fakeregfile_64x64``
=========================  ==================================================================

10. Open items
==============

signoff/pending is empty, and the lane and the top are signed off. The engine's known
weaknesses are listed below with the run or file that gave their figures.

=============================  ==============================================  =======  =================================
Item                           Figure                                          Source   Status
=============================  ==============================================  =======  =================================
Hold slack of the top          +3.2 ps at FF at sign-off, at the ECO's margin  r33      Met, with a timing round on
                               of 3 ps                                                  sign-off's parasitics
Hand-off parasitics            SPEF from the router's extraction, about 6%     r31      Open; the views read the flow's
                               more capacitance than sign-off's                         timing, not sign-off's
Typical-only memory views      Timing at the memories with a 10% derate,       r26      Estimates
                               memory power and static drop
Bump placement                 The drop figures need the bumps on the pads of  plan     Integration (section 8)
                               section 8, within about 2 um
Crosstalk                      Bounded in flat timing: +36.5 ps setup with     r33,     Bound met. No timing windows, no
                               coupling counted twice, +4.3 ps hold at FF      plan,    coupling between the top's wires
                               with none                                       10.6     and a lane's, no slew check
DRC deck coverage              Windows drawn at least once: lane 119 of 144    r32,     All draws pass. Never drawn:
                               (own draw and 16 seeds, r32), top 353 of        r33      25 lane and 505 top windows
                               858 (own draw and 5 seeds, r33, section 3)
Locked cell limits             54,000 in the lane, 36,000 in the top, twice    limits   The lane synthesizes to 29,317
                               the specification's 27,000 and 18,000                    cells and the top to 35,094
                                                                                        (r33)
Shared response port           Four lanes streaming at the 12-cycle bound: a   review,  Open (doc/design_review.rst, E2).
                               5-beat fetch of another lane can idle a         r33      A miss of the project target
                               streaming lane for 4 cycles; 0.966 tuples a              of 1.0
                               cycle with fetches 29 to 53 cycles apart
Read data owed across resets   Dropped after a core reset as counted; needs a  r33      Integration (section 6)
                               fabric that returns every owed beat and owes
                               none at the engine's power-up
START after a core reset       Ignored while STATUS still shows the aborted    r33      Host waits for ABORTED without
                               job busy, up to 16 ``reg_clk`` cycles                    BUSY
Read pointer range             The response buffer's read pointer stays in 0   RTL      No testbench assertion checks it
                               to 4
Mutant 20                      The result arbiter's reset of ``delivered``     r33      Survives; no port or register
                               never taken                                              tells it apart
Scan capture                   Capture and pattern generation not run          r03      Open
=============================  ==============================================  =======  =================================

The cell limits are those of signoff/smj_lane.limits.toml and
signoff/smj_top.limits.toml.
