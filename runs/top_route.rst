Top clock tree and routing
==========================

Runs top-route-2 to top-route-4 took the top from placement to GDS with the views of the partition's final
database (run part-eco-3); run top-route-1, which stopped in detailed routing, follows at the end.

Changes since top-route-1
-------------------------

* The partition views' clock-tree-path arcs carry the mean clock arrival of the partition's 196 port registers
  (slow 3.23 ns, typical 2.05 ns, fast 1.42 ns). write_timing_model gave them the earliest and the latest
  register (2.21 and 4.06 ns at the slow corner), the latest being an SRAM input register that the partition's
  tree clocks late on purpose, and the top's tree balanced its registers to that.
* Each north and south TopMetal1 pin's buffer stands under its pin at the spine's edge (diodes.tcl), so that the
  pin's wire runs straight down its track (top-route-2: global-route overflow 69 to 60, all still sideways
  steps over the partitions).
* A pin's 7.2 um global-routing tile column stays clear of every TopMetal1 stripe by the layer spacing
  (pins.tcl). In top-route-2, every pin wire that stepped sideways stood in a tile that a stripe reached into,
  and no other did (13 of 23 such pins stepped). The south pins now run from x = 1294 to 2603 um and the north
  pins from 1730 to 2140 um. Global-route overflow: 0.
* Antennas are repaired on the global routes (147 diodes, 339 violations to 0 at a ratio margin of 20), and
  not after detailed routing. In top-route-3 the routing step's own repair added 1,002 diodes after a clean
  detailed route, its incremental global route stopped on congestion (GRT-0232), and the step ended without
  writing its database, after 49 minutes.

Cause of the top's global-route overflow (diagnosis grt-diag-3)
---------------------------------------------------------------

Read from release 1.0's 5_1_grt.odb (signoff-release-1, the same global route as top-route-8b's), in a scratch
session whose script stays outside the repository: the congestion markers that the global router stores in the
database, the route guides of the nets in the marked gcells, and the pins and obstructions around them.

The first global route ends its 60 extra iterations with an overflow of 1 on one horizontal gcell edge
(``Metal5 ... 1 / 0 / 1``). The markers of every tenth iteration put it in one gcell column, x = 1,944.0 to
1,951.2 um, moving between y = 0 and 43.2 um, always with ``capacity:0 usage:1``. That column straddles the east
edge of the south channel: u_part2 ends at x = 1,907.52 um and u_part3 starts at 1,947.36 um, so the channel is
39.84 um wide, and Metal5 is obstructed over each partition. The south edge puts 41 port pins into the channel,
at 0.96 um from x = 1,908.86 to 1,945.54 um on Metal2 and Metal4 (csr_wdata[19] to [31], csr_addr, csr_req,
csr_write, csr_ack, rpt_ready, rpt_valid, rpt_data[0] to [12]); rpt_data[11] and [12] (x = 1,944.38 and
1,945.34 um) lie in the column that is 4 um inside the channel and 3.8 um over u_part3, which has no horizontal
capacity left, so their jog into the channel always overflows by one.

The antenna repair's reroute allows congestion (GRT-0232 is passed over with the overflow allowance), and after
it the database holds 19 markers in one row at y = 432.0 to 439.2 um, x = 1,944.0 to 2,059.2 um: rpt_data[22]'s
guide runs on Metal5 over u_part3's obstruction from x = 1,936.8 to 2,088.0 um. That is the detour that stopped
top-route-8b's detailed route and that flow/nprach_top/antenna_drt.tcl and eco_route.tcl now replace by the net's
straight TopMetal1 guide.

The fix lies in the top's pin placement: no channel pin in a gcell column that a partition covers (x above
1,943.2 um at the south channel, and likewise at the north channel), the pins that this moves going onto
TopMetal1 over the partitions as rpt_data[13] and the later bits already are.

Trial top-route-9: channel pins kept inside the channel's gcell columns
-----------------------------------------------------------------------

A scratch clone of commit af49204 with one change in flow/nprach_top/pins.tcl: a channel-mouth slot is kept only
if its pin lies in a 7.2 um gcell column wholly inside the channel (from ceil(channel_left / 7.2) x 7.2 to
floor(channel_right / 7.2) x 7.2, that is 1,908.0 to 1,944.0 um), so each edge puts 37 pins in the channel
instead of 39 and the rest on TopMetal1 (``FLW-0874 south: 108 pins on TopMetal1 ..., 37 in the channel
mouth``). Its build/ was a copy of release 1.0's partition, platform and views, and ``make`` rebuilt the top
from synthesis to GDS (2,354 s), then ``make signoff-top``, scan-shift-top, flow-figures-top and ir-split ran on
it. The floorplan check passed. The change was not committed.

==========================================  =====================  =====================
item                                        release 1.0            top-route-9 (trial)
==========================================  =====================  =====================
global route: extra iterations, overflow    60, 1                  1, 0
antenna repair on the global routes         stopped on GRT-0232    ended, 0 violations
detailed route: iterations, time            64, 27 min 38 s        6, 14 min 55 s
antenna nets after detailed routing         0                      1 (0 after the ECO)
sign-off setup / hold (ns)                  +0.103 / +0.060        +0.154 / +0.061
sign-off wire length (um)                   3,687,200              3,647,200
sign-off verdict                            OPEN (mutants)         mutants open, record
                                                                   fails (excepted
                                                                   endpoints 6,276
                                                                   against 6,264)
global-route slack, worst / beyond 0.3 ns   0.922 / 15             0.631 / 15
layer RC, worst                             15.0%                  17.9% (Metal2 C)
stage losses against margins (ns)           0.006, -0.097, 0.034,  0.144, -0.003, 0.221,
                                            -0.013: met            -0.283: placement to
                                                                   tree and global to
                                                                   detailed route missed
