.. ----------------------------------------------------------------------------
.. r22_crosstalk_bound.rst  Crosstalk bound in flat timing, and its repair
.. ----------------------------------------------------------------------------

===================================================
r22 Crosstalk bound in flat timing, and its repair
===================================================

No crosstalk analysis had been run on the engine. Sign-off and the flat
timing ground every coupling capacitor at its extracted value, and the
clocks' uncertainty (38 ps and 30 ps for setup, 8 ps for hold) was taken as
the allowance for crosstalk. This record bounds it. The flat timing (top
netlist, four lane netlists, both levels' final parasitics, one corner a
session) runs again with every coupling capacitor of the top and of each lane
grounded at twice its value for setup at SS, and at none for hold at SS and
FF, in both modes (``func`` and ``shift``): ``make flat-coupling``, from
``read_spef -coupling_reduction_factor``. ``make coupling-share``
(scripts/coupling_share.py) splits every net's capacitance into ground and
coupling.

Sections 1 to 3 ran on the final netlists and parasitics of the run of record
r20 (release 1.1), copied into a build folder of their own, at commit
b2bf907 and four threads: ``make flat-timing`` gave r20's reports line for
line, ``make flat-coupling`` failed in all three sessions (45 s), and the
self-test cases of the coupling script (tests/cases/coupling) failed and
passed as they should. Sections 4 and 5 ran on the working layouts of
release 1.2.

1. Worst slack on the layouts of release 1.1
============================================

The worst slack of each path group, in ps, is listed below for the plain flat
timing of r20 and for the bound (r20 layouts). Coupling is counted once in the
plain run, twice in the setup bound and not at all in the hold bound. The
``lanes`` column is the worst slack between a lane's own registers, which is
the same in all four lanes.

=====  =====  ======  ========  =========  =======  ========  =========  ========  =======  =======
Mode   Check  Corner  Coupling   core_clk  fab_clk   reg_clk  max_delay  lane_out  lane_in    lanes
=====  =====  ======  ========  =========  =======  ========  =========  ========  =======  =======
func   setup  SS      1x            +42.5   +105.2   +3389.2     +893.9     +49.7    +76.5    +47.0
func   setup  SS      2x        **-32.2**    +38.3   +3348.7     +894.7     +10.0    +19.5    +42.0
shift  setup  SS      1x          +3495.9  +3705.2   +3142.5     +936.8   +3549.7  +3576.5  +8797.0
shift  setup  SS      2x          +3361.8  +3690.4   +3059.9     +918.9   +3510.0  +3519.5  +8792.0
func   hold   SS      1x            +24.4    +30.5     +33.5          -     +77.1   +133.9    +41.7
func   hold   SS      0x         **-1.9**    +30.7      +4.0          -     +67.5    +97.6    +40.9
func   hold   FF      1x             +3.7    +10.5     +11.9          -     +31.2    +57.0    +13.3
func   hold   FF      0x         **-5.8**     +9.2  **-2.8**          -     +24.9    +37.2    +13.5
=====  =====  ======  ========  =========  =======  ========  =========  ========  =======  =======

Hold in ``shift`` gives the same figures as in ``func`` at both corners, with
and without the bound. Inside the lanes and across the lane boundary every
check keeps at least 10 ps, so the failures lie in the top alone.

2. Failing paths
================

Twelve endpoints fail the bound in ``func``: seven for setup at SS, one for
hold at SS and four for hold at FF. They are listed below with their plain
slack at 1x, which was read for each endpoint in a separate timer session that
loads the design as the script does, without a factor. Each net is given with
its total extracted capacitance and the part of it that is coupling, in fF
(scripts/coupling_share.py on the r20 top parasitics).

