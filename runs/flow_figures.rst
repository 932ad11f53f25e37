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

Layer RC fit between two top layouts (diagnosis rc-diag-1)
----------------------------------------------------------

The figure's fit (layer_rc.py on each 6_final.wires) was read on two routed layouts of the same top, release 1.0
and trial top-route-9, which differ only in a port-pin change and hence in placement. Between them the top's
Metal2 capacitance moves from 0.1327 to 0.1221 fF/um, Metal4 resistance from 0.3910 to 0.4213 ohm/um and TopMetal1
resistance from 0.0083 to 0.0093 ohm/um. The first two carry a quoted standard error under 1%. A scratch OpenROAD
session (scripts in /var/cache/nprach-rcdiag, outside the repository) extracted the partition's and both tops'
6_final.odb as stage_timing.tcl does, with each build's IHP_rcx_patterns.rules at model index 0 and 4 threads. It
wrote every signal net's cell pins, partition pins and ports, and every extracted segment with its layer, length,
position, resistance and capacitance. The extraction ran with ``-max_res 0``, so that each segment holds one wire
shape and the vias before it. Lengths, via counts and capacitance match the flow's .wires files on every net, and
the figure's capacitance fit comes out the same. Resistance differs by up to 11 ohm on single nets through the
finer segmentation, and by 0.002% in total.

The fit leaves out where a wire runs. Between the partitions the top has a vertical channel about 40 um wide (x
from 1907.5 to 1947.4 um), and 77 port nets in release 1.0 and 74 in top-route-9 cross it as one straight wire of
0.9 to 1.4 mm on Metal2 or Metal4, the layer of their pin. Such a wire extracts at 0.076 to 0.233 fF/um depending
on whether a neighbour runs on the next track (median 0.089 to 0.110 fF/um by layer and layout), against 0.149 to
0.164 fF/um for the rest of the wire on those layers. The top's nets average 20 um of Metal2 and 6 um of Metal4,
so these 0.2% of the nets hold 62% (release 1.0) and 48% (top-route-9) of the sum of squared Metal2 length per
net, which is what an unweighted least-squares fit weighs, and 71% and 80% of Metal4's. The pin change moved them
between the two layers:

=======  ===========  =========  ===========  ===========  =========  ===========
layer    release 1.0  mm         fF/um        top-route-9  mm         fF/um
=======  ===========  =========  ===========  ===========  =========  ===========
Metal2   49 wires     54.6       0.1259       31 wires     34.7       0.1079
Metal4   28 wires     32.3       0.1094       43 wires     48.8       0.1152
=======  ===========  =========  ===========  ===========  =========  ===========

Fitted without the 774 port nets, Metal4 reads 0.1313 and 0.1310 fF/um on the two layouts. The quoted standard
errors assume independent residuals around a correct model, but nets in one environment deviate together. Fitted
separately on the nets left and right of the die centre, release 1.0's Metal4 reads 0.1033 and 0.1247 fF/um, and
even the partition's Metal5 reads 0.2028 and 0.1763 fF/um, each with a quoted error under 0.002.

Resistance goes astray through the same nets for another reason. OpenRCX gives seven of the channel wires in
release 1.0 and four in top-route-9 less than 15% of the rules' resistance (``csr_wdata[24]`` has 1,134 um of
Metal4 at 0.19 ohm, against 499 ohm at 0.44 ohm/um). That takes 3,420 and 1,845 ohm out of the top's fit. An
extraction with ``-lef_res`` gives the same values on the six nets compared, so the rules' tables are not the
source, and the cause inside OpenRCX was not traced. TopMetal1 resistance cannot be fitted at all. Of the 141 and
144 nets on TopMetal1, 127 and 133 are pin wires of more than 1 mm (median 1,140 um) with one TopVia1, so
TopMetal1 length and TopVia1 count move together, and the fit gives TopVia1 6.28 and 5.50 ohm against the set-up's
4 ohm. The TopMetal1 segments read 0.0110 ohm/um on both layouts, the rules' value (``Metal 6 RESOVER 0``), so the
set-up's 0.0082 ohm/um is 25% low, as on top-route-7.

The other suspects explain less:

* OpenRCX puts no capacitance on vias (release 1.0's 79,989 via-only segments hold 0 fF), so the via columns of
  the fit measure the wire ends next to vias. Their coefficients wander (TopVia1 +4.38 and -2.21 fF, Via1 -0.127
  and -0.025 fF), and they pull the constant below zero. Without them it comes out at +0.51 and +0.61 fF.
* Counts of cell pins, partition pins and ports in place of the constant give values without physical sense
  (-0.64, +0.94 and -4.58 fF a pin on release 1.0) and move Metal2 by 9.1%.
* Coupling in the spine's buses is real but stable. About two thirds of the top's Metal3 and Metal5 capacitance is
  coupling (ground alone 0.074 and 0.064 fF/um of 0.215 and 0.201 fF/um), and Metal3 stays within 0.9% between the
  two layouts in every variant.
* Pin-access shapes were not separated. The extracted segments cover routed wire only, and their capacitance sums
  to each net's total.

Capacitance per layer in fF/um, with the largest change between the two top layouts relative to their mean. The
first and last variants are the figure's own (layer_rc.py), the rest come from the scratch dumps:

.. list-table::
   :header-rows: 1

   * - variant
     - level
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - TopMetal1
     - change
   * - figure's fit (lengths, vias, a constant per net)
     - partition
     - 0.1411
     - 0.1925
     - 0.1245
     - 0.1951
     - none
     -
   * -
     - release 1.0
     - 0.1327
     - 0.2023
     - 0.1130
     - 0.2060
     - 0.1017
     -
   * -
     - top-route-9
     - 0.1221
     - 0.2017
     - 0.1181
     - 0.1999
     - 0.1067
     - 8.3% (Metal2)
   * - pin counts in place of the constant
     - partition
     - 0.1423
     - 0.1926
     - 0.1248
     - 0.1952
     - none
     -
   * -
     - release 1.0
     - 0.1346
     - 0.2022
     - 0.1158
     - 0.2063
     - 0.1062
     -
   * -
     - top-route-9
     - 0.1229
     - 0.2012
     - 0.1205
     - 0.2002
     - 0.1107
     - 9.1% (Metal2)
   * - no via columns
     - partition
     - 0.1573
     - 0.1993
     - 0.1354
     - 0.1958
     - none
     -
   * -
     - release 1.0
     - 0.1419
     - 0.2107
     - 0.1215
     - 0.2059
     - 0.1058
     -
   * -
     - top-route-9
     - 0.1372
     - 0.2093
     - 0.1238
     - 0.2000
     - 0.1047
     - 3.4% (Metal2)
   * - figure's fit without port nets
     - partition
     - 0.1410
     - 0.1925
     - 0.1245
     - 0.1953
     - none
     -
   * -
     - release 1.0
     - 0.1597
     - 0.2031
     - 0.1313
     - 0.2078
     - no wire left
     -
   * -
     - top-route-9
     - 0.1552
     - 0.2019
     - 0.1310
     - 0.1989
     - no wire left
     - 4.4% (Metal5)
   * - weighted by 1/length
     - partition
     - 0.1541
     - 0.1966
     - 0.1320
     - 0.1920
     - none
     -
   * -
     - release 1.0
     - 0.1529
     - 0.2089
     - 0.1294
     - 0.2034
     - 0.1046
     -
   * -
     - top-route-9
     - 0.1497
     - 0.2085
     - 0.1268
     - 0.1969
     - 0.1046
     - 3.2% (Metal5)
   * - weighted by 1/length squared
     - partition
     - 0.1598
     - 0.1970
     - 0.1386
     - 0.1870
     - none
     -
   * -
     - release 1.0
     - 0.1616
     - 0.2116
     - 0.1475
     - 0.1931
     - 0.1066
     -
   * -
     - top-route-9
     - 0.1614
     - 0.2134
     - 0.1413
     - 0.1874
     - 0.1041
     - 4.3% (Metal4)
   * - extraction per layer (segment capacitance over segment length)
     - partition
     - 0.1640
     - 0.2015
     - 0.1431
     - 0.1884
     - none
     -
   * -
     - release 1.0
     - 0.1603
     - 0.2146
     - 0.1480
     - 0.2013
     - 0.1062
     -
   * -
     - top-route-9
     - 0.1597
     - 0.2146
     - 0.1395
     - 0.1951
     - 0.1052
     - 5.9% (Metal4)
   * - single-layer nets (C single)
     - partition
     - 0.1542
     - 0.2077
     - 0.1427
     - 0.2005
     - none
     -
   * -
     - release 1.0
     - 0.1442
     - 0.2152
     - 0.1239
     - 0.2090
     - 0.1071
     -
   * -
     - top-route-9
     - 0.1418
     - 0.2146
     - 0.1308
     - 0.2012
     - 0.1062
     - 5.4% (Metal4)

Resistance per layer in ohm/um, the first variant from layer_rc.py and the others from the scratch dumps:

.. list-table::
   :header-rows: 1

   * - variant
     - level
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - TopMetal1
     - change
   * - figure's fit (lengths and vias)
     - partition
     - 0.4390
     - 0.4412
     - 0.4339
     - 0.4398
     - none
     -
   * -
     - release 1.0
     - 0.4200
     - 0.4412
     - 0.3910
     - 0.4395
     - 0.0083
     -
   * -
     - top-route-9
     - 0.4203
     - 0.4409
     - 0.4213
     - 0.4397
     - 0.0093
     - 7.5% (Metal4), about 11% (TopMetal1)
   * - figure's fit without port nets
     - partition
     - 0.4398
     - 0.4412
     - 0.4337
     - 0.4399
     - none
     -
   * -
     - release 1.0
     - 0.4405
     - 0.4409
     - 0.4361
     - 0.4398
     - no wire left
     -
   * -
     - top-route-9
     - 0.4392
     - 0.4406
     - 0.4357
     - 0.4397
     - no wire left
     - 0.3% (Metal2)
   * - median of via-free segments over 5 um
     - partition
     - 0.4485
     - 0.4473
     - 0.4460
     - 0.4425
     - none
     -
   * -
     - release 1.0
     - 0.4487
     - 0.4456
     - 0.4446
     - 0.4417
     - 0.0110
     -
   * -
     - top-route-9
     - 0.4484
     - 0.4456
     - 0.4446
     - 0.4417
     - 0.0110
     - 0.1% (Metal2)

The fit weighted by the inverse of each net's length is the best-founded of the fits. A net's departure from the
layer values grows with its length, and with this weight every micron of wire counts about once instead of the
longest nets counting with the square of their length. It changes by at most 3.2% between the two top layouts
(Metal5), its constant per net comes out near zero (-0.024 and -0.053 fF at the top, 0.019 fF on the partition),
and it lies within 3% of the single-layer nets on Metal3, Metal5 and TopMetal1 on both layouts. On Metal2 and
Metal4 it lies within about 6% of them, where 36 to 48% and 88 to 89% of the single-layer length is port wire. The
figure's fit lies 6% below the single-layer nets on Metal3 and up to 14% below on Metal2. The weight still decides
part of the answer, because short nets carry more capacitance per micron than long ones (weighted by 1/length
squared, Metal2 reads 0.161 fF/um), and the halves of one die still differ (weighted, release 1.0's Metal4 reads
0.1144 and 0.1427 fF/um left and right of centre). The extraction's own per-layer capacitance needs no fit and
agrees between the layouts within 0.4% on Metal2 and Metal3, but it moves 5.9% on Metal4 with the port wires, and
it carries the capacitance of every wire end, which the fits put into their via columns and constant. For
resistance, only the port nets' channel wires disturb the fit. Without them, and with the segment median for
TopMetal1, the layers agree between the layouts within 0.3%.

For the figure this means that its top misses partly measure which layer the port wires took, and so does its pass
on TopMetal1 resistance (0.987 on release 1.0). On the weighted fit the set-up's values read 0.934 on the
partition's Metal2, which would then miss, and on the top 0.919 and 0.921 on Metal3, 0.942 and 0.962 on Metal2,
0.949 and 0.980 on Metal5, 1.005 and 1.025 on Metal4 and 0.962 on TopMetal1. TopMetal1 resistance reads 0.745 on
the segment median on both layouts.

A set-up of the top's own, taken as the mean of the two layouts on these measures, would hold these values:

.. list-table::
   :header-rows: 1

   * - layer
     - set-up now
     - top set-up
     - over the measure, release 1.0
     - over the measure, top-route-9
     - over the figure's fit, release 1.0
     - over the figure's fit, top-route-9
   * - Metal2 C (fF/um)
     - 0.144
     - 0.151
     - 0.988
     - 1.009
     - 1.138
     - 1.237
   * - Metal3 C
     - 0.192
     - 0.209
     - 1.000
     - 1.002
     - 1.033
     - 1.036
   * - Metal4 C
     - 0.130
     - 0.128
     - 0.989
     - 1.009
     - 1.133
     - 1.084
   * - Metal5 C
     - 0.193
     - 0.200
     - 0.983
     - 1.016
     - 0.971
     - 1.001
   * - TopMetal1 C
     - 0.1006
     - 0.1046
     - 1.000
     - 1.000
     - 1.029
     - 0.980
   * - Metal2 to Metal5 R (ohm/um)
     - 0.44
     - 0.44
     - 0.998 to 1.009
     - 0.999 to 1.010
     - 0.997 to 1.125
     - 0.998 to 1.047
   * - TopMetal1 R
     - 0.0082
     - 0.0110
     - 1.000
     - 1.000
     - 1.324
     - 1.186

The measure is the weighted fit for capacitance, the fit without port nets for resistance on Metal2 to Metal5, and
the segment median for TopMetal1 resistance. Such a set-up would be within 1.7% on both top layouts. The figure's
present fit would still read it as a miss on Metal2 and Metal4 capacitance and TopMetal1 resistance on both
layouts, and on Metal4 resistance on release 1.0. A top set-up alone therefore does not settle the figure, and the
fit has to change with it. On the weighted fit one set of values for both levels (0.152, 0.203, 0.129 and 0.198
fF/um on Metal2 to Metal5) would also lie within 3.3% at the partition and both tops.

Neither layer_rc.py, flow/tech/setRC.tcl nor signoff/pending was changed, and no layout was routed with other
values, since a change of the set-up changes the flow's repairs and needs a rebuild of the level it serves. The
OpenRCX fault on the channel wires was not traced, and its effect on the timing of the port paths was not checked.

Stage figures with the constraints read after the parasitics (run figures-sdc-1)
--------------------------------------------------------------------------------

Diagnosis top-diag-9 (runs/top_route.rst) found that stage_timing.tcl read the SDC before it estimated or
extracted any parasitics, so that the port budgets, which take the clock arrival of a reference register when the
SDC is read, took that register on a clock tree without wire load. The script now reads the SDC after the
parasitics, as the flow's repair after the clock tree does. ``make stage-slack grt-slack layer-rc`` and the same
for the top were run again on release 1.0's databases (the partition of part-route-5 and the top of
top-route-8b) with the changed script, into a scratch folder:

==========================================  ==========================  ==========================
figure                                      release 1.0, as recorded    figures-sdc-1
==========================================  ==========================  ==========================
partition stage losses (ns)                 -0.083, 0.273, -0.252       -0.118, 0.262, -0.207
top stage losses (ns)                       0.006, -0.097, 0.034,       0.062, -0.100, 0.140,
                                            -0.013                      -0.014
partition global-route slack, worst         0.879 ns, 102 beyond 0.3    0.879 ns, 106 beyond 0.3
top global-route slack, worst               0.922 ns, 15 beyond 0.3     0.922 ns, 13 beyond 0.3
layer RC, worst                             partition 4.4%, top 15.0%   unchanged
==========================================  ==========================  ==========================

Every stage still meets its margin (partition 0.10, 0.30 and 0.10 ns, top 0.10, 0.15, 0.20 and 0 ns). The top's
step from global to detailed route now reads 0.140 ns instead of 0.034 ns, which is the real loss on the
``rpt_ready`` enable tree that top-diag-9 describes.

One set-up for both levels on the weighted fit (trial rc-trial-1)
-----------------------------------------------------------------

Branch rc-trial (commit f42589f, not on main) puts diagnosis rc-diag-1 into the flow: the set-up takes 0.152,
0.203, 0.129 and 0.198 fF/um on Metal2 to Metal5 and 0.011 ohm/um and 0.1046 fF/um on TopMetal1
(flow/tech/setRC.tcl), the ECO reads the set-up instead of the partition's earlier fit (flow/eco.tcl), the
figure fits capacitance with each net weighted by the inverse of its length and resistance without the nets that
have a port (a port column in the .wires file), and the top's channel pins stay inside whole tiles as in trial
top-route-9. The placement estimate (``set_wire_rc``) was left as it was. ``make signoff`` ran from a clean clone
of that commit with an empty build/, at a lower priority beside release 1.1's make.

