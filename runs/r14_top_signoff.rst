.. ----------------------------------------------------------------------------
.. r14_top_signoff.rst  Top grid, GDS merge and whole sign-off
.. ----------------------------------------------------------------------------

==============================
r14 Top whole sign-off: OPEN
==============================

The first whole sign-off of the top (on the build of r13) failed in seven
checks. Each was traced and fixed, or listed with its reason:

==========  =================================================  ===============================================
Check       Finding                                            Outcome
==========  =================================================  ===============================================
structure   14 constant outputs and 5 unread inputs            Listed under ``[[allow]]`` with their reasons
                                                               (address bits 4:0, beats 6:3, ``csr_addr``
                                                               bits 1:0, unused write data, ``rr_rsp_last``)
lvs, drc    Three lanes one lane width off their place in      The GDS merge took the relative path of the
            the GDS                                            lane's LEF from the DEF's folder and placed
                                                               empty stand-ins; it now passes absolute paths
                                                               and fails on any master without a LEF
clocks      72 ps of clock slew against 60 ps at 70 flops      Each scheduler memory gets its own buffer on
            of a leaf that also drove two memories             the leaf driver's input
ir          8.9% on VDD and 4.6% on VSS against 2.5%           M8 and M9 straps of 2 um, 10 and 20 um apart
power,      Rows of the open list under which nothing failed   Removed
routing,
record
==========  =================================================  ===============================================

The power workload on the final netlist now delivers all 8,192 pairs, and the
gate-level runs pass on both netlists from every start. The second whole run
passed 27 checks and left two items, which stand in ``signoff/pending`` with
reasons that start with ``tool:``.

The drop check finds its four worst nodes exactly at the lanes' centres, where
the analysis draws each lane's 37.26 mW at one node on one 0.288 um M6 pin
strap. Every other instance pin reads at most 1.86% on VDD and 1.82% on VSS, at
the port strips. Drop in % of 0.7 V, from the sign-off runs:

=========================================  ==========  ==========  =====================
Grid                                       VDD         VSS         Worst node
=========================================  ==========  ==========  =====================
M8 and M9 1.6 um, 20 and 40 um apart       8.92        4.63        lane centres
M8 and M9 2 um, 10 and 20 um apart (kept)  2.97        3.24        lane centres
As kept, M7 straps 5.4 um apart            2.66        2.97        lane centres
=========================================  ==========  ==========  =====================

The DRC deck ran on 172 of the top's 858 windows. Its only rule that stock
blocks do not break is M4.W.3, with 2,086 markers. All of them lie inside the
footprints of the memories in the lanes' GDS (fakeram_256x64 1,360,
fakeregfile_128x64 688, fakeregfile_64x64 38), on the M4 enclosures of the
memory grid's vias, which are 0.096 um tall like the memories' supply bars. The
kit has no layout for these memories, and sign-off takes a memory as its LEF
pins only where it is placed at the level that it checks. The same vias on the
top's own memories raise no marker, and the lane's own DRC passed (r12).

Flat timing of the top with its four lanes (``make flat-timing``) on this
build, worst slack in ps:

=====  =====  ======  ============  ===========  ============  ===========
Mode   Check  Corner  ``core_clk``  ``fab_clk``  Out of lanes  Into lanes
=====  =====  ======  ============  ===========  ============  ===========
func   setup  SS      +32.0         +111.6       +34.7         +59.6
func   hold   SS      +21.6         +39.8        +76.4         +132.8
func   hold   FF      +4.6          +14.7        +26.7         +61.8
=====  =====  ======  ============  ===========  ============  ===========

The scan shift simulation passes on all 48 chains (261 to 1,291 flops), and the
floorplan, outline and SLVT checks pass on the routed databases of both levels,
except the chain length that was already open (r03). Hold at FF is thin at the
top, +6.9 ps at sign-off and +4.6 ps flat.
