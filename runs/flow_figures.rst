Flow figures
============

Two figures tell how far the flow's estimates can be trusted on the routed partition. The first compares the
resistance and capacitance per unit length that the technology set-up gives each routing layer with what
OpenRCX extracts from the routed nets, with a target of 5% per layer. The second compares the setup slack
after global routing with the slack on the extracted layout at the 500 worst endpoints, with a target of
0.3 ns. A third table follows the worst slack and TNS from placement to the final database.

``make flow-figures`` measures the partition and ``make flow-figures-top`` the top. The method was first tried
on ORFS's own gcd design (its record is in the history of this file); the figures below are this block's, the
latest first.

Running the figures
-------------------

=================  ===========================================================================
target             what it does
=================  ===========================================================================
layer-rc           extracts 6_final.odb and fits the RC of every signal net per layer
grt-slack          times 5_1_grt.odb and 5_route.odb (the same netlist, before any ECO) and
                   compares the worst endpoints
stage-slack        times 3_place, 4_cts, 5_1_grt, 5_route and 6_final at the slow corner
flow-figures       all three on the partition, each database timed once (about 20 minutes)
flow-figures-top   the same on the top, timed with the partition's slow view
=================  ===========================================================================

The targets take the databases from these make variables:

=================  =========================================================  =================================
variable           default                                                    flow-figures-top
=================  =========================================================  =================================
RESULTS            build/nprach_part/results/ihp-sg13g2/nprach_part/base      the top's results folder
FIGURES_WORK       build/flow_figures/nprach_part                             build/flow_figures/nprach_top
FIGURES_SDC        constraints/nprach_part.func.sdc                           constraints/nprach_top.func.sdc
FIGURES_LIBS       slow standard cells and both SRAMs at 1.08 V, 125 C        slow standard cells and the
                                                                              partition's slow view
FIGURES_ENDPOINTS  500                                                        500
LAYER_RC_PENDING   (none)                                                     layer_rc_top
STAGE_MARGINS      0.10 0.30 0.10                                             0.10 0.15 0.20 0
=================  =========================================================  =================================

Each figure gives a verdict. layer-rc and grt-slack fail on a miss unless signoff/pending holds a row for it
(``grt_slack`` at both levels, the key in LAYER_RC_PENDING for the layer RC), and they fail when such a row
stands over a figure that is met. stage-slack fails when a stage loses more WNS at the next than the margin
that doc/floorplan.rst and doc/floorplan_top.rst give it. Each verdict was seen to fail once on part-route-5's and
top-route-8b's endpoint files: grt-slack without its key, layer-rc of the partition with the top's key, and
stage-slack of the partition with a tree margin of 0.20 ns against its loss of 0.273 ns.

Every figure ends in a line ``FIGURE <key> <value>``, followed by ``miss`` when the value misses its target.
A missing database, SDC, library or rules file, an extraction that fails
or leaves a routed net without parasitics, a database without a global route, and fewer matched endpoints
than asked all stop the target with a non-zero exit status. The databases are not make prerequisites, so a figure
never starts the partition flow, and every stage is timed again on each call. Each session takes four
threads, and the stages run one after the other even under ``make -j``.

Layer RC
--------

The session reads 6_final.odb, extracts it with the kit's rules (``IHP_rcx_patterns.rules``, model index 0),
and writes one row for every routed signal net: its length on each layer, its vias on each cut layer, its
total capacitance and its total resistance. Clock nets are left out, because they can carry a non-default
rule and the set-up gives them a placement estimate of their own (``set_wire_rc -clock``). Lengths are summed along the centre line from
point to point of each wire path, so the end extensions count nowhere.

A least-squares fit then takes the extracted capacitance against the lengths, the via counts and a constant
per net, and the extracted resistance against the lengths and via counts. Each layer's coefficient is the
extracted value per micron that the set-up is judged against. The usual traps are handled as follows:

* Pin capacitance is Liberty's and not part of an extracted net, so it needs no correction.
* Vias have columns of their own, so their resistance can't leak into a layer's.
* Coupling capacitance is counted in full on both nets, because timing grounds it.

As a cross-check, the nets with 90% or more of their length on one layer give the capacitance per micron
directly (column "C single" below). The resistance fit is exact, since the rules give one resistance per
micron for each layer and the technology LEF one per via.