Layer RC on the partition (own-checks-part of the trial):

=======  ==========  ===========  ========  ==========  ===========  ========
layer    R set-up    R OpenRCX    ratio     C set-up    C OpenRCX    ratio
=======  ==========  ===========  ========  ==========  ===========  ========
Metal2   0.4400      0.4468       0.985     0.1520      0.1550       0.980
Metal3   0.4400      0.4429       0.993     0.2030      0.1972       1.029
Metal4   0.4400      0.4329       1.016     0.1290      0.1299       0.993
Metal5   0.4400      0.4397       1.001     0.1980      0.1908       1.038
=======  ==========  ===========  ========  ==========  ===========  ========

The partition's layer RC is within 3.8%, and its sign-off passes with more setup slack than release 1.1
(+0.344 against +0.201 ns; hold +0.080 ns), as does its release run. But two of its own figures got worse,
because placement and the clock tree still time with the unchanged placement estimate while global routing now
reads the larger layer capacitance:

==========================  ====================  ====================
figure                      release 1.1           rc-trial-1
==========================  ====================  ====================
stage WNS 3_place, 4_cts    +0.405, +0.523 ns     +0.405, +0.523 ns
stage WNS 5_1_grt           +0.261 ns             +0.130 ns
stage WNS 5_route, 6_final  +0.468, +0.518 ns     +0.671, +0.672 ns
tree to global route loss   0.262 ns (met)        0.393 ns, margin 0.30 (**missed**)
global-route slack, worst   0.879 ns, 106 beyond  1.041 ns, 228 beyond
==========================  ====================  ====================

