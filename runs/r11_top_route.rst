.. ----------------------------------------------------------------------------
.. r11_top_route.rst  Top routed without overflow
.. ----------------------------------------------------------------------------

================================
r11 Top routing and the corridor
================================

On the routed lane's views the top's global route overflowed by one track in
19 gcells (M2 8, M4 10, M6 2), across the whole corridor height in the column
under ``u_sched.u_dir_range`` at x 141.4 um. The directory's search logic had
been placed in the corridor straight below its memory, on top of the
pass-through bus, which added about 75 east-west crossings to each column from
x 139 to 144 um (710 to 729 against 640 to 650 beside them). The worst column
holds an M5 strap, whose vias down to M2 cost one track on M2 and on M4.

Each idea was judged at global route:

==============================================  ================
Variant                                         Overfull gcells
==============================================  ================
Settings of r09                                 19
Keep-out under ``u_dir_range``                  1
Keep-out under both directory memories          1
Keep-out under all six memories                 6
Corridor of 21 um, no keep-out                  2
Keep-out under ``u_dir_range``, 21 um corridor  0, and 0 after repair
==============================================  ================

The last was kept: the band grows from 74.25 to 75.06 um and the die from
248.670 to 249.480 um high. Detailed routing reached 0 markers by its fifth
iteration (7,425 at the first), with 0 antenna faults. Extracted timing after
routing, worst slack in ps:

=====  =====  ======  ============  ===========  ===========
Mode   Check  Corner  ``core_clk``  ``fab_clk``  ``reg_clk``
=====  =====  ======  ============  ===========  ===========
func   setup  SS      +39.2         +118.2       +3387.5
func   hold   SS      +27.3         +40.6        +36.2
func   hold   FF      +5.6          +13.9        +14.0
shift  setup  SS      +3498.9       +3718.2      +3124.2
=====  =====  ======  ============  ===========  ===========

The routing margin is thin: the tightest area reads 120% at global route, and
a variant with both directory memories kept out overflowed again after repair
between ``u_bitmap0`` and ``u_bitmap1``. In the first partial sign-off the
placement check crashed on the pass-through placement areas, which are now
dropped after routing, and the power workload on the final netlist delivered
no pairs (PAIRS read 0 where 8,192 were expected), which is not diagnosed.
