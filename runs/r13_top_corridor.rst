.. ----------------------------------------------------------------------------
.. r13_top_corridor.rst  Top memory clocks and a 22 um corridor
.. ----------------------------------------------------------------------------

======================================
r13 Top memory clocks and the corridor
======================================

The power workload on the final netlist of r11 delivered no pair (PAIRS read
0 where 8,192 were expected) and no run was ever read back, although all 16
runs were written. The gate-level netlist showed why. Five of the six
scheduler memories had been hung after the tree on the nearest leaf net of
``core_clk``, and that leaf was behind an unrelated clock gate, for example
``u_sched.u_fresh_table.gen_entry[4].u_gate`` for ``u_bitmap0`` and
``u_read.u_output.u_out_gate`` for ``u_dir_meta``. Each memory was then
clocked only while that gate's enable was on. Only leaves whose buffers lead
back to the clock port without a clock gate are now taken. In the build below
the memories' leaf drivers are 3.4 to 9.5 um away, and the six clock pins
arrive within 40 ps of the registers' mean (359.6 ps). The power workload on
the new final netlist delivers every pair (run r14).

With the new leaves the top no longer routed cleanly. Global routing overflowed
by one track at a few gcell edges in the corridor, or in the channel of the
first bitmap pair (x 98.7 to 114.7 um), whose cells were placed at 54 to 80%.
Each idea was judged at global route, before and after repair:

=================================================  ===============  ======================
Variant                                            Overfull gcells  Result
=================================================  ===============  ======================
Settings of r11                                    0, then 2        channel at y 125 um
Pair channels capped at 50% of their sites         n/a              tree stage stopped: the
                                                                    nearest ungated leaf was
                                                                    25 to 57 um from each
                                                                    memory, 48.5 ps late
Pair channels of 20 um                             3                corridor, x 103-109 um
Corridor of 22 um                                  1                corridor, x 93 um
Corridor of 22 um and pair channels of 20 um       7                corridor
Adjustment M4 0.05 and M6 0, 21 um corridor        0, then 35       after repair
Adjustment M4 0.05 and M6 0, 22 um corridor        0, then 0        routed, 0 markers
=================================================  ===============  ======================

The last was kept. The band grows from 75.06 to 76.14 um and the die from
249.480 to 250.560 um high (1.278:1). The feed points of the grid did not
move. Detailed routing ended with no marker and no antenna fault. Worst slack
after extraction, from ``build/smj_top/reports/final_clocks.rpt``, in ps:

=====  =====  ======  ============  ===========  ===========
Mode   Check  Corner  ``core_clk``  ``fab_clk``  ``reg_clk``
=====  =====  ======  ============  ===========  ===========
func   setup  SS      +23.6         +101.4       +3399.8
func   hold   SS      +33.7         +40.2        +34.0
func   hold   FF      +11.8         +14.7        +12.6
shift  setup  SS      +3504.5       +3701.4      +3267.6
=====  =====  ======  ============  ===========  ===========

The routing margin is still thin. The tightest area reads 119% at global
route, and a 22 um corridor with the old adjustments missed by one track.