scan shift, IR split                        pass                   pass
==========================================  =====================  =====================

The pins' move removes the overflow at its cause, the global route no longer needs the overflow allowance, and
detailed routing converges in six iterations without a port-net detour. Sign-off passes everything it passed
on release 1.0, with 0.05 ns more setup slack. The trial was not taken into the flow, because two stage losses
exceed their written margins (0.10 and 0.20 ns) and the layer RC moves further off, and because the change
would leave the committed flow building another layout than release 1.0's; flat timing, four-state simulation
and the hand-off were not run on it. The change stands ready for the next rebuild of the top, together with
the stage margins' cause (placement to tree lost 0.144 ns, not yet read).

Run top-route-8b: detailed route, port-net guides and antennas
---------------------------------------------------------------

``make top-gds`` went on from top-route-8b's global-route database (commit 3b8372d), beside a CI trial and a
flat-timing run. Detailed routing took 1 h 29 min (8 threads, 586% of one core), with 24,375 violations after
the first pass, 9,325 and 8,899 after the next two, then 20 to 41 for many iterations, and ended its 64
iterations with 10, all on one net. The router's report (5_route_drc.rpt)::

  violation type: Short
    srcs: net:rpt_data[22] net:rpt_data[18]
    bbox = (2041.2400, 373.1800) - (2042.8800, 374.8200) on Layer TopMetal1
  violation type: Short
    srcs: net:VDD net:rpt_data[22]
    bbox = (1982.3000, 441.1800) - (1984.5000, 442.8200) on Layer TopMetal1

rpt_data[22]'s pin is on TopMetal1 at the south edge (x = 2,084.56 um) and its driver in the spine at y =
1,141.6 um. Its guide ran on TopMetal1 only to y = 439 um, then on Metal5 west to x = 1,937 um across partition
3, which the floorplan obstructs on Metal5, up the channel on Metal4 and back east on Metal5 in the spine. The
router's wires (DEF of the routed database) show no TopMetal1 shape on the tracks above the pin, where its
neighbours rpt_data[20] and rpt_data[21] run straight up to the spine. The detour came from the global route
step's reroute after its antenna repair, which allows overflow (top-route-8b, warning GRT-0115).

Two tries in the routing step's antenna script that did not help: clearing the wires of the four nets in the
report and routing them from an incremental global route with congestion allowed, then without it (the
incremental global route in a new session left the stored guides unchanged; the router ended with 21 to 31
violations on rpt_data[22] both times). flow/nprach_top/antenna_drt.tcl now gives a port net of the north or
south edge that the router's report names the guide that its neighbours have (its pin's TopMetal1 column to
the spine row of its driver, Metal5 along the row, the vias down to the driver's pin), clears its wire and runs
the router again: 4 nets, 4 violations after the first pass and 0 after the next.

Its antenna repair then met GRT-0232 in the first round, as the repair on the global routes had in top-route-8:
the top's global routes carry overflow that an incremental route without the allowance refuses. The script now
places the diodes and routes the changed nets again with the allowance when that happens (warning FLW 969).
Antenna nets on the detailed routes: 185 before repair, 24 after round 1, 3 after round 2.

Run top-route-8b: the timing ECO
--------------------------------

The routing step's database then went through the stock finish and the first ECO round
(flow/eco.tcl on sign-off's parasitics of the finished layout: setup +0.05 ns and hold -0.05 ns before repair).
The round added or resized 123 cells (port buffers behind scan_en, scan_in[20] and test_mode, 43 buffers for
design rules in 27 nets, 76 hold buffers, one resize) and cleared the wires of 106 nets. Its detailed route went from 1,589 violations to 601, 561,
31 and then 27, where it stayed for the rest of its 30 iterations; all 27 lie on three north-edge port nets
(ing_valid, ing_data[5], ing_data[53]) and their neighbours, on Metal5 over partition 0 and on TopMetal1::

  srcs: obstruction:  net:ing_data[53]
  bbox = (1900.3900, 2481.6900) - (1901.0100, 2482.3100) on Layer Metal5

The reroute of the round's changed nets, with congestion allowed, detoured these nets over the partition, as in
the routing step. The round's antenna repair then stopped on GRT-0232 and the router refused
the congested guides (``[ERROR DRT-0352] Input route guides are congested.``), which ended the round. Three
changes followed, each tried in the next run of the stage:

* flow/nprach_top/eco_top.tcl runs flow/eco.tcl for the top, with an antenna repair that, on GRT-0232, places
  the diodes and routes the changed nets again with the global step's allowance (as the routing step's antenna
  script does). In the second try of the round the repair did not stop (12 antenna nets, no GRT-0232), and the
  router refused the guides after it all the same (DRT-0352); the round's own reroute had already ended with
  congestion (GRT-0115).
