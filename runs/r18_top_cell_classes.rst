.. ----------------------------------------------------------------------------
.. r18_top_cell_classes.rst  The top's layout-added cells by stage and cause
.. ----------------------------------------------------------------------------

===========================================
r18 Layout-added cells of the top, by cause
===========================================

1. Method
=========

The top of the run of record r17 (commit c49103d) holds 71,846 standard
cells, of which 37,864 are not in the floorplan's DEF and were added by
layout. 155 synthesized cells were removed. scripts/cell_classes.py reads the
stage DEFs of r17 and gives every added cell the first stage whose DEF holds
it, its step by name prefix, a reason and a place. Power is sign-off's
instance power on the workload at TT. flow/hold_paths.tcl times, with the
router's timer on final.odb and final.spef at FF in the flow's mode, the worst
hold path into the endpoint that each chain of hold buffers pads. The router runs
it as a stage after ``final`` (``STAGE=hold_paths PREVIOUS=final``, with
``HOLD_PATHS`` naming its table), and the script then reads that table. The
figures below are from run r18, which ran both on the files of r17 at three
threads. The generated report is runs/excerpts/r18_cell_classes.txt.
The script stops with exit 2 on a missing input or an unparsed line, and
was seen to do so on tests/cases/cell_classes_truncated.tsv, on a missing
table and on a floorplan DEF cut short.

The place of a buffer is judged on the net as synthesis left it: the nets
joined through the one-input cells that layout added. The places are taken in
the order of the table in section 4, so that a net that runs over a lane
and ends at a lane pin counts as a lane pin net. A net runs over a lane when
2 um or more of its wire lies inside a lane's outline (150.012 x 81 um). A
buffer is on a scan link when every load behind it is an SI pin.

2. Stage and step
=================

The cells by stage and step are listed below. Power is in mW.

============  ======  ============  =====  ======  ======  =========  ========
Step          place   detail_place  cts    route   Cells   Area um2   Power
============  ======  ============  =====  ======  ======  =========  ========
load_slew     0       1,022         11     15,209  16,242  1,644.3    4.80
hold          0       0             6,881  2,361   9,242   614.0      0.26
rebuffer      7,802   926           0      91      8,819   772.1      1.90
port buffer   0       1,712         0      0       1,712   128.0      0.44
clock tree    0       0             837    0       837     195.3      3.29
max_length    0       504           0      127     631     79.8       0.10
remap         0       0             0      237     237     22.9       0.00
wire          0       0             0      101     101     7.5        0.00
tie buffer    0       43            0      0       43      1.9        0.00
All           7,802   4,207         7,729  18,126  37,864  3,465.8    10.79
============  ======  ============  =====  ======  ======  =========  ========

The ECO stage added nothing. Global placement's repair made 11,499 rebuffers,
of which 7,802 are left. The rebuffers of detailed placement and of the route
stage come from setup repair, which names its buffers the same way.

3. Reason
=========

The reasons are derived as follows. Hold, port, clock and setup (remap and
the later rebuffers) follow from the step. A max_length or wire buffer is a
long wire. A load_slew buffer or a placement rebuffer is crosstalk when it
was added in the route stage and its net ends at a lane pin or runs over a
lane, a long wire when its net spans more than 90 um (the max_length buffers
of detailed placement sit on nets of 91 um and more), and slew otherwise. No
fanout limit is set, so only the tie buffers count as fanout. The router's
log does not name the reason of each net, so this split is an estimate.

==========  ======  =========  ========  =========================================
Reason      Cells   Area um2   Power mW  Where
==========  ======  =========  ========  =========================================
long wire   13,099  1,260.2    4.77      5,952 placement, 1,513 detailed placement,
                                         11 tree, 5,623 route
hold        9,242   614.0      0.26      6,881 after the tree, 2,361 route
slew        6,396   529.7      0.93      1,850 placement, 13 detailed placement,
                                         4,533 route
crosstalk   5,281   623.1      0.84      route only
port        1,712   128.0      0.44      detailed placement
setup       1,254   113.7      0.26      926 detailed placement, 328 route
clock       837     195.3      3.29      clock tree
fanout      43      1.9        0.00      tie buffers
==========  ======  =========  ========  =========================================

4. Place
========

The cells by place and reason are listed below.

============  ======  =========  ========  =========  =====  =====  =====  =====
Place         Cells   Area um2   Power mW  Crosstalk  Long   Slew   Hold   Other
                                                      wire
============  ======  =========  ========  =========  =====  =====  =====  =====
scan link     7,579   482.1      0.10      31         44     107    7,365  32
lane pin      5,710   540.4      0.31      3,425      1,995  59     108    123
top port      7,787   847.7      2.22      1,825      2,770  543    842    1,807
band memory   922     79.9       0.10      0          691    53     91     87
over a lane   0       0          0         0          0      0      0      0
band          15,866  1,515.7    8.07      0          7,599  5,634  836    1,797
============  ======  =========  ========  =========  =====  =====  =====  =====

Every net that runs over a lane (5,368 cells) also ends at a top port or a
lane pin, since it crosses a lane between the band and the north or south
edge, so the row "over a lane" is empty.

5. Crosstalk buffers
====================