Slack after global routing
--------------------------

Both databases are timed at the slow corner in functional mode (``::clock_tree_built`` set to 1, clocks
propagated). 5_1_grt.odb gets ``estimate_parasitics -global_routing`` with the set-up's layer RC, and
5_route.odb and 6_final.odb get OpenRCX parasitics, written to SPEF and read back. The endpoints are the 500 worst of the extracted layout,
each matched by pin name after global routing. The figure is the absolute difference of the two slacks.

The stage table times each database with the parasitics and clocks that its stage has:

==========  ========================  ==========
database    parasitics                clocks
==========  ========================  ==========
3_place     placement estimate        ideal
4_cts       placement estimate        propagated
5_1_grt     global-route estimate     propagated
5_route     OpenRCX                   propagated
6_final     OpenRCX                   propagated
==========  ========================  ==========

Checks that fail
----------------

Each bad input below stopped its run with a non-zero exit status. The first two went through make, and the
last two through the timing script alone.

.. list-table::
   :header-rows: 1

   * - input
     - message
   * - ``RESULTS`` pointing at a folder without databases
     - stage timing: missing input .../6_final.odb
   * - gcd with 500 endpoints asked
     - grt slack: only 53 constrained endpoints on the extracted layout, 500 asked
   * - a rules file that is not an OpenRCX model
     - stage timing: extraction failed: RCX-0487
   * - 4_cts.odb timed with the global-route estimate
     - stage timing: .../4_cts.odb holds no global route

Top, run top-route-8b (session figures)
---------------------------------------

``make flow-figures-top`` on top-route-8b's final database after the drive step (commit e70d246; RTL with the
beam pipe's test-mode bypass), beside the partition's sign-off run. The partition's figures are those of
part-route-5 below, whose layout is unchanged.

Layer RC, set-up over OpenRCX on 32,092 routed signal nets (3,509 mm of wire, 243,683 vias; the fit explains
97.0% of the capacitance):

===========  ===========  ===========  ==========  ================
layer        wire, mm     R ratio      C ratio     within 5%
===========  ===========  ===========  ==========  ================
Metal2       627.4        1.048        1.085       no
Metal3       1,440.4      0.997        0.949       no (5.1%)
Metal4       176.7        1.125        1.150       no
Metal5       1,057.7      1.001        0.937       no
TopMetal1    148.5        0.987        0.989       yes
===========  ===========  ===========  ==========  ================