* eco_top.tcl now leaves out a port buffer whose loads lie on average more than 500 um away, which
  flow/nprach_top/eco_ports.tcl removed after the ECO anyway (test_mode's in top-route-7). In the third try it
  left out those three (the other input ports already drive one buffer, so the ECO adds none there), and the
  round ended as the second: 121 cells added or resized, 28 violations on
  ing_valid, ing_data[5] and ing_data[53] after 30 iterations, then DRT-0352 after the antenna repair (16
  nets). The port buffers were therefore not the cause; what changed those three nets in the round (hold buffers
  on the ingress input paths are the likely candidate, since flat timing reads +0.028 ns there) was not
  analysed.
* eco_ports.tcl gives the port nets that the last route's report names the straight guide of
  flow/nprach_top/port_guides.tcl and routes them again, and its antenna rounds go on after GRT-0232. It has
  not run, since no ECO round has ended.

The next step is the ECO round itself: give the changed port nets their straight guides inside the round,
before its router runs, or keep the top's incremental reroutes from detouring over the partitions (the overflow
that the top's global routes carry is where every detour of this run came from). The database of the routing
step (5_route.odb) stands in build/nprach_top, so ``make top-gds`` goes on from the finish.

Run top-route-8b: the ECO with straight port guides
---------------------------------------------------

The fourth try of the round (commit ecbb0c2) changed the guides that the router reads, not the repairs.
flow/nprach_top/port_guides.tcl now wraps ``detailed_route`` for the ECO scripts (eco_top.tcl and
eco_ports.tcl): before each detailed route, every port net of the north or south edge that has no wire, and so
is about to be routed, gets the straight guide that its neighbours have (its pin's TopMetal1 column, Metal5
along the row of its cells, Metal1 to Metal5 over their tiles), and the congested mark is taken off every
other guide. The router stops on any guide that the global router marked congested (DRT-0352); the database
type dbGuide carries that mark, and the antenna repair's reroutes set it. The router then routes those nets
and reports what it cannot clear, and sign-off judges the layout.

``make top-gds`` went on from the finish (10:57 to 11:57, 8 threads, with nothing else running). The figures
are the rounds' own log lines (6_2_eco_1.log, 6_2_eco_2.log, 6_3_eco_ports.log); the slack is the ECO's own
timing on sign-off's parasitics of the layout before the round, the hold at the fast corner.

=====================================  =============================  =============================
                                       round 1                        round 2
=====================================  =============================  =============================
slack before (setup / hold)            +0.05 / -0.05 ns               +0.25 / +0.04 ns
cells added or resized                 121 (44 design-rule buffers,   12 (4 buffers, 6 resized,
                                       76 hold buffers, 1 resize)     1 hold buffer)
wires cleared                          105 nets                       16 nets
port nets given a straight guide       12 (ing_valid, ing_start[1],   0
                                       ten ing_data bits)
router violations by iteration         1,409, 556, 520, 16, 0         463, 43, 30, 0
antenna repairs (nets found, diodes)   15/24, 4/5, 4/6; 2 nets left   2/2; 0 left
guides unmarked before a route         15, 4, 4 nets                  none
slack after, flow's extraction         +0.26 / +0.06 ns               +0.25 / +0.06 ns
=====================================  =============================  =============================

The three nets that had stuck at 27 violations in every earlier try (ing_valid, ing_data[5], ing_data[53])
were among the twelve guided, and the first route of the round ended clean in its fifth iteration. The nets
whose congested mark was taken off (det_data bits, ing_data bits that the antenna repair rerouted, scan_en,
scan_in[20] and two nets inside the beam pipe) routed without a violation left. eco_ports.tcl found no port
buffer far from its loads (FLW 972: 0) and no port net in the last route's report. Round 1 added no port
buffer (FLW 980 for scan_en, scan_in[20] and test_mode); round 2 added one behind scan_en (port_buffer13774),
whose loads were by then round 1's two fanout buffers within 500 um. FLW 953 is printed for every port that
eco.tcl visits, also where FLW 980 just before it says that no buffer was added.

Run top-route-8b: sign-off of the ECO's layout, and the drive step
------------------------------------------------------------------

``signoff run signoff/nprach_top.toml --record`` on that layout (commit ecbb0c2, 8 cores, beside the top's scan
shift) ended ``SIGNOFF FAIL`` on two checks, with setup +0.103 ns and hold +0.060 ns, and drc, lvs, antenna,
routing, gate-level simulation, ir and the rest passing::

  fail slew/func/slow_1p08V_125C: 5 pins over; worst fanout13268/A 3.125 ns (at most 2.507), fanout12814/A 3.101 ns (at most 2.507)
  fail nprach_part: build/signoff/nprach_part/report.json says PASS, but changed since: rtl/top/beam_pipe.sv, rtl/top/nprach_top.sv

The five pins are one net of scan_en's tree. Before the ECO, scan_en drove three fanout buffers along the spine
(x = 18, 969 and 1,917 um). Round 1's design-rule repair split it behind fanout13696 (sg13g2_buf_2, at the
west edge) and fanout13697; round 2 added a port buffer behind scan_en and wire13778, an sg13g2_buf_1 at
x = 93 um, which drove 1.9 mm to fanout12814 and fanout13268 (0.49 pF against its 0.30 pF limit). The rounds'
repairs time the nets that they make on wire-load models (EST-0027 in both logs), and the last round's nets are
not timed on an extraction before sign-off. flow/nprach_top/eco_drive.tcl (commit e70d246), the last command of
the 6_final recipe, reads sign-off's parasitics of the layout that the rounds and eco_ports.tcl wrote, finds
the pins over the slew limit less 15% or over their capacitance limit, and sizes up the buffer or inverter that
drives each such net, one size at a time; sizing makes no net, so every net stays timed on the extraction. It
was seen on a copy of the work folder first, then run with the recipe's commands on build/nprach_top after
the stamp of the final stage had been written (the stages before it are those of the run above, and it changes
nothing where no pin is over):

  [INFO FLW-0988] pass 1: 5 pins over the limits (15.0% slew margin): ANTENNA_144/A ANTENNA_150/A fanout12814/A fanout13268/A wire13778/X
  [INFO FLW-0989] wire13778 sized from sg13g2_buf_1 to sg13g2_buf_2
  [INFO FLW-0988] pass 2: 0 pins over the limits (15.0% slew margin):

The router then cleared 43 violations in its second iteration, no antenna was left, and ``make top-gds`` wrote
the GDS. The levels failure is the partition's sign-off run (part-signoff-6), which read the top's RTL for its
own bench before the beam pipe's change; the partition's sign-off was run again (part-signoff-7).

Run top-route-8 (stopped in global routing)
-------------------------------------------

