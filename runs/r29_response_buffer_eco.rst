.. ----------------------------------------------------------------------------
.. r29_response_buffer_eco.rst  Bring-up of the response buffer ECO
.. ----------------------------------------------------------------------------

==============================================
r29 Bring-up of the response buffer ECO
==============================================

This record covers the layouts that led to the ECO of release 1.3
(doc/plan.rst, section 10.7), all built at eight threads on release 1.2's
routed top, rebuilt from commit 7520f7a in the same build folder. Each step
below was a run of ``make eco-final`` with the change named, and the figures
are the flow's own unless a sign-off check is named. The ECO's synthesis of
the patched RTL comes to 35,086 cells, 17,172 registers and 11,026.2 um2,
against 33,979, 16,148 and 10,664.0 um2 for release 1.2.

1. Edits
========

The first comparison of the two synthesized netlists by structure alone found
4,427 changed endpoints, mostly in the run write adapter and the result
arbiter, which the patch does not touch, because synthesis had restructured
their logic. Simulating both netlists on the same random words at every
register, clock gate, macro and port brought that to 542, almost all in the
run read adapter. Words are drawn at ones rates of 1/2, 7/8 and 1/8, so that
wide AND and OR terms are seen with both values.

2. Congestion
=============

With every new cell started at its sibling's place or the mean of its
connections and legalized, 1,845 cells moved over 12 rows, global routing left
an overflow of 30,121 tracks at up to 277% near (270.2, 157.3) um, in the run
read adapter's corner of the band, and detailed routing stopped with 111,415
markers (53,414 shorts). Global placement of the new cells alone, with every
released cell fixed, at a target density of 0.60, left an overflow of 184 that
incremental routing cleared, and detailed routing ended without a marker.

3. Area and hold cells
======================

The first routed ECO met timing after its timing round (setup +4.7 ps with
coupling doubled, hold +2.9 ps at FF) and came to 9,862.4 um2 of standard
cells, 362.4 um2 over the locked goal of 9,500 um2. The released top holds
8,343 hold cells of 531.1 um2. Followed to their endpoints as in r18, they
are listed below with the number that the final ECO removed.

====================  ==========  ========
Endpoint of the       Hold cells  Removed
chain
====================  ==========  ========
Scan link             6,598       5,016
Register ``D``        1,399       672
Port                  249         166
Other logic           82          74
Memory pin            4           3
Logic and scan link   9           1
Logic and ``D``       2           2
Total                 8,343       5,934
====================  ==========  ========

The counts are from the layout of step 5 below, before port chains were kept
whole. Removing every hold cell and letting the timing round pad again left
hold at -0.1 ps with coupling at its value, so the stage failed. Keeping
10 ps at every endpoint, in both modes, at SS and FF, with coupling at its
value and at none, removed 3,097 and left 9,534.2 um2 before the timing round.
Keeping 5 ps removed 5,934 and left 9,366.5 um2. Port chains were kept whole
later (section 6), which leaves 5,861 removed.

The scan links are four fifths of the hold cells, as in r18, and 1,582 of
them stay. Reordering the released chains so that no link crosses between
gated branches was not tried, because the area goal is met without it.

4. Setup
========

The patched cones were copied at synthesis sizes and hung their loads on
released nets. The reset's inverter ``_34519_`` (INVx1) came to a fanout of
58 and 112.9 fF, with a slew of 1.8 ns, and the timing round stopped at
-114.8 ps on the scheduler's ``gnt_commit_q[1]`` when its setup repair
judged further steps not worth their area. The logic stage now places the new
cells by timing as well and repairs slew, capacitance and setup on placement
estimates before routing, with every released cell kept at its size. The
timing round then closed at +34.6 ps with coupling doubled. Letting that
repair resize released cells as well closed at +31.1 ps but resized 3,183
released cells and moved 271, so it was not kept.

5. Equivalence
==============

The sign-off equivalence check failed twice.

