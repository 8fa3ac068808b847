.. ----------------------------------------------------------------------------
.. r20_run_of_record.rst  Clean make signoff and make handoff of release 1.1
.. ----------------------------------------------------------------------------

==========================================
r20 Run of record: lane PASS, top OPEN
==========================================

``make signoff THREADS=8`` ran on a clean checkout of commit e2d3820 with an
empty build folder, from 01:01 to 02:19 (78 minutes), and ``make handoff``
followed. The top's layout repeated run h of r19 exactly (ECO stage with no
change, setup +42.5 ps and hold +3.7 ps in the flow's own timer). The
verdicts and the project's own scripts are listed below (runs/excerpts/).

==============================  ====================================================================
Step                            Outcome
==============================  ====================================================================
Lane sign-off                   SIGNOFF PASS, 28 checks
Top sign-off                    SIGNOFF OPEN, 28 checks pass, open only ``goals`` on ``power_mw``
                                (195.67 mW against 195.0, pending)
Drop at the lanes' pins         1.59% VDD, 1.87% VSS in the top (``make top-lane-drop``)
Drop of both levels             1.81% VDD, 2.05% VSS against 3% (scripts/check_ir_total.py)
Scan shift                      All 9 lane chains and all 52 top chains pass
Flat timing                     +42.5 ps setup at SS, +3.7 ps hold at FF on ``core_clk``
Floorplan and SLVT checks       Both levels pass; 0 SLVT cells of 185,144
Four-state check                test=pairloop and test=resets, 0 unknown edges
Final-netlist bench             test=pairloop on both final netlists, BENCH PASS, 0 unknown
                                edges, ``pair_issue_cycles`` 6
Hand-off                        24 views, read-back 31 passed, 0 failed
==============================  ====================================================================

The worst paths at sign-off, mode ``func``, are listed below in ps, with the
flat timing of each clock beside them. Setup is at SS and hold at FF.

==========  =====  =======  =======  ===================================================================
Clock       Check  Sign-    Flat     Worst path at sign-off
                   off
==========  =====  =======  =======  ===================================================================
core_clk    setup  +56.2    +42.5    ``u_write.g_lane[0].u_lane.slot_write_ptr[3]`` to
                                     ``u_write.u_output.out_data_q[282]``
core_clk    hold   +3.7     +3.7     ``u_read.g_lane[3].u_lane.g_entry[2].data[196]`` to
                                     ``g_entry[1].data[114]`` (scan link, QN to SI)
fab_clk     setup  n/a      +105.2
fab_clk     hold   n/a      +10.5
reg_clk     setup  n/a      +3389.2
reg_clk     hold   n/a      +11.9
lane        setup  +64.3    +47.0    inside each lane
lane        hold   +13.0    +13.3    inside each lane
==========  =====  =======  =======  ===================================================================

The top's thinnest hold is a scan link inside the read adapter, 3.7 ps at
sign-off and in flat timing against the ECO stage's margin of 3 ps. It fell
from +11.3 ps in release 1.0 because hold is now repaired once, on global
routes, to 10 ps, and global routes read it 6.5 ps better than extraction
(+10.2 ps against +3.7 ps).
Setup rose from +34.8 ps to +56.2 ps, and the lane's from +51.3 ps to
+64.3 ps. No path that crosses a lane boundary is within 30 ps of zero at FF in
flat timing (``lane_out`` +31.2 ps, ``lane_in`` +57.0 ps).

Global routing had no overflow at either level. Usage by layer:

=====  =========  =========
Layer  Lane       Top
=====  =========  =========
M2     18.3%      26.6%
M3     29.2%      20.8%
M4     29.1%      35.2%
M5     16.5%      12.6%
M6     16.6%      35.9%
M7     n/a        14.6%
=====  =========  =========

The router named (149.3, 148.2) um the top's tightest area, at 120% of what
detailed routing can fill, and 3.4% of the die above 100%, all in the band;
detailed routing finished with no marker at both levels.

Before and after
================

The top's cells, area and power on the workload at TT are listed below by
class, from the final DEFs and the sign-off power reports of r17 and r20.
Power is in mW and an estimate, because the memories have typical views only.

=====================  ======  ========  =====  ======  ========  =====
Class                  Cells   Area um2  Power  Cells   Area um2  Power
                       r17     r17       r17    r20     r20       r20
