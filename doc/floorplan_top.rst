Dungarvan-NPRACH top floorplan
==============================

The top ``nprach_top`` holds four copies of the hardened partition ``nprach_part`` in a 2 by 2 array. A spine
runs from west to east between the north and the south pair. It carries the top's own logic, the four stages of
the beam bus and all wiring between the partitions and the pins.

Partition array
---------------

A partition has its pins on one edge, on the half nearer the die centre. The orientations below turn that edge
to the spine in every corner, so the four pin rows meet around the die centre.

==========  =======  ==========  ===========  =====================
instance    hop set  corner      orientation  pins
==========  =======  ==========  ===========  =====================
u_part0     0        north-west  R0           south edge, east half
u_part1     1        north-east  MY           south edge, west half
u_part2     2        south-west  MX           north edge, east half
u_part3     3        south-east  R180         north edge, west half
==========  =======  ==========  ===========  =====================

The partitions sit flush with the die corners. Between the west and the east pair there is a plain channel of
39.84 um (83 sites) north and south of the spine. The partition width and the channel are whole numbers of
0.48 um sites and the partition height and the spine are whole numbers of 3.78 um rows, so every partition
origin lies on the placement grid and every Metal2 and Metal4 pin of a partition lands on a track of the top.

Die and spine
-------------

The partition's size is read from its abstract and is never typed into the top flow, so the die follows any
change in the partition floorplan. The figures below are for the partition of 1907.52 x 1134.00 um (run
top-place-3 in the run records).

The die width is twice the partition width plus the channel, 3854.88 um. The spine height is the larger of what
the west-to-east wiring and the top's logic need.

Wiring
   A cut 200 um west of the die centre crosses the 261 beam wires and the port nets of u_part0 and u_part2 whose
   pins lie west of the cut. Metal3 and Metal5 run west to east at a pitch of 0.42 um, which gives 4.76 tracks
   for every micron of spine height. Global routing holds back 30% of every layer, and a third of the rest is
   left to the top's own logic, so 2.22 tracks per micron remain for the through nets. With the wider partition of
   run top-place-1, 625 nets crossed the cut and needed 281 um (75 rows, 283.50 um). The count was not taken
   again for the present partition, and the spine below is 19 um taller than that bound.

Logic
   After scan replacement, the top's cells cover 542,419 um2. At 48% utilization over the 3854.88 um spine they
   need 293.14 um of rows. Two more rows are lost at the partition edges (see below), so the spine is 80 rows
   (302.40 um), and the floorplan keeps 78 rows with no halo.

The logic sets the spine at 302.40 um, and the die is 3854.88 x 2570.40 um (9.91 mm2), exactly 1.5 to 1. The
partition's outline was chosen for this (partition floorplan document, "Outline"). With the first partition of
2332.80 x 1088.64 um the die was 1.91 to 1, and with 1985.76 x 1088.64 um it was 1.63 to 1.

Rows, halos and fences
----------------------

Rows exist in the spine only. The channels get no rows, so they hold no cells and no rails. The spine rows next to
the partition edges are left out as well, because their rails would reach 0.22 um into the partitions' Metal1
obstruction.

Of the 73 rows between those edge rows, the logic needs 63 at 48% utilization. The rest is removed as a halo of
5 rows (18.90 um) along each partition edge, which keeps cells and rails clear of the partition pins and leaves
that strip to routing. The flow computes the halo from the cell area at floorplan, so it follows changes in the
RTL, and it warns when the spine is too small for the utilization target.

The four register stages of ``beam_pipe`` get fences at 0, 1/3, 2/3 and 1 of the spine length. Each fence spans
the rows between the halos and is as wide as the stage needs at 48% utilization (about 145 um). The fences hold the
stages during global placement and are removed before legalization, because check_placement stops on a fence
whose rows do not start at the bottom of the core. The stages are found by their register names. Synthesis names
the last stage after ``beam_out``, which it drives, so the flow accepts either name.