``make top-gds`` from synthesis at commit 8e1c244, the RTL with the beam pipe's test-mode reset bypass, on the
same partition views, while a CI trial ran beside it. The signed layout of top-route-7 was kept aside
(build/top_route7_signed) first. Placement and the tree went through; the first global route left 1 overflow
(top-route-7: none); setup read -0.57 ns (TNS -1.50 ns) before repair and +0.242 ns after it, with 16 buffers
for design rules and 26 hold buffers. The antenna repair on the global routes found 349, then 122 nets and
inserted 186 diodes, then 11 and 4 more, and its incremental global route stopped::

  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
  Error: global_route.tcl, 49 GRT-0232

repair_antennas reroutes without the allowance for overflow that the step's own routes have, as in top-route-3.
Since the routing step now repairs antennas on the detailed routes, the global-route step now lets that repair
stop on GRT-0232 (warning FLW 975), legalizes, and routes the changed nets again with the allowance. Run
top-route-8b repeated the global-route step so from top-route-8's tree (a copy of the work folder, the script as
committed): the repair stopped on GRT-0232 as before, the reroute ended with a congestion warning (GRT-0115),
1 net was left over the antenna ratio on the global routes, and setup read +0.24 ns and hold +0.06 ns. Its
database stands in build/nprach_top, so that ``make top-gds`` goes on from detailed routing; the detailed route,
antenna step, ECO and sign-off of this RTL have not run.

Run top-route-7
---------------

Run top-route-7 is ``make top-gds`` from commit a369386 on the views of the partition's run part-route-5: the
top placed timing-driven (GPL_TIMING_DRIVEN = 1, as trial top-place-7 below), 8 threads. The stamps saw the new
config.mk and rebuilt the top from synthesis; the partition was left as it stood. Placement, the clock tree and
the global-route step repeated the trial's figures exactly.

==========================================================  ============================  ============
stage                                                       setup WNS / TNS (ns), slow    hold (ns)
==========================================================  ============================  ============
global route, before repair                                 -0.25                         +0.01
global route, after repair and antennas (5_1_grt)           +0.20                         +0.06
sign-off on the routed layout (no ECO)                      -0.397 / -0.49 (3 endpoints)  -0.013 slow, -0.00006 fast
ECO round 1, flow's own extraction after its route          +0.08                         +0.06
ECO round 2, sign-off's parasitics before repair            -0.28 (1 endpoint)            +0.06
==========================================================  ============================  ============

Detailed routing converged: 26,868 violations after the first pass, 9,714 and 9,275 after the next two, then
135, 4 and 0, in 45 min 43 s (2,931 s, 8 threads). The spot of top-route-5's stall at x = 2,100 to 2,200 um,
y = 1,350 to 1,450 um did not recur with the timing-driven placement, which keeps noise_est together and leaves
fewer repair buffers in the spine's middle.

Sign-off on that layout (``signoff run signoff/nprach_top.toml --record``, 30 min 28 s) passed drc, lvs,
levels, electrical, clocks, gatesim, ir, power and the rest; with the partition taken as a black box (its run
passed drc and lvs on the same GDS), the top's DRC took about 10 minutes. It failed on the antenna rule (191
nets), on slack and on the mutant bar:

* Setup -0.397 ns at func slow on 3 endpoints: ``u_hop_gen/addr_q[14]`` through a chain of eight placement
  buffers (``place11252`` to ``place11271``, fanout 8 each) and an ``a221oi_1`` that drives 103 fF at a slew of
  2.04 ns into ``hop_offset[10]``.