=====================  ======  ========  =====  ======  ========  =====
RTL cells, sized       34,984  7,890.1   6.90   34,075  7,805.3   7.14
Clock tree             837     195.3     3.29   1,067   151.4     3.11
Port buffers           1,712   128.0     0.44   2,329   171.1     0.96
``load_slew``          16,242  1,644.3   4.80   3,672   320.5     2.50
``rebuffer``           8,819   772.1     1.90   2,538   204.1     1.09
``hold``               9,242   614.0     0.26   7,927   504.5     0.24
All standard cells     71,836  11,243.8  17.59  51,608  9,157.1   15.03
=====================  ======  ========  =====  ======  ========  =====

The sign-off figures of the top are listed below.

=====================================  ==============  ==============
Figure                                 r17             r20
=====================================  ==============  ==============
Power on the workload, TT              198.21 mW       195.67 mW
Clock network                          3.49 mW         3.31 mW
Sequential                             6.14 mW         6.20 mW
Combinational                          7.96 mW         5.52 mW
Macros, lanes included                 180.62 mW       180.64 mW
Lanes' share (4 lanes)                 148.93 mW       148.95 mW
Wire length                            799,525 um      755,081 um
Global route overflow                  0               0
Setup / hold slack at sign-off         +34.8 / +11.3   +56.2 / +3.7
Static drop at sign-off, VDD / VSS     2.97% / 3.24%   2.42% / 2.15%
=====================================  ==============  ==============

The top's standard cell area meets its goal of 9,500 um2 with 343 um2 to
spare. The power misses its goal of 195.0 mW by 0.67 mW and stands in
signoff/pending with its three attempts (r19). The top's own cells draw
15.0 mW, of which the flip-flops and clock gates take 6.2 mW and the clock
tree 3.1 mW, and the pass-through bus with its registers and repeaters about
4.5 mW.

The top's static drop now passes at sign-off, with each bump fed over its pad
(r19, section 5). It reads 2.42% VDD at ``u_lane1`` and 2.15% VSS at
``u_lane0``, the nodes where the analysis draws each lane's 37.24 mW, against
the top's 2.5%. The lane reads 0.22% and 0.18%, as in r17. Coverage at the
top is 99.9% of lines and 99.6% of branches, and the mutants are 28 of 30 and
18 of 20, with the four survivors of r10, which doc/testplan.rst lists.

Hand-off
========

``make handoff THREADS=8`` then wrote 24 views into build/handoff/ (417 MB)
with the manifest of their stages, commit and checksums, in two minutes, since
``make signoff`` had built the views that the top reads. The manifest gives
the commit as e2d3820 with changes, because ``--record`` had rewritten
runs/signoff.csv in the checkout. The read-back passed 31 items and failed
none:

.. code-block:: text

    smj_lane   timing   smj_lane_func.sdc            constraints PASS no unmatched object, worst setup at ss 47.0 ps, hold at ff 13.3 ps
    smj_lane   timing   smj_lane_logic.v             link        PASS 33389 instances, each with a view at ss, tt and ff
    smj_top    layout   smj_top_pins.txt             pin order   PASS 2351 pins, each on its edge and layer in the abstract
    smj_top    stream   smj_top.gds                  layout      PASS top cell smj_top, 320.166 x 250.560 um as frozen, 217 cells, smj_lane merged 4 times
    smj_top    timing   smj_top_logic.v              link        PASS 51618 instances, each with a view at ss, tt and ff
    smj_top    timing   smj_top_func.sdc             constraints PASS no unmatched object, worst setup at ss 42.5 ps, hold at ff 3.7 ps
    smj_top    timing   smj_top_func_ss.lib          liberty     PASS cell smj_top, 2351 pins as the netlist's ports, 4662 arc sets, 21 pins without one
    # 31 passed, 0 failed

Its self-test failed a truncated Liberty, an SDC that names a missing port and
an empty LEF, each as it should.

Not run
=======

The further DRC draws of r17 (``--seed 1`` to ``3``) were not repeated on the
layouts of this release, whose sign-off drew 36 of the lane's 144 windows and
172 of the top's 858, all clean. No crosstalk analysis was run. The scan
chains were shifted but not captured, as before.