The top logic (ingress, hop_gen, noise_est, report_merge and csr) has no fence. It needs nearly all of the rows
between the halos at 48% utilization, so a fence at the centre would cover the spine and leave the repair buffers
no room outside it. Every pin of that logic is near the die centre, so global placement keeps ingress,
report_merge and csr around the centre and spreads hop_gen and noise_est towards the ends. Global placement is
timing-driven (GPL_TIMING_DRIVEN = 1): without it noise_est spread over 2.25 mm and its adder paths missed setup
by 1.6 ns after repair (run top-route-6); with it the same floorplan met setup at placement by +0.47 ns (trial
top-place-7, runs/top_route.rst).

Pins
----

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layers
   * - ing_valid, ing_ready, ing_data, ing_first, ing_start
     - north, centre
     - Metal2 and Metal4 in the channel mouth, TopMetal1 beside it
   * - csr_req, csr_ack, csr_write, csr_addr, csr_wdata, csr_rdata, rpt_valid, rpt_ready, rpt_data
     - south, centre
     - Metal2 and Metal4 in the channel mouth, TopMetal1 beside it
   * - clk, reg_clk, rst_n, reg_rst_n
     - south, centre
     - TopMetal1 next to the channel
   * - scan_in, scan_en, test_mode, bus_rst_n, beam_in, bus_clk
     - west
     - Metal3 and Metal5
   * - scan_out, beam_out
     - east
     - Metal3 and Metal5

The channel mouth takes 39 pins of each edge, 0.96 um apart on Metal2 and Metal4 in turn, which leaves half of
the channel's vertical tracks for the wires behind them. The remaining north and south pins use TopMetal1 tracks
over the partitions. Only every second TopMetal1 track is used, because the 2.28 um pitch is less than the
1.64 um width plus the 1.64 um spacing, and every pin track misses the supply stripes of the partitions and of
the spine by the layer spacing. Pins stand at least 9.12 um apart, and the 7.2 um global-routing tile column
of each pin is clear of every TopMetal1 stripe by the layer spacing too: global routing counts a tile that a
stripe reaches into as full, and stepped those pin wires sideways over the partitions, where no layer runs west
to east (run top-route-2, runs/top_route.rst). Each pin's buffer stands in the spine's first row of cells under its
pin, so each such wire runs straight down its own track for about 1.1 mm to the spine edge, with the port
registers behind the buffers. The clocks and resets take the free TopMetal1 tracks next to the channel. Each bus
keeps its bit order from west to east. The south pins span x = 1294 to 2603 um and the north pins x = 1730 to
2140 um on TopMetal1 (run top-route-4).

The partition abstract obstructs Metal1 to Metal5 over the whole outline. Global routing, however, takes a
macro obstructed up to Metal5 as blocking TopMetal1 too, which left TopMetal1 only in the spine and overflowed
the first global route of the top by about 12,000, all on the north and south pin wires. The top flow therefore
reads a run-time copy of the abstract whose obstruction stops at Metal4, and its floorplan obstructs Metal5 over
each partition instead. Global routing also keeps all of TopMetal1 for these wires, without the platform's 30%
reserve, because up to three of them share a 7.2 um routing tile. The clock ports get no pin diode at
placement, because a diode on a clock net stops the tree builder; ``bus_clk`` gets its diodes in the finish
(below).

Every north and south input that reaches a gate gets an ``sg13g2_antennanp`` diode beside the gate nearest to the
pin, because no driver diffusion joins these long nets inside the block. Outputs need none, since their
driver's diffusion is connected from Metal1 upwards.

Each Metal2 input pin of each partition, the clock pins aside, gets an ``sg13g2_antennanp`` under it in the spine
row next to the partition (``top_pin_diode_*``), in the last step of the finish (flow/nprach_top/eco_diodes.tcl).
The partition's own diode beside such a pin may be joined only through Metal3 (doc/floorplan.rst, "Antenna
diodes"), while the top's wire joins the pin on Metal1 and Metal2, so without a diffusion of the top's own the
gates behind the pin see the top's Metal2 wire unprotected. A Metal4 input pin is joined by the top on Metal4 and
above only, where the diode inside is joined too, except on ``scan_en``, whose diode inside the partition joins
above Metal4; its port buffer reads 205.4 in the strict check of the merged GDS (runs top-eco-antenna-1 and
top-eco-pins-1), within the 220 that may stand. In run top-eco-antenna-1 the step placed 272 diodes, one under
each of the 68 Metal2 input pins of the four copies, which legalization moved by 6.5 um at most.