The route stage's repair named 13,612 nets "into or over blocks that need
sharper edges" and inserted 15,978 buffers in 14,631 nets. Of its 15,209
load_slew buffers that remain, only 5,281 sit on nets that touch a lane pin
or run over a lane in the final routing. The other 9,928 lie on nets that
stay in the band, so the router's block rule reaches far beyond the lanes.

The 5,281 crosstalk buffers are measured below. A neighbour run is the
length over which a net's wire lies beside one other net on an adjacent track
of the same layer, a rough measure of coupling to one aggressor.

=========================================  ======  =========  ========
Nets                                       Cells   Area um2   Power mW
=========================================  ======  =========  ========
All                                        5,281   623.1      0.84
Over a lane, 20 um or more                 1,957   300.9      0.63
Neighbour run of 20 um or more             300     76.0       0.14
Both                                       214     59.6       0.12
Neither                                    3,238   305.7      0.19
=========================================  ======  =========  ========

A net over a lane crosses it whole (81.0 um at the 90th percentile, most on
M7). The buffers' own nets are short, 19.2 um at the median and 88.6 um at
the 90th percentile, and their longest neighbour run is 3.5 um at the median
and 14.0 um at the 90th percentile. Their wire is 38.2% on M7, 20.3% on M4,
16.7% on M6, 11.1% on M2, 7.9% on M3 and 5.8% on M5. Examples are
``load_slew30892``, ``load_slew31199`` and ``load_slew31204``, on nets into a
lane pin that cross a lane for 81.1 um, with own nets of 43.0, 32.0 and
38.7 um and neighbour runs of at most 4.4 um.

6. Rebuffers of placement
=========================

The 7,802 rebuffers of global placement answer long wires and slew, not
setup: the log gives their area as buffers and sizes "for limits of slew,
load and fanout" (GPL-1013, +13.98%). Their nets before buffering span
145.0 um at the median and 476.3 um at most, while each rebuffer drives
15.4 um of wire at the median and one load (nine at the 90th percentile, 32
at most). They are repeater chains on long nets: 5,952 on nets over 90 um
and 1,850 on shorter ones. The 926 rebuffers of detailed placement and 91 of
the route stage are setup repair.

7. Hold cells
=============

Each hold chain was followed to its endpoint, and the worst hold path into
that endpoint was timed at FF. Skew is the capture clock's arrival less the
launch clock's, or, for a port, less the port's input delay, which sits on
the clock's mean arrival. "Bare" counts the endpoints whose slack less the
hold cells' own delay is still 3 ps or more, the margin of the ECO stage. It
leaves out the wire and load that the cells add, so it is an estimate.

=====================  =========  =====  ========  ===========  ========  =====
Class                  Endpoints  Cells  Skew ps   Hold cells   Slack ps  Bare
                                         (median)  ps (median)  (median)
=====================  =========  =====  ========  ===========  ========  =====
Scan link              6,459      7,433  20.8      16.1         26.6      5,675
Port budget            681        830    19.4      41.8         23.6      141
Capture-clock skew     583        697    26.3      13.4         36.8      539
Chain ends in logic    346        282    n/a       n/a          n/a       n/a
=====================  =========  =====  ========  ===========  ========  =====

Scan links are four fifths of the hold cells. Their capture clock is later
than the launch clock by 15 ps or more at 6,052 of the 6,459 endpoints, for
example between gated branches: ``u_core_reset.logic_rst_q`` to
``u_arb.u_output.out_data_q[61]/SI`` (launch 172.8 ps, capture 210.3 ps,
64.4 ps of hold cells, slack +49.3 ps) and
``u_arb.g_lane[2].u_fifo.gen_entry[3].entry[19]`` to
``u_arb.u_output.skid_data[135]/SI`` (177.8 and 210.5 ps, 54.1 ps of hold
cells, +49.8 ps). At the port budgets the minimum input delay of 0 on the
mean arrival meets registers clocked later: ``pw_valid`` to
``u_passthru.u_west.valid_q`` (input at 110.1 ps, capture 135.1 ps, 66.4 ps
of hold cells, +60.3 ps) and ``pw_data[47]`` to
``u_passthru.u_west.data_q[47]`` (110.1 and 134.9 ps, 54.7 ps, +26.7 ps).
The skew class holds the memories' write data, for example
``u_sched.open_q[149]`` to ``u_sched.u_bitmap2.u_mem/wd_in[21]`` (175.6 and
211.3 ps, 78.3 ps of hold cells, +50.2 ps).

The repair after the tree padded 6,719 endpoints to 15 ps on estimated
wires, and the route stage padded 1,032 more. At sign-off's extraction the
padded endpoints read a median slack of 23.6 to 36.8 ps, well above the
ECO stage's 3 ps. 6,355 endpoints would keep 3 ps without their hold cells.

8. Not measured
===============

* The router's reason for each buffer of its repair: the split of section 3
  is inferred from the net, and the 9,928 band load_slew buffers may include
  the router's crosstalk nets.
* Coupling capacitance and noise: the neighbour run is geometry only, over
  preferred-direction wire on adjacent tracks.
* The slack each endpoint would have without its hold cells, timed again:
  "bare" subtracts the cells' arcs.
* The lanes' own added cells.