=====  =========================================  ================================  =======  =======  =========================================================
Check  Startpoint                                 Endpoint                          1x       Bound    Nets (total / coupling, fF)
=====  =========================================  ================================  =======  =======  =========================================================
setup  ``tin_data[255]``                          ``u_dist.beat_data[255]``         +107.6   -32.2    ``net76488`` 6.6 / 4.7, ``net82578`` 21.7 / 17.9
setup  ``tin_data[243]``                          ``u_dist.beat_data[243]``         +104.3   -18.4    ``net76475`` 5.9 / 2.8, ``net82574`` 22.2 / 18.0
setup  ``u_arb.u_output.out_data_q[155]``         ``pair_data[155]``                +120.9   -13.2    ``net76673`` 6.0 / 2.1, ``net80644`` 23.2 / 18.2
setup  ``u_arb.u_output.out_data_q[148]``         ``pair_data[148]``                +134.8   -11.9    ``net80636`` 16.7 / 11.5, ``net76665`` 21.8 / 17.9
setup  ``u_arb.u_output.out_data_q[140]``         ``pair_data[140]``                +122.6   -6.5     ``net76657`` 4.6 / 3.0, ``net85290`` 28.7 / 19.6
setup  ``u_arb.u_output.out_data_q[257]``         ``pair_keep[1]``                  +126.4   -4.4     ``net76869`` 9.3 / 5.2, ``net84397`` 16.9 / 10.6
setup  ``tin_data[90]``                           ``u_dist.beat_data[90]``          +121.3   -2.3     ``net76561`` 5.4 / 3.5, ``net82629`` 21.7 / 17.6
hold   ``tin_data[173]`` (SS)                     ``u_dist.beat_data[173]``         +44.6    -1.9     ``tin_data[173]`` 16.3 / 10.8, ``net76397`` 4.1 / 2.6
hold   ``tin_data[173]`` (FF)                     ``u_dist.beat_data[173]``         +18.6    -5.8     as above
hold   ``tin_data[171]`` (FF)                     ``u_dist.beat_data[171]``         +15.1    -3.1     ``tin_data[171]`` 11.7 / 5.5, ``net76395`` 4.5 / 2.7
hold   ``scan_in[51]`` (FF, ``reg_clk``)          ``u_reg_port.access_index[11]``   +19.0    -2.8     ``net76309`` 21.1 / 14.1
hold   ``u_arb.u_output.skid_data[96]`` (FF)      ``u_read.g_lane[3].u_lane.``      +5.6     -0.1     ``_11113_`` 0.3 / 0.0
                                                  ``u_sender.data[15]`` (SI)
=====  =========================================  ================================  =======  =======  =========================================================

Every setup failure is a port path of the ingest stream (``tin_data`` into
``u_dist.beat_data``) or of the result stream (``u_arb.u_output`` out to
``pair_data`` and ``pair_keep``). Each of them has one wire of 17 to 29 fF
with 81 to 89 um on M7, running north and south across lane 3 or in the
channel between lanes 2 and 3, on the next track to other wires of the
streams. From 63% to 82% of its capacitance is coupling, about 9 fF to each
neighbour. ``net82578``, for example, runs 86 um on M7 between ``net76634``
(result stream, 8.93 fF) and ``net78176`` (ingest stream, 8.92 fF). The
drivers of these wires are small: the ingest ports start with an ``HB1xp67``
input buffer followed by a ``BUFx2``, and the result ports are driven through
chains of ``INVx1``, ``INVx2``, ``BUFx2`` and ``BUFx3`` cells. At twice the
coupling ``net82578`` loads its ``BUFx2`` with 40 fF instead of 22 fF, the
slew at the register's D pin rises from 182 ps to 325 ps, the path from the
port grows by 130 ps and the setup time by 15 ps. With 104 to 135 ps of plain
slack none of these paths showed in the r20 reports.