- 116 of 17,178 registers, all in the run read adapter's request path
  (``next_beat``, ``unrequested``, ``reserved``, ``outstanding``,
  ``out_data_q``). The released layout's net ``_17428_`` carries the
  complement of synthesis's net of that name, because the placement's repair
  put an inverter pair across ``_15515_`` and left the names where they were.
  The edits now simulate the layout's netlist too and take a released net only
  where its words are those of the patched net.
- 8 registers (``unrequested[6]``, ``write_ptr``, ``next_beat[5]`` and
  ``out_data_q[34]`` among them). Their new logic differs from the released
  only in a rare state, a request of five beats, which the random words did
  not reach, so they were taken as unchanged. Nets that the registers of the
  patched module reach are now equal only in form, and words stand only for
  the rest. The check then passed.

6. Flat timing and the crosstalk bound
======================================

On the layout of section 4, the crosstalk bound (``make flat-coupling``)
failed on hold with no coupling.

.. code-block:: text

   # func, hold at ff, endpoints with negative slack: 3
   Endpoint: u_dist.beat_data[5]$_DFF_P_           -6.4   slack (VIOLATED)
   # func, hold at ss, endpoints with negative slack: 1
   Endpoint: u_dist.beat_data[5]$_DFF_P_           -1.2   slack (VIOLATED)

``tin_data[5]`` had lost its hold cells. Its budget counts from the clock's
mean arrival, which the removal estimate did not follow, so chains fed by an
input port are now kept whole, and a second timing round, eco_hold, repairs
hold at FF with no coupling (at first with setup judged with coupling at its
value, section 7). The bound's setup then failed at -1.6 ps on
``rw_data[170]``, which the timing round had left at +31.3 ps. That is the
port budgets' clock reference of r25 again, and the ECO's setup margin is now
45 ps. The next layout met the bound with +22.0 ps of setup and +3.1 ps of
hold.

The layouts are compared below, in flat timing with the lanes' parasitics, in
ps.

==============================  ===========  ==========  ==========  ============
Layout                          Setup, 2x    Hold, SS,   Hold, FF,   Cell area
                                coupling     none        none        (um2)
==============================  ===========  ==========  ==========  ============
Port chains shortened           +15.8        -1.2        -6.4        9,477.2
Port chains kept, eco_hold      -1.6         +15.3       +3.1        9,410.8
Setup margin 45 ps              +22.0        +18.0       +3.1        9,413.5
Leaf groups of 32, eco_hold     +28.5        +15.4       +3.1        9,407.3
within the released bound
==============================  ===========  ==========  ==========  ============

7. Clock slew and the second timing round
=========================================

The first whole sign-off of the ECO passed every check but the clock slew
limit of 60 ps, which 256 clock pins of lane 2's fifth entry broke at up to
184.3 ps (``clocks``, slew/func/TT). Each new gate had taken as many leaf
buffers as its sibling's clock net drives, and lane 2's sibling drives one
buffer ahead of its nine leaves, so its 256 flops shared one leaf buffer. They
are now halved by place into groups of at most 32. That layout's second
timing round, which judged setup with coupling at its value, resized the port
path from ``rr_rsp_data[179]``, which then read -67.0 ps in flat timing under
the bound. The round now repairs within the released top's bound, and the
layout met it with +28.5 ps of setup and +3.1 ps of hold.

8. Frozen table
===============

The first [frozen] check failed on the 24 registers that synthesis renamed
(``read_ptr[0]$_SDFF_PP0_`` to ``read_ptr[0]$_SDFFE_PP0P_``, for example),
which count as removed, and on 628 resized cells that had not moved, which
an except entry may not name. scripts/eco_frozen.py now lists the renamed
registers, and only those resized cells whose place the final DEF changed.

9. Not run
==========

Scan capture and pattern generation were not run, as in every release. The
ECO's sign-off and every own check ran in the run of record r30.
