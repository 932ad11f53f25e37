Flow figures
============

Two figures tell how far the flow's estimates can be trusted on the routed partition. The first compares the
resistance and capacitance per unit length that the technology set-up gives each routing layer with what
OpenRCX extracts from the routed nets, with a target of 5% per layer. The second compares the setup slack
after global routing with the slack on the extracted layout at the 500 worst endpoints, with a target of
0.3 ns. A third table follows the worst slack and TNS from placement to the final database.

The partition has no routed database yet. The figures below come from a development run on ORFS's own gcd
design, routed through the project's run-time platform. They describe the method and the set-up, not the
block, and you re-run every target on the partition once its 6_final.odb exists.

Running the figures
-------------------

===============  ===========================================================================  ===========
target           what it does                                                                 time on gcd
===============  ===========================================================================  ===========
layer-rc         extracts 6_final.odb and fits the RC of every signal net per layer           1 s
grt-slack        times 5_1_grt.odb and 6_final.odb and compares the worst endpoints            2 s
stage-slack      times 3_place, 4_cts, 5_1_grt, 5_route and 6_final at the slow corner         4 s
flow-figures     all three, each database timed once                                           5 s
===============  ===========================================================================  ===========

The targets take the databases from these make variables:

=================  =========================================================  =================================
variable           default                                                    gcd run
=================  =========================================================  =================================
RESULTS            build/nprach_part/results/ihp-sg13g2/nprach_part/base      the gcd run's results folder
FIGURES_WORK       build/flow_figures/nprach_part                             build/flow_figures/gcd_figures
FIGURES_SDC        constraints/nprach_part.func.sdc                           the design's own constraint.sdc
FIGURES_LIBS       slow standard cells and both SRAMs at 1.08 V, 125 C        default
FIGURES_ENDPOINTS  500                                                        50
=================  =========================================================  =================================

Every figure ends in a line ``FIGURE <key> <value>``, followed by ``miss`` when the value misses its target.
A missed target still exits with 0. A missing database, SDC, library or rules file, an extraction that fails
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
6_final.odb gets the OpenRCX parasitics of the layer-RC session, written to SPEF and read back. On gcd these
agree with the flow's 6_final.spef on every net. The endpoints are the 500 worst of the extracted layout,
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

Development run on gcd
----------------------

gcd was taken through the whole flow with the run-time platform (``PLATFORM_DIR`` set to
build/platform/ihp-sg13g2), the slow and fast corners and the slow library for synthesis, four threads,
in 5 min 22 s. It has 532 routed signal nets (11.6 mm of wire, 2,730 vias) and 53 constrained endpoints on a
2.8 ns clock, so the slack comparison took the worst 50::

  make flow-figures RESULTS=$PWD/build/flow_figures/gcd/results/ihp-sg13g2/gcd/base \
    FIGURES_WORK=$PWD/build/flow_figures/gcd_figures \
    FIGURES_SDC=$FLOW_HOME/designs/ihp-sg13g2/gcd/constraint.sdc FIGURES_ENDPOINTS=50

The layer RC of the set-up misses on every layer::

  layer rc: fit explains 95.78% of the capacitance and 100.00% of the resistance, -0.402 fF a net fixed
  Via1          1430 vias, set-up 2.000 ohm, RCX 20.088 +- 0.007 ohm
  all nets, set-up over RCX: capacitance 1.176, resistance 0.473
  FIGURE layer_rc_worst_percent 469.9 miss

.. list-table::
   :header-rows: 1

   * - layer
     - length (mm)
     - R set-up / RCX (ohm/um)
     - ratio
     - C set-up / RCX (fF/um)
     - ratio
     - C single (fF/um)
   * - Metal2
     - 5.42
     - 2.535 / 0.445
     - 5.70
     - 0.169 / 0.119
     - 1.42
     - 0.122 (146 nets)
   * - Metal3
     - 5.75
     - 1.543 / 0.441
     - 3.50
     - 0.183 / 0.125
     - 1.47
     - 0.127 (81 nets)
   * - Metal4
     - 0.28
     - 0.631 / 0.428
     - 1.47
     - 0.166 / 0.127 +- 0.018
     - 1.31
     - 1 net
   * - Metal5
     - 0.13
     - 0.684 / 0.389
     - 1.76
     - 0.086 / 0.185 +- 0.034
     - 0.46
     - 1 net

The set-up's wire resistance is 3.5 to 5.7 times OpenRCX on Metal2 and Metal3, and its via resistance of
2 ohm is a tenth of the 20 ohm that the technology LEF gives and OpenRCX uses. The set-up keeps the stock
platform's correlation values. A fit of wire resistance without via columns would move the via resistance
into the wires, which matches these ratios, but the stock fit was not repeated here. On gcd's short nets the
vias carry most of the resistance, and the set-up gives only 0.47 of the extracted total. On long nets the
same values read high. Its capacitance is about 40% above OpenRCX on Metal2 and
Metal3. gcd is placed at 20% utilization, so it has less coupling than the partition will, and that ratio must
be measured on the partition before the set-up is refitted. TopMetal1 carries no signals in the partition and
has no value in the set-up. On gcd, Metal4 and Metal5 carry too little wire for their capacitance to mean
much.

The fix belongs in the technology set-up: the layer resistance from the rules (0.44 ohm/um on Metal2 to
Metal5), the via resistance from the LEF, and the capacitance refitted on the partition's routed nets with
this target.

Global routing reads 0.275 ns worse than extraction on average, and 12 of the 50 endpoints differ by more
than 0.3 ns::

  resp_msg[12]                                   -0.369      0.002     -0.372
  dpath.a_reg.out[13]$_DFFE_PP_/D                -0.248      0.095     -0.342
  FIGURE grt_slack_worst_ns 0.372 miss
  FIGURE grt_slack_mean_ns 0.275
  FIGURE grt_slack_p95_ns 0.337
  FIGURE grt_slack_beyond_count 12 miss

The stages lose and recover slack as follows:

=========  ==============  ===========  ===========  ==============  ==============
stage      parasitics      WNS (ns)     TNS (ns)     WNS lost (ns)   TNS lost (ns)
=========  ==============  ===========  ===========  ==============  ==============
3_place    placement       -0.024       -0.074
4_cts      placement       -0.155       -1.859       0.131           1.785
5_1_grt    global route    -0.414       -11.110      0.259           9.250
5_route    extracted       -0.132       -0.576       -0.282          -10.533
6_final    extracted       -0.132       -0.576       0.000           0.000
=========  ==============  ===========  ===========  ==============  ==============

The direction agrees with the floorplan document (section "Stage margins"), where global-route parasitics
read about 0.6 ns worse than those after the tree and extraction recovers them. The share of the set-up's
capacitance in that difference and the share of the global route's own wire lengths were not separated.

Checks that fail
~~~~~~~~~~~~~~~~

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

Not checked yet are the partition itself and the run time of the wire walk and the extraction on its
45,000 instances. The SRAM libraries and the project's SDC were read only on the earlier floorplan's
3_place.odb and 4_cts.odb, which gave +0.33 ns and +0.05 ns, as in the run records "Partition placement" and
"Partition clock tree and global route". The set-up's ratios at the partition's density are still to be
measured.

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