FIGURE layer_rc_worst_percent 15.0 (miss). TopMetal1's ratios come out near 1 here (0.755 in resistance on
top-route-7) with the same set-up values, so that figure moves with the few pin wires that the fit splits
between the layers (130 nets); Metal4 carries 68 nets. As on top-route-7, the set-up's one value per layer is
the partition's fit, and the top's Metal2 (short local nets) and Metal3 and Metal5 (the spine's packed buses)
differ from it.

Slack after global routing against the detailed route of the same netlist (5_1_grt.odb against 5_route.odb),
500 worst endpoints (0.443 to 1.994 ns extracted): mean +0.074 ns (global route optimistic), 95th percentile
0.272 ns, worst 0.922 ns, 15 endpoints beyond 0.3 ns (47 on top-route-7). The worst are the noise
estimator's ``magnitudes`` registers (+0.92 and +0.90 ns) and the hop table's ``hop_offset`` registers (+0.66 ns),
read optimistic by global routing; not analysed further.

Stage slack at the slow corner with nominal RC (WNS in ns, TNS 0 at every stage):

=========  ========  ========  ========  ========  ====================================
3_place    4_cts     5_1_grt   5_route   6_final   losses (margins 0.10 / 0.15 / 0.20 / 0)
=========  ========  ========  ========  ========  ====================================
+0.388     +0.381    +0.478    +0.443    +0.456    0.006 / -0.097 / 0.034 / -0.013
=========  ========  ========  ========  ========  ====================================

Every stage loses less than its written margin (doc/floorplan_top.rst): 0.006 ns from placement to the tree
against 0.10 ns, a gain of 0.097 ns at the global routes against the tree's 0.15 ns, 0.034 ns from the global
routes to the detailed route against 0.20 ns, and a gain of 0.013 ns from the detailed route to the ECO's
result against 0.

Partition, run part-route-5, and top, run top-route-7 (session figures)
------------------------------------------------------------------------

``make flow-figures`` on part-route-5 (the partition's signed-off layout, build of commit 44985b3) and
``make flow-figures-top`` on top-route-7 after its ECO rounds (commit 99f17f8), both with the set-up's layer RC
from flow/tech (nominal values; the corner values scale them). The global-route slack now compares 5_1_grt.odb
with 5_route.odb, the same netlist before any ECO.

Layer RC, set-up over OpenRCX on the routed signal nets:

===========  ===================  ===================  =========================
layer        partition R / C      top R / C            within 5%
===========  ===================  ===================  =========================
Metal2       1.002 / 1.020        1.075 / 1.127        partition yes, top no
Metal3       0.997 / 0.998        0.998 / 0.936        partition yes, top no
Metal4       1.014 / 1.044        1.003 / 1.083        partition yes, top no
Metal5       1.000 / 0.989        1.001 / 0.991        yes
TopMetal1    no signal wire       0.755 / 0.995        top no (resistance)
===========  ===================  ===================  =========================

The partition: 46,552 nets, 2,218 mm of wire, every layer within 4.4% (FIGURE layer_rc_worst_percent 4.4). The
top: 32,096 nets, 3,511 mm, worst 24.5%. The set-up's capacitances are the partition's, whose Metal2 and Metal3
are densely filled; at the top Metal2 carries mostly short local nets with less coupling (RCX 0.128 against
0.144 fF/um) and Metal3 the spine's long, closely packed buses (0.205 against 0.192). One value per layer
cannot meet both levels within 5%, and the set-up has one. TopMetal1's resistance in the set-up (0.0082
ohm/um, the kit's sheet resistance over the drawn width) is 25% below the extraction rules' 0.0109 ohm/um on the
129 pin wires; that value is a fault of the set-up and is not corrected in this run, because a change of
flow/tech rebuilds both levels.

Slack after global routing against the detailed route of the same netlist, 500 worst endpoints:

==========  =====================  =============  ============  ==========================
level       mean (GR - extracted)  95th pct abs   worst abs     beyond 0.3 ns
==========  =====================  =============  ============  ==========================
partition   -0.141 ns              0.463 ns       0.879 ns      102
top         +0.069 ns              0.354 ns       0.719 ns      47
==========  =====================  =============  ============  ==========================

Both miss the 0.3 ns target. In the partition, global routing still reads the lane multipliers' result and
product registers up to 0.88 ns pessimistic (0.42 ns against 1.30 ns), as on part-route-4 with the other
netlist (0.96 ns); the global-route estimate of those nets' layers and detours was not analysed further in this
session. At the top the sign goes the other way: global routing reads the hop table's output registers
(``u_hop_gen/hop_offset``) up to 0.72 ns optimistic, on the chain of placement buffers and the weak
``a221oi_1`` that the detailed route then loads with 103 fF; the ECO repaired that path afterwards.

Stage slack, each database on its own parasitics at the slow corner with nominal RC (WNS in ns, TNS 0 at
every stage of both levels):

============  =========  ===========  =========  ===========  ===========  ===========
level         3_place    4_cts        5_1_grt    5_route      6_final      margins
============  =========  ===========  =========  ===========  ===========  ===========
partition     +0.405     +0.488       +0.215     +0.468       +0.483       0.10 / 0.30 / 0.10
top           +0.676     +0.331       +0.381     +0.150       +0.376       0.10 / 0.15 / 0.20
============  =========  ===========  =========  ===========  ===========  ===========

The margins are those of doc/floorplan.rst and doc/floorplan_top.rst for placement, clock tree and global
route. The partition loses 0.273 ns from the tree to the global routes, within the tree's margin of 0.30 ns,
and gains at the other steps. The top loses 0.345 ns from placement to the tree, more than the placement margin
of 0.10 ns, and 0.231 ns from the global routes to the detailed route, more than the global route's margin of
0.20 ns; both stages still ended with positive slack, because placement closed to +0.68 ns rather than to its
margin, and the ECO took the routed top from +0.15 ns to +0.38 ns.

Partition, run part-route-2
---------------------------

``make flow-figures`` ran on the databases of run part-route-2 in 3 min 0 s. The fit covers 45,368 routed signal
nets, 2,227 mm of wire and 298,988 vias, and explains 97.3% of the extracted capacitance and all of the
resistance.

=======  ========  =================  ================  ==========================
layer    wire, mm  R set-up / RCX     C set-up / RCX    C within 5%
=======  ========  =================  ================  ==========================
Metal2   659.1     0.998              1.177             no
Metal3   1,091.6   0.998              0.950             yes
Metal4   179.9     1.019              1.284             no
Metal5   296.7     1.001              0.445             no
=======  ========  =================  ================  ==========================

The resistance, which the technology set-up took from OpenRCX for this run, is within 2% on every layer. The
capacitance is not: Metal5 carries the long port-register wires out of the channels, and the set-up gives it less
than half of what OpenRCX extracts (0.086 against 0.193 fF/um), while Metal2 and Metal4 are set 18% and 28% too
high. The next set-up takes the fitted values (0.144, 0.192, 0.130 and 0.193 fF/um on Metal2 to Metal5).

At the 500 worst endpoints the slack after global route differs from the extracted slack by 1.03 ns at worst,
0.25 ns on average and 0.65 ns at the 95th percentile, with 153 endpoints beyond 0.3 ns. Both signs occur: the
lane multipliers' product registers read up to 0.86 ns worse after global route than extracted.

Worst setup slack at the slow corner by stage (``make stage-slack``, each stage on its own parasitics):

=================  ==================  ===========  ===========
stage              parasitics          WNS (ns)     TNS (ns)
=================  ==================  ===========  ===========
3_place            placement estimate  +0.210       0
4_cts              placement estimate  +0.122       0
5_1_grt            global route        -0.518       -14.28
5_route            extracted (RCX)     -0.355       -4.16
6_final            extracted (RCX)     -0.355       -4.16
=================  ==================  ===========  ===========

Global routing loses 0.64 ns against the tree's estimate, and extraction gives 0.16 ns of it back. Sign-off, with
its maximum RC (capacitance times 1.12), read -0.81 ns on the same layout.

Top, run top-route-4
--------------------

The layer-RC and global-route-slack figures were taken on the routed top of run top-route-4 as well, with the
set-up's capacitance already refitted on the partition (commit bc25dc4), the slow standard cells and the
partition's slow view, and constraints/nprach_top.func.sdc::

  make layer-rc grt-slack RESULTS=$PWD/build/nprach_top/results/ihp-sg13g2/nprach_top/base \
    FIGURES_WORK=$PWD/build/flow_figures/nprach_top FIGURES_SDC=$PWD/constraints/nprach_top.func.sdc \
    FIGURES_LIBS="$PWD/build/platform/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $PWD/build/top_flow/nprach_part_slow.lib"

The fit covers 33,706 routed signal nets, 3,658 mm of wire and 256,670 vias, and explains 96.6% of the extracted
capacitance and 99.9% of the resistance.

==========  ========  =================  ================  ==========================
layer       wire, mm  R set-up / RCX     C set-up / RCX    C within 5%
==========  ========  =================  ================  ==========================
Metal2      648.4     1.041              1.117             no
Metal3      1,497.3   0.998              0.949             no (5.1%)
Metal4      210.0     1.163              1.185             no
Metal5      1,093.7   1.002              1.040             yes
TopMetal1   148.2     no value           no value          no: 0.0082 ohm/um and
                                                           0.1006 fF/um extracted
==========  ========  =================  ================  ==========================

The partition's fit holds on the top's Metal5 and nearly on Metal3, which carry most of the spine's wire. The
set-up has no TopMetal1 values, and the top's north and south pin wires run on that layer over the partitions;
the top's repairs now set it from this fit (flow/nprach_top/corner_rc.tcl).

At the 500 worst endpoints the global-route slack (on the set-up's nominal values) is 0.47 ns better than the
extracted slack on average, 0.77 ns at the 95th percentile and 0.89 ns at worst, with 390 endpoints beyond
0.3 ns: all in the same direction, led by the floor-history enables of ``noise_est``. On the worst path the
capacitance of each net is 15 to 35% above its global-route estimate, and sign-off's slow corner adds its
factor of 1.12 on top (-1.29 ns extracted, -2.08 ns at sign-off). Timed again on the same global routes with
the slow corner's wire capacitance times 1.29 and the fast corner's times 0.88 (corner_rc.tcl), the worst
endpoint reads -2.08 ns, as at sign-off, and hold -0.13 ns at worst (sign-off: -0.16 ns at the slow corner).
The top's repairs after the clock tree and on the global routes now use those values. The figures stay as
misses in signoff/pending under the keys layer_rc and grt_slack, since they are taken on the partition.

Partition, run part-route-4
---------------------------

``make flow-figures`` ran on the databases of run part-route-4, the first routed with the refitted capacitance
(commit bc25dc4). The fit covers 45,846 routed signal nets, 2,232 mm of wire and 302,102 vias, and explains
97.4% of the extracted capacitance and all of the resistance.

=======  ========  =================  ================  ==========================
layer    wire, mm  R set-up / RCX     C set-up / RCX    within 5%
=======  ========  =================  ================  ==========================
Metal2   666.3     0.999              0.978             yes
Metal3   1,070.3   0.998              1.003             yes
Metal4   179.1     1.020              1.008             yes
Metal5   316.4     1.000              0.994             yes
=======  ========  =================  ================  ==========================

Every layer is within 2.2% in resistance and capacitance (FIGURE layer_rc_worst_percent 2.2), so the layer-RC
target is met and its row left signoff/pending.

The slack after global routing still misses its target, now in the pessimistic direction: at the 500 worst
endpoints the global route reads 0.25 ns worse than extraction on average, 0.80 ns at the 95th percentile and
0.95 ns at worst, with 230 endpoints beyond 0.3 ns, led by the lane multipliers' result registers (0.04 ns after
global route, 1.00 ns extracted). The stages, each on its own parasitics at the slow corner with nominal RC:

=================  ==================  ===========  ===========
stage              parasitics          WNS (ns)     TNS (ns)
=================  ==================  ===========  ===========
3_place            placement estimate  +0.011       0
4_cts              placement estimate  +0.121       0
5_1_grt            global route        -0.075       -0.19
5_route            extracted (RCX)     +0.116       0
6_final            extracted (RCX)     +0.384       0
=================  ==================  ===========  ===========

6_final includes the two ECO rounds, which repaired on sign-off's maximum-RC parasitics.

Cause of the partition's global-route pessimism (diagnosis grt-diag-1)
----------------------------------------------------------------------

A scratch session on part-route-5's 5_1_grt.odb and 5_route.odb, timed as scripts/flow_figures/stage_timing.tcl
times them, reproduced both endpoint files exactly (7,785 endpoints) and the figure (worst 0.879 ns, 102
endpoints beyond 0.3 ns, all read pessimistic by global routing). Its scripts stay outside the repository.

The ten worst endpoints all lie in the lane multipliers (``u_mult`` result and product registers). Timed from
the same startpoint at both stages, the data path reads 0.76 to 0.85 ns slower at global routing, while wire
delay differs by under 0.01 ns and the clock paths by under 0.01 ns. The difference is cell delay: each of
about 43 stages of x1 gates (``nand2_1``, ``nand3_1``) is about 19 ps slower, because the estimate loads it with
1.5 to 4 fF more than the 3 to 10 fF that extraction finds.

The SPEF that ``estimate_parasitics -global_routing`` writes shows where the load comes from. Gcells are 7.2 um
(264 x 157), and the estimate joins every pin to the centre of its gcell with a via and a Metal2 wire, and
neighbouring gcells centre to centre. On the 200 or so nets of the pessimistic paths:

=============================  ============  ============
item                           estimate      extracted
=============================  ============  ============
gcell-to-gcell wire            5,990 um      6,020 um routed
pin-to-centre wire             2,383 um      none
capacitance                    1,371 fF      970 fF
vias                           1,486         1,208
=============================  ============  ============

So the guides have no detours, the layers agree (Metal2 and Metal3 in both), and the vias carry no capacitance
in the set-up. About 86% of the excess capacitance is the pin-to-centre wire. Over all 46,518 signal nets the
estimate reads nets under 5 um at 2.8 times their extracted capacitance, nets of 10 to 20 um at 1.45 times, and
nets over 100 um within 3%. The multipliers stand out only because their paths are long chains of short nets.
A smaller error goes the other way: a few long, packed Metal5 and Metal3 nets extract 10 to 27% above the
layer value, which the pin wires hide today (paths into ``a0_q``, ``a1_q``, ``b0_q`` and ``write_data_q``, up
to 0.19 ns optimistic).

Timing 5_1_grt.odb on the estimate's SPEF with the pin-to-centre wires scaled, against the extracted 500 worst
endpoints:

=====================================  ========  ========  ========  =============================
variant                                mean      95th pct  worst     beyond 0.3 ns (slow / fast)
=====================================  ========  ========  ========  =============================
estimate as written                    -0.141    0.463     0.879     102 (102 / 0)
pin wires removed                      +0.189    0.562     0.747     154 (0 / 154)
pin wires halved                       +0.026    0.296     0.492     23 (11 / 12)
Metal2 capacitance halved (set-up)     +0.196    0.650     0.935     142 (0 / 142)
=====================================  ========  ========  ========  =============================

The set-up's per-layer values are therefore not the cause, and changing them makes the figure worse. The
cause lies in how the estimator models a pin inside a gcell. Neither the global router's gcell size (no option
of ``global_route`` sets it) nor a corrected estimate inside the flow's repair was tried, and the top was not
analysed this way. The row grt_slack stays in signoff/pending with this cause.

Three attempts at a corrected estimate (diagnosis grt-diag-2)
-------------------------------------------------------------

A scratch session on the partition's 5_1_grt.odb and 5_route.odb of the release run (the same files as
part-route-5's: the first routing's violation counts 27,619, 16,861, 15,593, 687, 2 and 0 and the figure below
are the same), timed as scripts/flow_figures/stage_timing.tcl times them, with each variant read as a SPEF
into the same session. Its scripts stay outside the repository. The extracted side is OpenRCX on 5_route.odb
(worst +0.47 ns), and each line is grt_slack.py's output at 500 endpoints.

