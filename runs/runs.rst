.. ----------------------------------------------------------------------------
.. runs.rst  Table of implementation runs
.. ----------------------------------------------------------------------------

=========
Run table
=========

Every run that decided something has a record beside this table. Slack is the
worst at SS with 5% OCV and the locked uncertainty, in ps, with ideal clocks
before the clock tree. Hold before the tree is left out, because only the tree
makes it meaningful. DRC counts the router's markers. Area is the standard
cell area.

=====  ===========  ==================  ==========  =======  ==========  ========  =====  ===========
Run    Level        Stage reached       WNS         TNS      Hold        Overflow  DRC    Area (um2)
=====  ===========  ==================  ==========  =======  ==========  ========  =====  ===========
r01    lane         synthesis           see r02     n/a      n/a         n/a       n/a    7,208
r01    top          synthesis           see r04     n/a      n/a         n/a       n/a    10,659
r02    lane         detailed placement  +47.4       0        n/a         n/a       n/a    5,098
r03    both         scan stitching      +47.4       0        n/a         n/a       n/a    n/a
r04    top          detailed placement  -127.9      n/a      n/a         n/a       n/a    n/a
r04    top          detailed placement  +39.6       0        n/a         n/a       n/a    n/a
r05    top          crossings check     n/a         n/a      n/a         n/a       n/a    n/a
r06    both         testbench           n/a         n/a      n/a         n/a       n/a    n/a
r07    both         four-state check    n/a         n/a      n/a         n/a       n/a    n/a
r08    lane         routed, partial     +68.8       0        +7.0 (FF)   0         0      n/a
                    sign-off
r09    top          clock trees         +19.6       0        +13.5 (FF)  19        n/a    n/a
r11    top          routed              +39.2       0        +5.6 (FF)   0         0      n/a
r12    lane         whole sign-off,     +70.9       0        +13.2 (FF)  0         0      6,403
                    SIGNOFF PASS
r13    top          routed              +23.6       0        +11.8 (FF)  0         0      n/a
r14    top          whole sign-off,     +52.9       0        +6.9 (FF)   0         0      11,351
                    SIGNOFF OPEN
r15    lane         routed, ECO         +40.5       0        +8.1 (FF)   0         0      6,374
r15    top          routed, ECO         +20.0       0        +9.7 (FF)   0         0      11,244
r16    both         clean make          lane +51.3  0        +8.2 (FF)   0         0      n/a
                    signoff, top FAIL
                    on ir
r17    lane         run of record,      +51.3       0        +8.2 (FF)   0         0      6,374
                    SIGNOFF PASS
r17    top          run of record,      +34.8       0        +11.3 (FF)  0         0      11,244
                    SIGNOFF OPEN
r18    top          cells of r17 by     n/a         n/a      n/a         n/a       n/a    3,466 added
                    cause
r19    top          repairs by stage,   +42.5       0        +3.7 (FF)   0         0      9,157
                    flow's final
r20    lane         run of record,      +64.3       0        +13.0 (FF)  0         0      6,341
                    SIGNOFF PASS
r20    top          run of record,      +56.2       0        +3.7 (FF)   0         0      9,157
                    SIGNOFF OPEN
r21    both         memory clock power  n/a         n/a      n/a         n/a       n/a    n/a
                    of r20, measured
r22    top          crosstalk bound on  -32.2 (2x)  n/a      -5.8 (FF)   n/a       n/a    n/a
                    r20, flat, hold
                    at 0x
r23    lane         clean make          +27.7       0        +11.9 (FF)  0         0      6,402
                    signoff, PASS
r23    top          clean make          +73.0       0        +5.6 (FF)   0         0      9,079
                    signoff, FAIL on
                    gatesim and goals
r24    both         stopped in the      n/a         n/a      n/a         n/a       n/a    n/a
                    lane's sign-off
r25    top          SIGNOFF PASS,       +78.9       0        +4.6 (FF)   0         0      9,229
                    bound fails in
                    flat timing
r26    lane         run of record,      +27.7       0        +11.9 (FF)  0         0      6,402
                    SIGNOFF PASS
r26    top          run of record,      +60.8       0        +4.7 (FF)   0         0      9,272
                    SIGNOFF PASS
r27    lane         r26 rebuilt on a    +27.7       0        +11.9 (FF)  0         0      6,402
                    new machine, same
                    figures; DRC draws
r27    top          r26 rebuilt on a    +60.8       0        +4.7 (FF)   0         0      9,272
                    new machine, same
                    figures; DRC draws
r28    top          older run's stream  n/a         n/a      n/a         n/a       n/a    n/a
                    at RTL, 0.842
r29    top (ECO)    bring-up of the     +28.5 (2x)  n/a      +3.1 (FF)   0         0      9,407
                    ECO, flat bound
r30    lane         run of record,      +27.7       0        +11.9 (FF)  0         0      6,402
                    SIGNOFF PASS
r30    top          run of record,      +60.8       0        +4.7 (FF)   0         0      9,272
                    1.2, SIGNOFF PASS
r30    top (ECO)    run of record,      +66.7       0        +0.5 (FF)   0         0      9,407
                    1.3, SIGNOFF PASS
r31    top (ECO)    third timing round  +66.7       0        +3.1 (FF)   0         0      n/a
                    on r30's folder,
                    sign-off slack;
                    proof passes
r32    lane         run of record,      +27.7       0        +11.9 (FF)  0         0      6,402
                    SIGNOFF PASS
r32    top          run of record,      +60.8       0        +4.7 (FF)   0         0      9,272
                    1.2, SIGNOFF PASS
r32    top (ECO)    run of record,      +66.7       0        +3.1 (FF)   0         0      9,409
                    1.3, SIGNOFF PASS,
                    every own check
r33    top          development,        -16.0       n/a      n/a         0         0      n/a
                    failed ECO stage
r33    lane         run of record,      +27.7       0        +11.9 (FF)  0         0      6,402
                    SIGNOFF PASS
r33    top          run of record,      +63.7       0        +3.2 (FF)   0         0      9,400
                    1.4, SIGNOFF PASS,
                    every own check
r34    lane         LOOP_MAX check,     +27.7       0        +11.9 (FF)  0         0      6,402
                    SIGNOFF PASS
r34    top          LOOP_MAX check,     +63.7       0        +3.2 (FF)   0         0      9,400
                    SIGNOFF PASS,
                    r33's layout
=====  ===========  ==================  ==========  =======  ==========  ========  =====  ===========

The r15 and r19 rows give the flow's own timer after the ECO stage, which reads setup
10 to 15 ps lower than sign-off. The top's WNS is ``core_clk``. Its ``fab_clk`` read -107.4 before the fix of
r04 and +135.6 after it.
