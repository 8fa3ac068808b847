.. ----------------------------------------------------------------------------
.. r19_top_repairs.rst  Top repairs by stage, judged at global route
.. ----------------------------------------------------------------------------

===========================================
r19 Repairs of the top, stage by stage
===========================================

The classes of r18 were fixed at their causes in the top's flow, and each
change was judged at global route or on the final database of the flow before
the run of record. Every run below starts from the synthesized netlist of
release 1.0 and the lane views of its time, at eight threads. Area is the
movable cell area after the route stage's repair, and slacks are the flow's
own at FF (hold) and SS (setup).

1. Changes
==========

The changes and their reasons are listed below.

==========================  =========================================  =============================================
Class                       Cause (r18)                                Change
==========================  =========================================  =============================================
Crosstalk buffers           The router's repair buffers every net       Turned off from detailed placement on
(15,209 ``load_slew``)      into or over a hardened block, 13,612       (``cfg(crosstalk_repair)``), with the reason
                            nets, most of which never reach a lane      in doc/plan.rst, section 10.6
Placement repeaters         Timing-driven global placement buffered     Global placement weights nets only
(7,802 ``rebuffer``)        11,499 nets on estimated wires              (``-keep_resize_below_overflow 0``), and the
                                                                        repair of detailed placement buffers to the
                                                                        libraries' limits
Hold after the tree         Repaired to 15 ps on estimated wires,       Hold is repaired once, on global routes, to
(6,881 ``hold``)            then again on global routes                 a margin derived from the sign-off corners
Clock tree power            888 leaf buffers, all BUFx12, drew 1.2 mW   The builder sizes the tree from BUFx4, x6f,
                            inside the cells                            x8 and x12, with a BUFx12 root
==========================  =========================================  =============================================

2. Runs
=======

The runs that led to the changes are listed below. Hold cells are those that
the route stage's repair added.

===  ========================================  ==============  ========  ==========  ============  ============
Run  Change                                    Overflow        Area um2  Hold cells  Setup ps      Hold FF ps
===  ========================================  ==============  ========  ==========  ============  ============
a    Crosstalk off, no placement buffering,    2 gcells,       n/a       n/a         n/a           n/a
     hold once on global routes (8 ps)         first global
                                               route
b    as a, M2 adjustment 0.15                  1 gcell after   9,136.6   6,432       n/a           n/a
                                               repair
c    as a, M2 adjustment 0.10                  1 gcell, first  n/a       n/a         n/a           n/a
                                               global route
d    as c, placement density 0.50              0               9,117.9   6,079       +41.7 GR,     +8.5 GR,
                                                                                     +54.5 final   +5.9 final
e    as d, tree bound 20 ps with no skew       0               9,269.4   8,733       +24.9 GR      +8.1 GR
     spent on setup
f    as d, chain ends of reset flops, power    0               9,227.7   7,656       +31.3 final   +3.2 final
     recovery on global routes
g    as f without power recovery, tree of      0               9,081.4   6,629       +33.7 final   +3.1 final
     four buffer sizes
h    as g, hold margin 10 ps on global         0               9,157.1   7,911       +42.5 final   +3.7 final
     routes, lane placed without buffering
i    as h, no setup repair before the tree     0               9,187.3   7,523       +31.1 final   +3.4 final
===  ========================================  ==============  ========  ==========  ============  ============

The overflow of runs a to c sat in the corridor east of the lane channel
(178.9 to 179.6 um, 91 to 99 um), where the register port's logic and flops
had been packed once the placer no longer buffered. A density target of 0.50
spread them, and every later global route was clean.

The tree of run e was built to a 20 ps bound with no skew spent on setup. Its
own skew fell from 33 ps to 26 ps, but hold on global routes then needed 3,400
endpoints padded against 2,263, and the setting was dropped. Power recovery
on global routes (run f) changed no cell. In runs f and g the ECO stage padded
four endpoints that extraction read 5 ps below the global routes, so the top's
hold margin on global routes was raised from 8 to 10 ps (doc/plan.rst, section
10.6), after which the stage changed nothing (run h). Leaving setup alone until
the tree (run i) moved the buffering to the tree stage, which then inserted
3,125 buffers against 2,524 before, so detailed placement keeps its setup
repair.

3. Power
========

Sign-off's power check was run alone on runs d and g (``--only power``). The
lanes' share below is that of release 1.0 (4 x 37.23 mW), and every figure is
an estimate, because the memories have typical views only.

=========================  ========  =======  =======
Top, mW                    r17       d        g
=========================  ========  =======  =======
Clock tree                 3.29      3.47     3.11
Flip-flops and gates       6.34      6.40     6.39
``load_slew``              4.80      2.62     2.64
``rebuffer``               1.90      1.03     1.01
Port buffers               0.44      1.04     1.02
Hold cells                 0.26      0.20     0.18
Other logic                0.57      0.72     0.73
Band memories and adders   31.69     31.69    31.69
Top alone                  49.27     47.17    46.76
With the lanes             198.21    196.10   195.69
=========================  ========  =======  =======