The SPEF that ``estimate_parasitics -global_routing -spef_file`` writes does not time as the estimate itself
does: its ``*D_NET`` totals hold the estimate's capacitance, but its ``*CAP`` lines leave out the node at the
far end of each pin's via, 39.2 pF over the 47,857 nets (about 0.8 fF a net). Read back as written, a net of the
worst path carries 1.81 fF of wire against the estimate's 2.58 fF. With that capacitance put back on the nodes
that have a resistor but no capacitance line, the read-back SPEF gives the estimate's own figures (the same
wire capacitance on the nets compared, worst slack +0.22 ns as in the flow's 5_1_grt timing), so the variants
below start from it.

==========================================================  ========  ========  ===========================
variant of the global-route estimate                        mean      worst     beyond 0.3 ns
==========================================================  ========  ========  ===========================
the estimate (stage_timing.tcl, in the session)             -0.141    0.879     102
nets with every pin in one gcell (7,623) from the           -0.127    0.791     93
placement estimate's Steiner trees, the rest as above
the placement estimate on the same netlist                  +0.209    0.823     171
the estimate's SPEF as written (pin-via end nodes without   +0.025    0.492     23
capacitance)
==========================================================  ========  ========  ===========================

Nets inside one gcell are therefore not the cause: the pin wires of every net are. The placement estimate reads
0.21 ns optimistic on average and misses on more endpoints. Leaving out the capacitance at the pin-via end
nodes gives the best figure, 0.49 ns on 23 endpoints (the same as halving the pin wires in grt-diag-1), but it
is still a miss, and it has no physical basis of its own: it only removes part of the pin wires that the
estimate draws to each gcell's centre. A fix inside the flow needs an estimate that joins each pin where its
route passes in the gcell, which OpenROAD's estimator has no setting for; each of these variants changes the
repairs that the flow makes at global route, so none can stand as the flow's figure without a rebuild of both
levels. The row grt_slack stays in signoff/pending with the best figure (0.49 ns, 23 endpoints, in scratch) and
this cause; the flow's own figure is unchanged (0.879 ns, 102 endpoints).