The top is itself a hardened block, whose abstract carries no antenna values, so the chip's antenna check and
repair see no gate behind its pins. The same step therefore gives each of the 286 inputs at the west end of the
spine, ``bus_clk`` among them, on Metal3 and Metal5, an ``sg13g2_antennanp`` beside its pin
(``input_pin_diode_*``) and one beside each gate that it drives (``input_gate_diode_*``), except where a diode of
the net already stands within 10 um. The 63 north and south inputs on Metal2 and Metal4 are left as placement
made them: their pins lie 1.1 mm from the nearest row, across a partition, so no diode can stand beside them,
and the diode that placement put beside the gate nearest each pin (above) guards the pin's wire. A gate inside a
partition is guarded by the partition's own diodes. The inputs on TopMetal1 get none from this step: the chip's
wire joins them on the highest signal layer, at the same stage as the chip's driver. ``make antenna-pins-top`` runs the strict
antenna check on a copy of the merged GDS in which each of the 349 input pins below TopMetal1 carries 300 um of
wire on its own layer, out of the die, so that a gate behind a pin passes only where a diffusion joins it at or
below the pin's layer. In run signoff-pins-1 the step placed 286 diodes beside the west pins and 275 beside their
gates, and the check found no gate over 220, the north and south inputs included (runs/signoff.rst).

At the spine ends the pins are 0.84 um apart on Metal3 and Metal5 in turn, centred on the spine, with ``bus_clk``
among the beam bits.

Power grid
----------

============  ==========================================  =================================================
layer         shape                                       purpose
============  ==========================================  =================================================
TopMetal2     10 um stripes, 10 um apart, one VDD and     supply pins of the block, fed at the west and east
              one VSS every 100 um, across the whole die  ends of every stripe
TopMetal1     2.2 um stripes every 75.6 um, spine only    joins the rails to TopMetal2
Metal1        0.44 um rails on the spine rows             standard cells
============  ==========================================  =================================================

The partitions carry their own grid up to TopMetal1, where its stripes are the partition's supply pins. The top
joins every one of them to each TopMetal2 stripe that crosses it. Signals are routed on Metal1 to TopMetal1 and
never on TopMetal2.

A TopMetal2 stripe is 3854.88 um long and has 5.6 ohm from end to end (0.0145 ohm per square). With 25 stripes
per net, fed at both ends and loaded evenly, the drop at the middle is 2.8 mV for every 0.1 A that the block
draws. The top's share of the drop budget is 1% (12 mV), which allows 0.43 A. This is a hand estimate, and the
static IR analysis has not run yet.

Building the top
----------------

The targets below are part of the project Makefile. Each one builds what it needs first.

===================  ===================================================================================
target               result
===================  ===================================================================================
``top-views``        abstract LEF and slow, typical and fast Liberty of the placed partition, in
                     build/top_flow/
``top-synth``        top netlist, with ``nprach_part`` as a black box
``top-floorplan``    die, partition array, scan flip-flops, rows, halos, fences, power grid and pins
``top-place``        global placement with the top's scan chains, setup repair and detailed placement
``top-gpl-check``    checks of the global placement, in the func and the shift mode
``top-timing``       placed timing report at the slow corner, 3_place_timing.rpt
``top-picture``      picture of the placed top, build/nprach_top/placed.png
===================  ===================================================================================

The partition views are written from the partition's placed database, one session for each corner. The
abstract obstructs Metal1 to Metal5 over the whole partition, and on TopMetal1 it has only the supply stripes, so
the rest of TopMetal1 is free for the top. The Liberty views are written from the partition's func constraints
without the driving cell, which the timing model would otherwise add to every arc.

The top's own scan chains are stitched after global placement. Chains 16 and 17 take the flip-flops on ``clk``,
18 and 19 those on ``bus_clk`` and 20 those on ``reg_clk``. The flip-flops of a clock are divided by height,
and every chain runs from its scan_in pin at the west end to its scan_out pin at the east end, up and down
columns 20 um wide. No chain ends on the first stage of a synchronizer.