The global-route estimate reads the larger capacitance on the wires from each pin to its gcell's centre, so it
is more pessimistic than before (grt-diag-1), the repair on the global routes buffers more, and the routed
partition ends faster. The stage margin of the tree step is missed, so the partition's own checks fail in this
trial, and the change was not taken into main.

At the top the same make (flow figures taken into a scratch folder from the trial's databases, and the trial's
sign-off run of the top):

==========================  ====================================  ====================================
figure                      release 1.1                           rc-trial-1
==========================  ====================================  ====================================
layer RC, worst             15.0% (Metal4 C, unweighted fit)      3.3% (Metal4 C 0.967), every layer met
global-route slack, worst   0.922 ns, 13 beyond                   0.521 ns, 13 beyond
global-route overflow       1 (GRT-0232 in the antenna reroute)   0
stage WNS, 3_place to       +0.388, +0.325, +0.426, +0.286,       +0.291, +0.383, +0.437, +0.247,
6_final                     +0.300 ns                             -0.238 ns
stage losses                0.062, -0.100, 0.140, -0.014 (met)    -0.092, -0.054, 0.189, 0.486 (last
                                                                  step **missed**)
sign-off setup, slow        +0.103 ns                             -0.456 ns on 5 endpoints (**fails**)
==========================  ====================================  ====================================

The top's layer RC, the one figure that release 1.1 misses by far, is met with the new set-up and figure, and
its global-route slack comes closer (0.521 ns), with no overflow and a detailed route of five iterations. But the
top fails sign-off on setup: ``fail setup/func/slow_1p08V_125C: -0.45624 ns (at least 0), rpt_ready to
u_report_merge/rpt_data[51]$_DFFE_PP_/D; 5 of 11500 endpoints miss, by 1.92 ns in all``. These are the
``rpt_ready`` enable paths that diagnosis top-diag-9 found (one enable fanned out through a buffer tree to 64
report registers across about 2 mm of the spine). The second ECO round started at -1.44 ns on them (6_2_eco_2.log)
and buffered them to +0.16 ns by its own timing, and sign-off still reads -0.456 ns. The top's sign-off run
ended ``SIGNOFF FAIL nprach_top (not signed off): 28 passed; failed: slack; open: mutants``, with DRC and LVS
passing. The trial's make was stopped during the top's own checks that followed. So the next attempt needs the enable tree fixed at its structure (the
report registers' enable from a register placed beside them, or the registers kept together), the placement
estimate raised with the layer values, and the tree step's margin checked again, before the set-up change can
go into main. The row layer_rc_top stays in signoff/pending with release 1.1's figure.