The ingest hold failures are the short port paths to ``u_dist.beat_data``. The
wire of ``tin_data[173]`` runs 91 um on M7 across lane 2 beside the buffered
wire of ``tin_data[186]`` (9.04 fF). Without its coupling the port wire falls
from 16.3 fF to 5.5 fF, the ``HB1xp67`` input buffer's delay from 79 ps to 47
ps, and the data path from 97 ps to 54 ps, while the capture clock comes only
12 ps earlier. The least input delay of 0 counts from the mean clock arrival,
and this register's clock comes 43 ps after it at SS and 23 ps at FF, which is
the hold need inherent at the ports. On ``scan_in[51]`` the ``BUFx4f`` input
buffer drives a wire of 112 um, 86 um of it on M5 beside an ingest wire (9.53
fF), whose delay falls by 12 ps at 0x. The scan link from
``u_arb.u_output.skid_data[96]`` has no coupled data net. Its loss comes from
the clock tree, whose nets carry 10.4% coupling in the top: at 0x the launch
branch arrives 14.8 ps earlier and the capture branch 9.6 ps earlier.

The worst setup path loses 140 ps to the bound, against the 38 ps of setup
uncertainty that the plan counts as the allowance for crosstalk, and the hold
failures lose 6 to 47 ps against 8 ps. Nothing was repaired.

3. Nets with the largest coupling share
=======================================

Coupling is 43.1% of the top's extracted capacitance (60.6 pF of 140.4 pF,
1,445,254 entries) and 15.5% of the lane's (4.5 pF of 28.9 pF, 281,236
entries), r20 layouts. The share of each group of the top is listed below. A
net that only buffers a group's named net is counted with it, and the last two
columns count the nets of 2 fF or more and those of them with a share of 50%
or more. Nets under 2 fF are left out of the ranking because their delay is
set by the pin load of a few gates (0.46 to 0.58 fF an input) whatever their
share.

===============  ================================  =======  ========  ======  =========  ==========
Group            Prefixes                          Ground   Coupling  Share   2 fF+      50%+
                                                   (pF)     (pF)
===============  ================================  =======  ========  ======  =========  ==========
Pass-through     ``pw_``, ``pe_``, ``u_passthru``    1.72      0.46    21.0%        237          24
Ingest           ``tin_``, ``u_dist``                2.82      2.53    47.3%        566         306
Run write        ``rw_``, ``u_write``                3.82      3.09    44.7%        621         254
Run read         ``rr_``, ``u_read``                 3.30      2.43    42.4%        517         229
Result           ``pair_``, ``u_arb``                2.88      2.66    48.0%        514         288
===============  ================================  =======  ========  ======  =========  ==========

The 513-bit pass-through bus couples least. The four 256-bit streams carry
over 40% coupling each and hold most of the nets with a share over 80%, as the
ten nets of the top with the largest share show below (13,108 nets of 2 fF or
more).

===========  ==========  ========  ==========  ======  ======================================
Net          Group       Total     Coupling    Share   Largest neighbour (fF)
                         (fF)      (fF)
===========  ==========  ========  ==========  ======  ======================================
net80785     Result      22.76     19.11       84.0%   ``csr_wdata[26]`` (9.36)
net85292     Run read    20.53     17.09       83.3%   ``net85190`` (8.71)
net82578     Ingest      21.65     17.85       82.4%   ``net76634``, result (8.93)
net77423     Run read    22.59     18.59       82.3%   ``rr_req_addr[9]`` (9.15)
net76101     Run read    23.98     19.69       82.1%   ``net76109``, run read (9.84)
net76665     Result      21.79     17.86       82.0%   ``net84393``, result (8.87)
net82480     Run read    22.42     18.34       81.8%   ``net82471``, run read (9.15)
net85190     none        21.59     17.63       81.6%   ``net85292``, run read (8.71)
net76808     Result      21.80     17.75       81.5%   ``pair_data[151]`` (8.88)
net76020     Run read    22.19     18.07       81.5%   ``net76188``, run read (8.93)
===========  ==========  ========  ==========  ======  ======================================

