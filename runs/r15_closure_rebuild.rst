.. ----------------------------------------------------------------------------
.. r15_closure_rebuild.rst  Nine lane chains, memory vias, ECO stage, por_n
.. ----------------------------------------------------------------------------

==========================================
r15 Closure rebuild of both levels
==========================================

Both levels were rebuilt from synthesis with the changes that closure called
for, and each was judged at global route or after the ECO stage before the run
of record (r17). The causes and fixes are listed below.

==================  =============================================  ================================================
Item                Cause                                          Fix
==================  =============================================  ================================================
Chain length        Eight lane chains for 10,324 flops, 1,290 or   Nine lane chains (``scan_in[8:0]``), 52 top
                    1,291 flops each (r03)                         scan ports, the top's own chains on 36 to 51
M4.W.3 in the top   The lane's memory grid joined each 0.096 um    Each bar via is rebuilt with one 216 x 24 nm
                    supply bar to its M5 strap with two V4 cuts    cut and an M4 of 0.238 x 0.024 um, which is
                    whose M4 filled the bar, an even multiple of   legal alone and lies inside the bar
                    the M4 width
``por_n`` alone     The job counter was also the read tags' job    The tags carry a copy taken at the job's start
in mid-job          number, so the clear dropped the job's own     (``rtl/top/smj_core_ctrl.v``)
                    read data and the job never ended
Scan port budgets   The SDC still put ports 46 and 47 on           Ports 0 to 49 on ``core_clk``, 50 on
                    ``fab_clk`` and ``reg_clk``                    ``fab_clk``, 51 on ``reg_clk``
Corridor            One or two gcells at the mouth of the          M4 keeps all its tracks (adjustment 0.00)
                    directory pair's channel at 100% of their
                    horizontal capacity
Pass-through pins   The east pins were spread on their own, so     Each ``pe_`` pin takes the height and layer
                    two engines could not abut                     of its ``pw_`` partner
==================  =============================================  ================================================

The bar vias were judged by the kit's deck on windows of the lane's pdn stage,
one memory footprint and 1 um around it, with the memories empty as in the
top's GDS. M4.W.3 went from 8,868 markers to none, and no other rule changed in
number or place. The memory report still finds every supply bar reached, and
``check_power_grid`` passes. Each bar crossing has one V4 cut instead of two,
which raises the estimate of the drop to a memory from 1.6 to 2.0 mV
(flow/smj_lane.cfg.tcl).

The ECO stage stopped the first routed top: the scan input of a core chain was
still timed from ``reg_clk`` (6 ns of input delay), which read -5,546.9 ps of
setup in ``func``. No repair could mend that, and the stage failed on the
negative slack as it should. The SDC was corrected and the top rebuilt. In
global routing the corridor had two full gcells at (152.2, 99.2) and
(152.2, 104.3) um. Global routes of the same clock-tree database gave the
counts below.

=====================================================  ===============
Adjustments (M2 M3 M4 M5 M6 M7)                        Full gcells
=====================================================  ===============
0.20 0.20 0.05 0.10 0.00 0.10 (as before)              2
0.15 0.20 0.05 0.10 0.00 0.10                          1
0.20 0.20 0.00 0.10 0.00 0.10 (kept)                   0
=====================================================  ===============

The ECO stage was also tried on the routed lane of r14 with its hold margin
forced to 15 ps and 25 ps, to show the repair path. At 15 ps it inserted 707
buffers and rerouted 1,518 nets with no router marker, and hold at FF rose from
13.0 to 15.4 ps. The router's hold repair also pads endpoints that meet the
margin narrowly. tools/repair_options.tcl therefore keeps it to the endpoints
below the margin, which took the same case to 22 buffers and 44 nets.

With the real margins (setup 0 ps, hold 6 ps in the lane and 3 ps at the top,
doc/plan.rst) the stage changed nothing at either level. Worst slack in ps
after routing, flow timer:

=====  =====  ======  ==========  ==========
Mode   Check  Corner  Lane        Top
=====  =====  ======  ==========  ==========
func   setup  SS      +40.5       +20.0
func   hold   SS      +35.7       +28.4
func   hold   FF      +8.1        +9.7
shift  setup  SS      +3541.9     +930.3
shift  hold   FF      +8.1        +9.7
=====  =====  ======  ==========  ==========

The scan shift simulation passes through all 9 lane chains (1,147 or 1,148
flops) and all 52 top chains (261 to 1,148 flops, 1,248 cycles at 10 ns). The
floorplan checks of both levels pass, chain length included, and both
chain-length rows left ``signoff/pending``. Flat timing (``make flat-timing``)
gave +21.5 ps of setup at SS and +9.7 ps of hold at FF on ``core_clk``, +24.1 ps
of setup out of the lanes and +47.4 ps of hold into them.

The hold paths that were thinnest at the top in r14 (+6.9 ps at sign-off,
+4.6 ps flat) were scan links inside the top, from the result arbiter's output
register to the lane 2 receive FIFO (``u_arb.u_output.out_data_q[172]`` to
``u_arb.g_lane[2].u_fifo.gen_entry[7].entry[34]``, QN straight to SI). Both
ends are on ``core_clk`` behind different clock gates, and the capture clock
arrived 21 ps after the launch clock through one more leaf buffer. They do not
cross a lane boundary. Flat timing's worst hold was the same kind of path,
2.3 ps lower because of its own parasitics.

Sign-off of both levels on this build was run as a check before the run of
record, each with a folder of its own. The lane passed every check but
record, whose wire length had moved 2% from r12's. The top passed every
check, drc included with no M4.W.3 marker, but levels and record: its lane
run was in another folder, so no lane run had judged its GDS, and its power
had moved from the recorded 198.6 mW to 49.3 mW. That ir check passed at
0.98% and 1.36% only because it counted no lane power (r16).