* Hold -0.013 ns at slow on 3 endpoints (partition 0's ``det_data[23]`` into ``u_report_merge/u_queue0``) and
  -0.00006 ns at fast (``ing_data[17]`` into ``u_ingress/entry1[17]``).
* Antennas: 191 nets over the cumulative area ratio of 200 after detailed routing (up to 1,069), on Metal3 (203
  pins) and Metal4 (94), Metal2 (4), Metal5 (2) and TopMetal1 (1), mostly on long spine wires: beam bus stage 3
  (24 nets), sample data (9), thresholds, report merge and noise_est nets. The repair on the global routes had
  left none on the guides (322, 109, 5, 0 at a ratio margin of 40%).

Antennas on the detailed routes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The repair on the guides cannot hold after detailed routing, because the router's wires differ from the
guides. The routing step now repairs where the ratio is measured: flow/nprach_top/antenna_drt.tcl runs after
the detailed route, puts diodes beside the failing gates (``repair_antennas -ratio_margin 10``) and routes the
changed nets again, for at most three rounds. On top-route-7's routed database (run top-ant-1, the step by hand
with the Makefile's command in a copy of the work folder): 191 nets, 427 diodes inserted, 5 nets after the first
round's route, 0 after the second. The routes converged in both rounds (434, 2, 0 violations in the first).

Timing ECO
~~~~~~~~~~

The top's finish now runs flow/eco.tcl in two rounds, as the partition's does, each on the parasitics that
sign-off extracts (``signoff run ... --only parasitics -D top_results=...``), with a setup margin of 0.15 ns
and a hold margin of 0.06 ns (run top-eco-2). Round 1 added or resized 91 cells (46 design-rule buffers on 35
nets, 8 resized for setup, 36 hold buffers, one buffer behind ``test_mode``), cleared 83 nets and routed them to
0 violations; its antenna rounds took 6 nets to 1 and then 0. Round 2 read -0.28 ns on one endpoint with
sign-off's parasitics of round 1, repaired it with one resize and 3 buffers, and found no setup or hold
violation left within the margins.

Trial top-place-7
-----------------

Global placement and its repairs again from top-route-6's floorplan, in a scratch work folder (build/top_try),
with GPL_TIMING_DRIVEN = 1 and nothing else changed (commit 67fa388 and that setting on the make command line).

.. list-table::
   :header-rows: 1

   * - placement (3_place), slow corner, ideal clocks
     - top-route-6 (not timing-driven)
     - top-place-7 (timing-driven)
   * - worst setup slack after both repairs
     - -1.617 ns (12 endpoints)
     - +0.469 ns
   * - worst path
     - ``u_noise_est`` magnitudes to parts
     - ``u_beam_pipe`` stage 1 and report_merge port registers
   * - placement steps, wall time
     - 6 min 45 s
     - 3 min 58 s

The noise_est paths no longer appear. The trial went on through the clock tree and the global-route step in
the same folder (six threads, beside a CI trial):

.. list-table::
   :header-rows: 1

   * - stage
     - top-route-6
     - top-place-7
   * - clock tree and repair (4_cts), setup / hold
     - -1.50 / +0.06 ns, 367 hold buffers
     - +0.13 / +0.06 ns, 322 hold buffers
   * - first global route, overflow
     - 40 edges (Metal5 31, Metal3 7)
     - 0 (Metal3 56.7%, Metal5 30.5%)
   * - global routes before repair, setup WNS / TNS
     - -1.90 / -25.1 ns
     - -0.25 / -0.39 ns (the ``noise_est`` clock gate's enable)
   * - design-rule repair
     - 265 buffers (10 slew, 260 capacitance)
     - 22 buffers (7 slew, 16 capacitance)
   * - after setup repair
     - -1.778 ns (17 endpoints)
     - +0.208 ns
   * - hold repair
     - 9 buffers, +0.034 ns
     - 47 buffers
   * - antenna repair on the global routes
     - 404 nets, then 165, 201 diodes; stopped in the next incremental route
     - 322 nets, then 109, 114 diodes; then 5 nets, then none
   * - end of the global-route step (5_1_grt.odb), setup / hold
     - not reached
     - +0.20 / +0.06 ns, TNS 0

The top's config.mk now places timing-driven. The trial's detailed route and sign-off have not run.

Run top-route-6
---------------

Run top-route-6 is the top's part of ``make signoff`` (scripts/signoff_all.sh) from commit 44985b3, on the
views of the partition's run part-route-5 (written one corner a session from its 6_final.odb; clock-tree-path
arcs at the mean of 196 port registers, 3.21 ns slow, 2.04 ns typical), with the floor histories behind their
own clock gates, the beam pipe's staged reset release, the set-up's corner RC from the kit and the placement
margin of +0.10 ns. Before it, a trial on the partition's placed views (clock arcs of 0 ns) clocked the top's
registers to a tree balanced on nothing, needed 2,366 hold buffers after the tree and was stopped at global
route; its placement and tree repairs read the same noise_est paths as below.

=========================================================  ===========================  ============
stage                                                      setup WNS / TNS (ns), slow   hold (ns)
=========================================================  ===========================  ============
placement and its two repairs (3_place)                    -1.617 / -156.1 (12 ends)
clock tree and repair (4_cts), 367 hold buffers            -1.50 / -169.0               +0.06
global routes, before repair                               -1.90 / -25.1                -0.02
after design-rule repair (265 buffers: 10 slew, 260 cap)
and setup repair (105 resized, 76 buffers)                 -1.778 (17 endpoints)
after hold repair (9 buffers)                                                           +0.034
=========================================================  ===========================  ============

The floor histories no longer appear among the failing paths: total negative slack on the global routes fell
from -635 ns (top-route-5, same kind of repair) to -25 ns. What is left is one path family inside
``noise_est``, from ``magnitudes`` to ``parts``: about 25 levels of adder logic (xor2_1, xnor2_1, o21ai_1, the
kit's only sizes of those cells) that repair can only rebuffer. On the worst path an o21ai_1 drives 117 fF
(1.38 ns) and an xor2_1 75 fF (0.88 ns), because global placement spread ``noise_est`` over the west 2.25 mm of
the spine: its ``magnitudes`` and ``parts`` registers lie anywhere from x = 0 to 2,500 um, its other cells
from 0 to 2,000 um. The top places its logic without a fence and with GPL_TIMING_DRIVEN = 0
(doc/floorplan_top.rst). Placed timing-driven, the same floorplan meets setup at placement (trial
top-place-7 above).

The first global route left 40 overflowing edges (Metal5 31, Metal3 7), all at x = 1,600 to 1,800 um and
y = 1,100 to 1,400 um, among beam-pipe, ``noise_est``, ``det_data`` and ``nf_floor`` nets, which is west of the
spot where top-route-5's detailed route stalled. Antenna repair on the global routes found 404 nets, then 165,
and added 201 diodes. The next incremental global route of the antenna repair then ran for 27 minutes without
a line of output, on a machine shared with the partition's sign-off and a CI trial, and the run was stopped
there, before detailed routing, since the setup miss above needs a new placement in any case.

Run top-route-5 (stopped in detailed routing)
---------------------------------------------

Run top-route-5 restarted from top-route-4's clock-tree database (4_cts.odb, with that run's partition views) in
a scratch work folder, to try the new global-route step before the partition's run part-route-4 ended (commits
f81ba58 and f0ac3d2). Its clock tree and placement are top-route-4's, so corner_rc.tcl in post_cts.tcl has not
acted on it yet.

========================================================  ==========================  ============
step on the global routes (slow corner C x 1.29, fast      setup WNS / TNS (ns)        hold (ns)
x 0.88)
========================================================  ==========================  ============
before repair (three reg_clk registers buffered)           -2.09 / -635.1              -0.13
design-rule repair: 280 resized, 700 buffers on 691 nets
setup repair: 208 resized, 68 buffers, 57 pin swaps         +0.17 / 0
hold repair: 42 buffers; antennas: 142 diodes               +0.17 / 0                   +0.05
========================================================  ==========================  ============

The incremental global routes after each repair ended with no overflow. Before these settings were written, the
same step with nominal capacitance read -0.42 ns before repair on the same routes and repaired 138 endpoints.