The pass-through bus is most of what is left. Its 513 wires cross 290 um of the
corridor at 1 GHz, and the cells in the corridor switch 3.4 mW of wire and pin
load, against 1.1 mW inside the cells. Its timing has over 400 ps of slack at
SS.

A tree of the same four sizes in the lane raised the lane's clock power from
2.30 to 2.58 mW (622 clock cells against 367), so the lane keeps its tree of
BUFx12.

Not tried: fewer and stronger repeaters on the pass-through bus. Each of its
bits carries three or four buffers of x2 and x3 that drive about 20 fF each,
with slews of 110 to 135 ps and over 400 ps of setup slack. Their own power is
about 0.3 mW of the corridor's 4.4 mW, and the wire they drive stays the same,
so no such change could close the 0.7 mW that the goal still misses.

4. Unknown scan output on the final netlists
============================================

``make bench-final`` of release 1.0 failed on 566 edges of an unknown
``scan_out[7]`` in ``func``, from 109.375 ns, with the flops started at random
values (``random:1``). The output comes straight from ``u_lane0/scan_out[7]``.
Lane 0's chain 7 ended on ``u_res_sender.data[24]``, a flop without a reset
behind the clock gate ``u_res_sender.u_data_gate.u_icg``, whose ``QN`` drives
the port through ``output2335``. The first pin that carries the unknown is a
memory output. ``u_store.u_bank0.u_mem`` drives ``rd_out[63]`` and
``rd_out[24]`` unknown from time 0, since a random start sets only the kit's
flops. The lane's reset synchronizer started at random and released the logic
for one cycle before the reset arrived, so at 1.875 ns the join loaded those
words into ``u_join.entry0``. Through the key compare the gate's enable was
unknown at 2.5 ns, the gate's latch took it, and ``data[24]`` loaded an
unknown at 3.125 ns. The enable then fell with the reset, so the flop held the
unknown until the first pair at 815.6 ns. Seeds 1, 3 and 6 failed (seed 6 on
lane 3's chain 7), and seeds 2, 4, 5 and the all-zero and all-one starts
passed. At RTL the scan outputs are tied low, so the RTL bench cannot see it.

The cause is in the stitch, which chose each chain's last flop by place
alone. A flop that the reset does not set can hold a value from before the
reset until it is next loaded. flow/scan_stitch.tcl now finds the flops that
the reset ports set, by passing constants through the ungated flops one edge
at a time with the resets and mode ports held, and ends every chain on one of
them (doc/plan.rst, section 6.4). Chains change length by at most one. The
check itself is unchanged, and ``make signoff`` now runs it.

5. Drop where the lanes' current enters the top
===============================================

The drop check of release 1.0 read no node where the lanes' current enters
the top's grid. ``make top-lane-drop`` now analyses the top's final grid in
OpenROAD with each lane's power split over the points of its M6 bars in
proportion to the lane's own current map (1,025 VDD and 1,027 VSS points a
lane, which add up to 37.23 mW). The router's own grid analysis read the
lanes' lumped nodes at half of sign-off's figure, so OpenROAD runs this step
(tools/README.rst). With pins as sources, OpenROAD's lumped model gives
sign-off's figures of r17 to the last digit. The figures on the layout of
r17 are listed below, in % of 0.7 V, VDD and VSS.

=======================================  =============  =============  =============
Feed model                               Lanes' pins    Lane nodes,    Sum with the
                                                        lumped         lane's own
=======================================  =============  =============  =============
One point a bump, rows 41.1 and 21.1     3.10 / 2.91    2.97 / 3.24    3.32 / 3.09
Nine points over a 16 um pad, rows 27.7  1.59 / 1.87    2.42 / 2.15    1.81 / 2.05
and 7.7
=======================================  =============  =============  =============

The first model fed each bump at one 2 um square, and a rail's drop then
depended mostly on whether that square met one of the rail's own M8 straps
(off a strap the whole rail floated up by 2 to 4.6 mV). The plan feeds a bump
at several points over its footprint, so each bump now feeds its M9 strap at
nine points over a 16 um pad, every row whose pad reaches a strap feeds it,
and the rows move to 27.7 + 40j um (VDD) and 7.7 + 40j um (VSS), 20 um apart
as before. Of the ten offset pairs tried with pads, this one read within 0.03% of the
lowest on every figure, and lies 1.6 to 2.8 um from the offset at which the
lowest VDD pad leaves its M8 strap and the drop steps up (doc/integration.rst,
section 8). The grid itself is unchanged.