The stock flow repairs timing only after the clock tree. The top repairs setup once the nets are buffered,
because the fanout trees that repair builds from single-drive buffers leave the core clock several nanoseconds
short.

Repair reads the corners that sign-off reads. The technology set-up gives every layer, TopMetal1 included,
its nominal resistance and capacitance and, for the slow and fast corners, the kit's maximum and minimum
interconnect (flow/tech/corner_rc.py: capacitance times 1.11 and 0.86 to 0.90, resistance times 1.17 and
0.83, from the kit's OpenRCX rules). The top reads the platform from a folder of its own
(build/platform_top), whose set-up (flow/nprach_top/setRC.tcl) takes Metal2 to Metal5 from OpenRCX's fits on two
routed tops: the spine's wiring gives Metal3 and Metal5 about 7% more capacitance than the partition's fit, and
Metal2 and Metal4 about 18% less. Until commit 023420a the top scaled the slow corner's capacitance by a fitted 1.29 instead. The global-route step repairs design rules with 20% margins and setup to a margin of
0.2 ns, routes the changes incrementally, and repairs antennas with a 40% margin on the ratio.

Stage margins:

=============================  ===================  =====================  ==========================
stage                          database             setup margin, slow     hold margin, fast
=============================  ===================  =====================  ==========================
placement (ideal clocks)       3_place.odb          +0.10 ns               not judged
clock tree and repair          4_cts.odb            +0.15 ns               +0.06 ns
global route and repair        5_1_grt.odb          +0.20 ns               +0.06 ns
detailed route                 5_route.odb          0                      0
ECO rounds (sign-off RC)       6_final.odb          +0.15 ns               +0.06 ns
=============================  ===================  =====================  ==========================

On run top-route-4 the tree's estimate lost about 0.6 ns at global route and the global routes lost 0.47 ns
on average (0.89 ns at worst) to extraction, led by the floor-history enables (runs/flow_figures.rst). The
enables now reach one clock gate per history instead of 224 registers, and the global-route step repairs on the
global routes themselves, so its margin of 0.2 ns covers the loss to detailed routing that is left. The
detailed route keeps no margin of its own: after it, the routing step repairs antennas on the detailed routes
(flow/nprach_top/antenna_drt.tcl), and the finish runs two ECO rounds on sign-off's parasitics (flow/eco.tcl,
setup margin 0.15 ns, hold 0.06 ns) and then takes out any ECO port buffer that stands more than 500 um from its
loads (flow/nprach_top/eco_ports.tcl). On sign-off's extraction of that layout it then sizes up the drivers of
nets over the slew or capacitance limit (flow/nprach_top/eco_drive.tcl) and, in two rounds, buffers the weak
gates that drive long wires on paths below +0.10 ns, re-drives from beside its driver the next stage of each
buffer on such a path that stands 300 um or more off the direct line, and buffers the loads of any input port
that still meets a register (flow/nprach_top/eco_setup.tcl); last come the partitions' pin diodes above.
``make flow-figures-top`` measures each loss. On run top-route-7 the
top lost 0.345 ns from placement to the tree and 0.231 ns from the global routes to the detailed route, more
than the margins of 0.10 and 0.20 ns, and ended at +0.172 ns at sign-off (runs/flow_figures.rst).

A register that stands more than 600 um from the clock buffer that drives it gets a buffer of its own at the
global-route step (flow/nprach_top/clock_far.tcl). The reg_clk tree has 75 registers spread along the spine,
and in run top-route-4 one of its nets ran 1.6 mm to a single register and broke the clock slew limit.

The picture shows the partitions in outline, the pins in black and each unit's cells in one colour: beam_pipe
red, ingress blue, hop_gen green, noise_est orange, report_merge purple, csr brown, the pin diodes pink and all
other cells grey.

``top-gpl-check`` runs in the func and the shift mode and fails on any of the following:

* a constraint that names an object that does not exist,
* an unconstrained endpoint (an endpoint that only set_max_delay bounds is accepted),
* a partition that leaves the die, overlaps another, covers a row, lies off the placement grid, has the wrong
  orientation, or has a pin away from the spine or off the tracks,
* a supply pin on the wrong net or on none, a partition supply stripe without a via from TopMetal2, or a break
  in the grid that check_power_grid finds.