Detailed routing did not finish. With eight threads it went from 34,119 violations after the first pass to
14,041, 13,156, 106 and 52 by the sixth iteration, and then one thread worked for an hour in the seventh (the
router's "guides tiles" iteration) at 30% without a report; it was stopped. Run again with ten threads from the
same global routes, it followed the same counts to 52 and was stopped there too, since the router gives the
same result at any thread count here. The top's layout and sign-off therefore stay those of run top-route-4.
The router's report after the sixth iteration (5_route_drc.rpt-5.rpt) holds the 52: 44 shorts and 8 spacing
violations, all on Metal2 to Metal5 within x = 2,100 to 2,200 um and y = 1,350 to 1,450 um, at the spine's north
edge east of the channel. They are between nets of ``u_noise_est/u_history3``, a leaf of the ``noise_clk`` tree and
the partitions' ``det_data`` port nets, so the repairs packed that spot. The next run would keep the repair
buffers out of it (a placement blockage or padding there) before routing again.

Run top-route-4
---------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ns)
     - hold WNS (ns)
     - time
   * - clock trees and repair (4_cts.odb)
     - +0.16 / 0
     - +0.06
     - under 1 min
   * - global route and antenna repair (5_1_grt.odb), no timing repair
     - -0.48 / -11.6
     - -0.02
     - 10 s of routing
   * - detailed route (5_route.odb)
     - 
     - 
     - 47 min 23 s
   * - final report and GDS merge
     - 
     - 
     - 2 min 37 s
   * - sign-off before the ECO (slow corner, extracted)
     - -2.08 / -328.7 on 610 endpoints
     - -0.16 on 19 endpoints
     - 

Global route ended with no overflow. Detailed routing went from 31,831 violations after the first pass to 12,519,
12,129, 466, 11 and none in five more iterations, with eight threads. check_antennas then found 195 nets over
the ratio, where the routed wires differ from the global routes that the repair read (its margin was 20%). The
merged GDS, with the four partitions of run part-eco-3, is 116 MB. The layout picture is
runs/nprach_top_routed.png: the four partitions (pale), their TopMetal1 supply stripes, the pin wires crossing
them to the spine on TopMetal1 near the channel, and the spine.

The worst setup paths run through chains of single-drive fanout buffers in ``u_noise_est`` and the reset tree of
the beam pipe, and 281 pins break the 300 fF capacitance limit, up to 451 fF on ``csr_rdata[24]``'s register.
Placement and the tree's repair estimated those wires with the set-up's layer capacitance, which gives the
spine's long Metal5 wires less than half of what OpenRCX extracts (runs/flow_figures.rst). The timing ECO
(run top-eco-1) repairs them on sign-off's parasitics.

Run top-eco-1 (stopped)
-----------------------

flow/eco.tcl ran on the routed top of run top-route-4 with the parasitics of its sign-off run, in a scratch
work folder, with eight threads. At its start it read setup -2.08 ns (TNS -338.6 ns) and hold -0.16 ns, as
sign-off did. Design-rule repair found 181 slew, 2 fanout and 438 capacitance violations (at its 15% margin) and
inserted 370 buffers and resized 149 cells; setup repair resized 267 cells and ended at -0.094 ns on 4 endpoints;
hold repair inserted 112 buffers. That is 862 cells added or resized and 1,447 nets cleared for routing again.

Its detailed route of those nets did not converge: 31,566 violations after the first pass, then 14,632,
14,985, 9,829, 9,629, 9,522 and 9,431. It was stopped after seven iterations, 53 minutes into the route, on a machine
loaded by two sign-off runs, and nothing was written. The full detailed route of the same top had gone from
12,129 to 466 at its fourth iteration, so the incremental route is held by something the full route is not:
the ECO's new cells were legalized around locked neighbours into a spine that is already dense, and the
violations were not read before the run was stopped. The top's layout is therefore that of top-route-4. The
next try destroys every signal wire and routes again from the guides, as the partition's first full route did,
or repairs the long Metal5 wires before routing with the fitted layer capacitance.

Run top-route-1
---------------

Run top-route-1 took the top from placement through its clock trees and global route with the partition views of
run part-route-2, and stopped in detailed routing. There is no top GDS yet, so the top has had no sign-off run on
a layout. Its own checks ran on the global-route database instead (see the end).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ns)
     - hold WNS (ns)
     - time
   * - clock trees and repair (4_cts.odb)
     - -0.05 / -0.22
     - +0.06
     - 1 min 27 s
   * - global route (5_1_grt.odb), no repair
     - -0.46 / -13.68
     - -0.29
     - 5 min 41 s of routing
   * - detailed route, stopped after 13 iterations
     - 
     - 
     - 86 min

The tree builder balanced ``clk`` to the partitions' clock latency from their timing views (clock-tree-path arcs
of 4.1 ns at the slow corner), through ``clk_regs`` (2,537 sinks, depth 14 to 15) and the ``noise_est`` gated
clock (1,824 sinks). ``bus_clk`` (1,046 sinks) and ``reg_clk`` (75 sinks) have trees of their own. The views give
the latency of the partition's deepest registers, not of its port registers, so the top's registers are clocked
about 1 ns later than the partitions' report registers: the worst hold path at global route runs from
``u_part2/det_data`` into ``report_merge`` (-0.29 ns). The views should give the port registers' mean arrival.

Global route
~~~~~~~~~~~~

================================================================  =============
attempt                                                           overflow
================================================================  =============
partition abstract obstructed to Metal5, platform reserve          about 12,000
abstract copy obstructed to Metal4, Metal5 obstructed in the       1,335
floorplan, TopMetal1 without reserve
pins four TopMetal1 tracks apart                                   not finished
spine Metal3 and Metal5 reserve 5%                                 369
spine Metal3 and Metal5 reserve 0, Metal1 20%, 60 iterations       69
================================================================  =============