In the lane no net of 2 fF or more exceeds a 72.5% share (``_16000_``, 3.6
fF), and its largest coupling is 13.9 fF on a 30.8 fF net (``net7178``). The
full lists are in build/smj_top/reports/coupling_share.rpt and
build/smj_lane/reports/coupling_share.rpt.

4. Repair
=========

The failures lie where small drivers meet long coupled wires, and the flow
never saw the bound. The ECO stage now reads the extracted coupling at twice
its value at SS and at none at FF (``cfg(eco_coupling)``) and repairs to its
margins there, so that the drivers of such wires are sized or buffered where
the bound asks for it. The steps below ran on the layouts of release 1.2's
RTL (memory clocks gated, commit e9f0d50 and later) at eight threads, each
judged by ``make flat-coupling``:

=====================================================  =========  =========  ========
Step                                                   Setup SS   Hold FF    Commit
                                                       2x (ps)    0x (ps)
=====================================================  =========  =========  ========
No repair at the bound                                 -54.6      -4.5       bec861c
ECO at the bound, one pass, top setup margin 5 ps      -18.3      +3.5       (work)
Two passes                                             -7.3       +3.5       (work)
Top setup margin 20 ps                                 -8.1       +3.5       (work)
Lanes' views of the bound in the top's ECO, lane scan  +5.7       +3.6       83e78d2
pins at 20% of the period
=====================================================  =========  =========  ========

A single pass left new buffers' wires estimated; the second pass repairs on
their extracted wires. What remained after that was two paths through a
lane's edge in ``func``: from lane 0's chain end to ``scan_out[2]`` and from
``scan_in[28]`` to lane 3's first flop. The top's ECO timed them against the
lanes' ordinary views, in which the lane's own wires count at their value, so
a larger margin at the top changed nothing. The lane writes two more timing
views for that, with coupling twice at SS and none at FF, which only the
top's ECO reads; and the lane's part of a scan path, which the lane counted
against 40% of the period although the top's scan port budget covers both
levels, now keeps 20%. The ECO stops the flow only on negative slack with
coupling at its value.

5. Result on the working layouts
================================

At commit 83e78d2, flat timing in ps (the lanes' columns are the worst path
between a lane's own registers):

=====  =====  ======  ========  ========  =======  ========  ========  =======  ======
Mode   Check  Corner  Coupling  core_clk  fab_clk  reg_clk   lane_out  lane_in  lanes
=====  =====  ======  ========  ========  =======  ========  ========  =======  ======
func   setup  SS      1x        +51.4     +141.4   +3373.5   +115.5    +117.4   +51.4
func   setup  SS      2x        +5.7      +90.4    +3336.7   +49.3     +54.4    +46.7
func   hold   SS      0x        +12.8     +30.4    +19.1     +64.5     +89.3    +33.6
func   hold   FF      1x        +5.5      +10.2    +15.3     +23.4     +43.7    +12.2
func   hold   FF      0x        +3.6      +6.2     +4.0      +27.0     +32.7    +9.5
=====  =====  ======  ========  ========  =======  ========  ========  =======  ======

The run of record of release 1.2 (r23) repeats the bound in ``make signoff``.

6. Not covered
==============

The bound counts every coupling capacitor at twice or zero times its value at
once, as if every neighbour switched against or along with the net at the same
moment. It uses no timing windows, so it overstates crosstalk delay, and a
path that fails it may pass a windowed analysis. The factor applies to the
clock nets as well, on both the launch and the capture side, so a hold check
whose capture clock is slowed by its neighbours is not bounded. Coupling
between a top wire over a lane and the lane's own wires below is in neither
level's parasitics and is not counted. Crosstalk noise (glitches) was not
analysed, slew and capacitance limits were not checked under the bound (the
two worst setup paths reach 325 ps and 329 ps at the D pin against the
library's 320 ps), and no corner other than SS and FF was run. None of the
failing paths passes through a memory, so none of their figures rests on the
typical-only memory views.
