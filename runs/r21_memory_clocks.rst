.. ----------------------------------------------------------------------------
.. r21_memory_clocks.rst  Memory clock power and port buffers of release 1.1
.. ----------------------------------------------------------------------------

=================================================
r21 Memory clocks and port buffers, measured
=================================================

This record measures release 1.1 before any change for release 1.2. It reads
the sign-off outputs of the run of record r20 (commit e2d3820): each level's
workload activity (``activity/activity.tcl``), power by instance
(``power/instances.tsv``) and final DEF. No flow was run for it. Every power
figure is an estimate, because the memories have typical views only.

1. Memory clock pins
====================

Each memory Liberty states 1.345 pJ for every rising and every falling edge
of each clock pin, with no ``when`` condition, so a clock pin draws
2.152 mW at 800 MHz whether or not the macro is accessed. The models and
the Liberty leave the memory and its read data unchanged in a cycle whose
enable is low. scripts/macro_clock_power.py lists, from a sign-off run's
files, each clock pin with its enable, the fraction of cycles in which that
enable is high on the workload, the fraction of cycles with a clock edge at
the pin, and the pin's power now and with an edge only in enabled cycles:

.. code-block:: text

   python3 scripts/macro_clock_power.py --run build/signoff/smj_lane \
       --memories build/kit/memories.txt --period-ns 1.25 --label smj_lane

========  ==============================  =====  ======  ========  =======  ========  ========
Level     Instance                        Clock  Enable  Enable    Edges    Pin now   Gated
                                                         high      at pin   (mW)      (mW)
========  ==============================  =====  ======  ========  =======  ========  ========
Lane      ``u_sort.u_cell6.u_buf.u_mem``  wclk   wen_in  25.4%     100%     2.152     0.547
Lane      ``u_sort.u_cell6.u_buf.u_mem``  rclk   ren_in  23.8%     100%     2.152     0.512
Lane      ``u_sort.u_cell7.u_buf.u_mem``  wclk   wen_in  25.4%     100%     2.152     0.547
Lane      ``u_sort.u_cell7.u_buf.u_mem``  rclk   ren_in  24.6%     100%     2.152     0.530
Lane      ``u_sort.u_cell8.u_buf.u_mem``  wclk   wen_in  25.4%     100%     2.152     0.547
Lane      ``u_sort.u_cell8.u_buf.u_mem``  rclk   ren_in  25.2%     100%     2.152     0.541
Lane      ``u_store.u_bank0.u_mem``       clk    ce_in   12.9%     100%     2.152     0.277
Lane      ``u_store.u_bank1.u_mem``       clk    ce_in   19.2%     100%     2.152     0.412
Top       ``u_sched.u_bitmap0.u_mem``     clk    ce_in   1.09%     100%     2.152     0.023
Top       ``u_sched.u_bitmap1.u_mem``     clk    ce_in   0.89%     100%     2.152     0.019
Top       ``u_sched.u_bitmap2.u_mem``     clk    ce_in   0.89%     100%     2.152     0.019
Top       ``u_sched.u_bitmap3.u_mem``     clk    ce_in   0.89%     100%     2.152     0.019
Top       ``u_sched.u_dir_range.u_mem``   clk    ce_in   1.98%     100%     2.152     0.043
Top       ``u_sched.u_dir_meta.u_mem``    clk    ce_in   1.98%     100%     2.152     0.043
========  ==============================  =====  ======  ========  =======  ========  ========

The lane's eight clock pins draw 17.21 mW of its 37.24 mW and would draw
3.91 mW gated, 13.3 mW less a lane and 53.2 mW less for the four lanes that
the top's figure holds. The band's six pins draw 12.91 mW and would draw
0.17 mW, 12.7 mW less. Against the top's 195.67 mW, that is about 66 mW
before the gates' own power. Each gate is one ICG cell whose clock pin
toggles every cycle, a few microwatts against the 2.15 mW of the pin it
gates.

The ``ce_in``, ``wen_in`` and ``ren_in`` pins are the wrappers' ``enable``,
``write`` and ``read``. The bitmap banks are enabled only on a commit, a
start or a dirty writeback, and the directory on a commit or a combine step,
so the band's memories run 1 to 2% of cycles. The stage buffers write a
quarter of the cycles, and the run-store banks are enabled in 13% and 19%.

2. Port buffers of the top
==========================

r20 has 2,329 port buffers (``input``/``output`` cells of ``buffer_ports``,
171.1 um2, 0.96 mW) against r17's 1,712 (128.0 um2, 0.44 mW). The final
DEFs give the cell that each top port drives or is driven by:

==================================================  =======  =======
First cell at a signal port                         r17      r20
==================================================  =======  =======
Port buffer                                         843      2,312
Repair buffer (load_slew, max_length, rebuffer)     1,470    1
Hold cell                                           16       16
Tie cell (constant address bits)                    14       14
None (unused input)                                 5        5
==================================================  =======  =======

The three clock ports are left out of the table.

Every port had a port buffer from detailed placement in both runs. In r17
the repairs of detailed placement and of the route stage then put buffers of
their own at 1,470 ports: 869 port buffers were left behind a repair buffer
and about 600 were replaced by one. r19 stopped that buffering, so the port
buffers stand as inserted: 2,312 sit directly on a port and 17 sit behind
the hold cells of 16 input ports. Hold repair resized 521 of them into
``HB`` delay cells; of the 509 that sit on a port, 388 are on ``pw_data``,
62 on ``tin_``, 54 on ``rr_rsp_`` and 4 on ``scan_in``, inputs whose minimum
input delay is zero. The power doubled because each port buffer now drives
its whole wire, which the repair buffers used to split.

None is left that no budget or limit needs. Sign-off's electrical check asks
for a buffer at each port that switches, and the buffered ports are data,
control and scan ports, each of which switches in ``func`` or ``shift``; the
17 behind hold cells are the same ports' buffers, and the 14 tied outputs
have none. The 0.52 mW more stands against the 3.1 mW less that the repair
buffers (``load_slew`` and ``rebuffer``) drew in r20 than in r17. No change
is made to the port buffers for release 1.2.

3. Other levers
===============

The workload power of the top in r20 is, in mW: lanes 148.95, band memories
with their stated power 31.69, the top's flip-flops and clock gates 6.20,
clock tree 3.11, combinational cells 5.52. Apart from the memory clocks,
the levers named in r19 (the pass-through bus's repeaters, at most 0.3 mW)
are left as they are; the gates of section 1 are the only change of this
step.