Global routing takes a macro obstructed up to Metal5 as blocking TopMetal1 as well, which left TopMetal1 only in
the spine, where every north and south pin wire must cross the partitions. The flow now reads a copy of the
abstract obstructed to Metal4, and the floorplan obstructs Metal5 over each partition. The remaining overflow
came from the spine: near its centre, the beam bus, the partitions' port nets and the top's own wiring fill the
horizontal layers, and global routing stepped pin wires sideways over the partitions instead. The last 69 sit on
15 pin wires (``rpt_data``, ``ing_data``, ``csr_wdata``, ``csr_rdata``, ``ing_start``). The stock global-route
step reroutes after each repair without allowing overflow, so the top runs flow/nprach_top/global_route.tcl,
which routes once and skips the repair at this stage.

Detailed route
~~~~~~~~~~~~~~

=========  ===========
iteration  violations
=========  ===========
0          32,492
3          1,468
6          310
9          151
12         65
13         65
=========  ===========

The 65 left are shorts and spacing errors on those pin wires: with each other, with the Metal5 obstruction over
the partitions and with the partitions' supply stripes, where the guides run. The run was stopped after 13
iterations because it no longer converged. The next run needs the pin wires out of the crowded middle of the
spine, either by moving the port registers under their pins or by taking the wires down to the spine on
TopMetal1 at the pin's own x, and a timing ECO after detailed routing.

Checks on the global-route database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/nprach_top.toml --early .../5_1_grt.odb`` passed lock, sdc (22 items), constrained
(19) and exceptions (3), with 29,279 timed endpoints. On the same database the project's scripts gave: the
top's 21 scan chains shift their traced lengths (runs/scan_shift.rst), the top's static drop is 0.61% against
its 1% share (runs/ir_split.rst), and flat timing meets setup in both modes with hold misses in the top's own
logic (runs/flat_timing.rst).

Trial top-route-9: stage losses (diagnosis top-diag-9)
------------------------------------------------------

The stage table was read again from the endpoint files that ``make flow-figures-top`` left in both builds
(release 1.0 and top-route-9), together with the flow logs 4_1_cts.log and 5_1_grt.log and the written stage
SDCs. Scratch OpenROAD sessions then timed the same databases, read only, with each build's platform, set-up
RC and partition slow view, in the order of scripts/flow_figures/stage_timing.tcl, and with the figures' own
SPEF files for 5_route and 6_final. Their scripts stay outside the repository. They give the figures' worst
slack at every stage of both builds to the last digit, and they report the worst paths, the clock arrival of
every register, the guides of the global-route databases and the capacitance of the nets on the worst paths.

At every stage of both builds the worst endpoints are the report registers ``u_report_merge/rpt_data[*]``,
and the worst path starts at the ``rpt_ready`` input. Its budget of 5.3 ns counts from the clock arrival of
the register that ``at_mean_arrival`` takes as the mean, and the port then enables all 64 registers through a
tree of placement buffers. The registers lie across the spine from x = 1,699 to 3,717 um (release 1.0) and
1,545 to 3,717 um (top-route-9). On these paths the launch takes the reference register's late clock arrival
(derate 1.05) and the capture the end register's early one (0.95), with no credit for the common clock path,
so about 0.4 ns of the 4.2 ns clock latency stands between them once the clocks are propagated. The placement
stage is timed with ideal clocks, and the repair after the tree wins most of it back.

===============  ============================  ============================
stage            release 1.0                   top-route-9
===============  ============================  ============================
3_place          +0.388 rpt_data[60]           +0.474 rpt_data[60]
4_cts            +0.381 rpt_data[60]           +0.329 rpt_data[5]
5_1_grt          +0.478 rpt_data[21]           +0.333 rpt_data[60]
5_route          +0.443 rpt_data[21]           +0.112 rpt_data[60]
6_final          +0.456 rpt_data[21]           +0.395 rpt_data[29]
losses (ns)      0.006, -0.097, 0.034, -0.013  0.144, -0.003, 0.221, -0.283
===============  ============================  ============================

The table gives the worst setup slack in ns and its endpoint (flow-figures endpoint files, slow corner, nominal
RC). The split of the two missed steps on their worst paths, from the scratch sessions (clock arrivals at the
reference and end registers, data path from the port after its 5.3 ns budget, all in ns):

==========================  ==================  ==============  ==============  ==============  ==============
path                        step                slack           reference       capture clock   data path
                                                                clock (late)    (early)
==========================  ==================  ==============  ==============  ==============  ==============
release 1.0, rpt_data[60]   3_place to 4_cts    +0.388, +0.381  0, 4.361        0, 4.078        3.325, 3.060
top-route-9, rpt_data[5]    3_place to 4_cts    +0.696, +0.329  0, 4.544        0, 4.069        3.041, 2.907
release 1.0, rpt_data[21]   5_1_grt to 5_route  +0.478, +0.443  4.425, 4.430    4.078, 4.213    2.919, 3.079
top-route-9, rpt_data[60]   5_1_grt to 5_route  +0.333, +0.112  4.594, 4.708    4.163, 4.265    2.855, 3.053
==========================  ==================  ==============  ==============  ==============  ==============

Placement to clock tree
~~~~~~~~~~~~~~~~~~~~~~~

The extra loss of top-route-9 at the tree is the reference register of the port budgets. stage_timing.tcl
reads the SDC before it estimates or extracts any parasitics, so ``at_mean_arrival`` picks its register on a
tree without wire load. With the placement estimate added, release 1.0's pick lies 0.072 ns below the mean
and top-route-9's 0.061 ns above it, and the second is clocked 0.174 ns after the first. Late-derated, that
is 0.183 ns more launch latency on every ``rpt_ready`` path of top-route-9 (4.544 against 4.361 ns), while
the report registers are clocked alike in both builds (4.069 and 4.078 ns early). The session on
top-route-9's 4_cts.odb::

  read_sdc, no parasitics: mean 3.3842 ns, reference u_hop_gen/hop_table[104][2]$_DFFE_PP_/CLK at 3.3879 ns
  with 4_cts parasitics: mean 4.2661 ns, reference u_noise_est/u_history0/entry3[0]$_DFF_PN1_/CLK at 4.2661 ns
  the first reference with 4_cts parasitics: 4.3274 ns

Release 1.0's figure took ``u_noise_est/u_history0/entry0[0]`` (4.1532 ns against a mean of 4.2252 ns). The
flow itself picks after the tree's parasitics are estimated and writes the pin into the stage SDCs
(``u_ingress/read_ptr`` in release 1.0, ``u_noise_est/u_history2/entry0[14]`` in top-route-9), so the flow's
repair timed neither figure's reference. That repair (4_1_cts.log) took rpt_data[60] from -0.255 to +0.053 ns
in release 1.0 with 7 cells upsized, and from -0.145 to +0.145 ns in top-route-9 with 8, in the flow's own
timing.

Global route to detailed route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Here the loss is real. The enable paths read slower after detailed routing in both builds. Timed with the
reference measured on each stage's own parasitics (table below), the 64 report registers lose 0.072 ns on
average in release 1.0 (at most 0.182 ns) and 0.107 ns in top-route-9 (at most 0.212 ns). In top-route-9 the
register that loses most, rpt_data[60], is also the worst after global routing. Its data path grows by
0.198 ns, mostly on ``u_report_merge/net10137``, where place10138 (sg13g2_buf_8 at x = 2,191 um) drives 7 loads
to place10137 (x = 3,621 um) over 1,601 um of routed wire, 1,287 um of it on Metal3 as its guides have it,
with 40 vias and 177 um of Metal1 (5_route.wires). Its wire capacitance reads 0.286 pF on the global-route
estimate and 0.351 pF extracted. The o21ai_1 in front of the register (``_1000_``) also drives 175 um of
Metal3 to its D pin, because the placed register stands at x = 3,462 um and its gate at 3,288 um (release
1.0: 3,717 and 3,666 um). The same path on both databases::

  global route  7  0.3172  0.2079  0.3188  11.6345 v u_report_merge/place10138/X (sg13g2_buf_8)
                         0.3356  0.1414  11.7758 v u_report_merge/place10137/A (sg13g2_buf_4)
  extracted     7  0.3817  0.2119  0.3149  11.7227 v u_report_merge/place10138/X (sg13g2_buf_8)
                         0.5277  0.2543  11.9770 v u_report_merge/place10137/A (sg13g2_buf_4)

The figure's reference (u_hop_gen/hop_table[104][2]) moves with the tree, so the clocks add only 0.012 ns
and the setup time 0.011 ns. In release 1.0 the data path to rpt_data[21] grew by 0.160 ns on the same kind
of nets (place10098, an sg13g2_buf_2, driving 7 loads over 538 um of HPWL, from 0.141 to 0.174 pF). Its
figure's reference sits in the gated history tree of noise_est and moved by 0.005 ns while the capture clock
moved by 0.135 ns, which hid most of that. At 5_route the next worst endpoint of top-route-9 is rpt_data[5]
with +0.299 ns, and the ECO after routing repairs rpt_data[60] (+0.469 ns in 6_final).

Pins or flow
~~~~~~~~~~~~

Neither loss comes from the moved pins. The four pins that changed (csr_wdata[19] and rpt_data[12] at the
south edge, ing_data[9] and ing_data[47] at the north edge) keep +2.68 ns or more on their worst paths at
3_place and 5_route, and no port net detours: ``rpt_ready`` stays in the channel (Metal2 at x = 1,932.00 um
to Metal4 at 1,931.04 um), and its port delay (driving cell and wire) falls at detailed routing from 0.290 to
0.219 ns. The pin change re-seeded global placement, which moved the report registers and rebuilt the enable
tree, and that exposed two things in the flow: a figure script that picks the budget reference before any
wire load, and an enable tree whose long Metal3 branches the global-route estimate reads short. Timed again
with the SDC read after the parasitics (scratch sessions, the same databases and SPEF files), the stage table
reads:

===============  ============================  ============================
stage            release 1.0                   top-route-9
===============  ============================  ============================
3_place          +0.388 rpt_data[60]           +0.474 rpt_data[60]
4_cts            +0.325 rpt_data[60]           +0.394 rpt_data[5]
5_1_grt          +0.426 rpt_data[21]           +0.429 rpt_data[60]
5_route          +0.286 rpt_data[21]           +0.217 rpt_data[60]
6_final          +0.300 rpt_data[21]           +0.502 rpt_data[29]
losses (ns)      0.062, -0.100, 0.140, -0.014  0.080, -0.035, 0.212, -0.285
===============  ============================  ============================

Next rebuild
~~~~~~~~~~~~

scripts/flow_figures/stage_timing.tcl should read the SDC after the parasitics, as the flow's repair after the
tree does (cts.tcl estimates them before post_cts.tcl reads the constraints). Release 1.0's figures should
then be taken again, since its global-to-detailed loss reads 0.140 ns that way. Nothing found here stands
against the pin change. The remaining miss of 0.012 ns at detailed routing is rpt_data[60]'s branch, which
the repair on the global routes (global_route.tcl, setup margin 0.2 ns) had left at +0.215 ns in the flow's
own timing (5_1_grt.log). That repair should therefore split or upsize the ``rpt_ready`` enable nets that run
a millimetre or more on Metal3, for example with a wire-length bound on its ``repair_design``. Neither change
has been tried, no flow step was run again, and hold, the fast corner and sign-off's own timing of these
paths were not read.
