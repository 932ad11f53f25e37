Runs
====

Every run that decided something is listed here, failed ones too, with a record of its own. Slack is at the
slow corner (setup) and the fast corner (hold), with 5% OCV and the specification's uncertainty, on estimated
placement parasitics and ideal clocks unless the record says otherwise. Area is standard-cell area without the
SRAMs.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - part-place-1
     - nprach_part
     - detailed placement, RTL of the first synthesis
     - -1.782
     - -41.0
     - -0.312
     - not routed
     - not routed
     - not kept
     - part_place.rst
   * - part-place-2
     - nprach_part
     - detailed placement, full RTL, placement not timing-driven
     - -1.156
     - -15.8
     - -0.309
     - not routed
     - not routed
     - not kept
     - part_place.rst
   * - part-place-3
     - nprach_part
     - detailed placement, timing-driven global placement
     - +0.327
     - 0.0
     - -0.309
     - not routed
     - not routed
     - 570,467
     - part_place.rst
   * - part-place-4
     - nprach_part
     - detailed placement, outline 1899.36 x 1137.78 um for a 1.5 to 1 die
     - +0.281
     - 0.0
     - -0.310
     - not routed
     - not routed
     - about 570,000
     - part_place.rst
   * - part-place-5
     - nprach_part
     - detailed placement, outline 1907.52 x 1134.00 um, from a clean checkout
     - +0.116
     - 0.0
     - -0.309
     - not routed
     - not routed
     - about 570,000
     - part_place.rst
   * - part-route-1
     - nprach_part
     - clock tree, then global route with overflow (outline of part-place-3)
     - -4.140 at global route
     - -132.1
     - +0.017 after the tree
     - 2,736
     - not routed
     - 608,559
     - part_route.rst
   * - part-route-2
     - nprach_part
     - GDS, new SRAM column (S0 and S2 to channel A), soft channel blockages, scan chains, extracted wire
       resistance; full sign-off run
     - -0.807 at sign-off
     - -28.8
     - -0.006 at sign-off
     - 0
     - 0 (router), deck clean
     - 620,060
     - part_route.rst, signoff.rst
   * - part-route-3
     - nprach_part
     - GDS, read registers off the SRAM skew, port registers released for repair, then a timing ECO on the
       routed database; full sign-off run, recorded
     - -0.213 at sign-off
     - -0.38
     - -0.123 at sign-off
     - 0
     - 9,416 min-area markers after the ECO
     - see signoff.rst
     - part_route.rst, signoff.rst
   * - part-eco-2
     - nprach_part
     - first round of the ECO of commit c055c3e on part-route-3's routed database (95 cells, antenna repair,
       database written before extraction); sign-off stopped before drc
     - setup met at sign-off
     - 0
     - -0.134 at sign-off (1 endpoint)
     - 0
     - router clean, antenna clean
     - not kept
     - part_route.rst
   * - part-eco-3
     - nprach_part
     - second ECO round (3 cells) on part-eco-2's sign-off parasitics; full sign-off run, recorded
     - +0.154 at sign-off
     - 0
     - +0.041 at sign-off
     - 0
     - router clean, deck clean
     - see signoff.csv
     - part_route.rst, signoff.rst
   * - top-route-2
     - nprach_top
     - port-register latency in the views, pin buffers under their pins; global route only
     - -0.48 at global route
     - -11.8
     - -0.02 at global route
     - 60
     - not routed
     - not kept
     - top_route.rst
   * - top-route-3
     - nprach_top
     - pins clear of stripe tiles; detailed route clean, then lost when the step's antenna repair stopped on
       congestion
     - 
     - 
     - 
     - 0
     - 0 before the repair
     - not kept
     - top_route.rst
   * - top-route-4
     - nprach_top
     - antennas repaired on the global routes; detailed route, GDS, full sign-off run, recorded
     - -2.078 at sign-off
     - -328.7
     - -0.160 at sign-off (slow corner)
     - 0
     - router clean; deck see signoff.rst
     - see signoff.csv
     - top_route.rst, signoff.rst
   * - top-eco-1
     - nprach_top
     - timing ECO on top-route-4 with sign-off's parasitics; detailed route stopped at 9,431 violations
     - -0.094 by the ECO's own timing
     - 
     - +0.080 by the ECO's own timing
     - 
     - not converged
     - not kept
     - top_route.rst
   * - flat-3
     - both
     - flat timing of top-route-4 and part-eco-3 on their sign-off parasitics
     - -2.078
     - -328.7
     - -0.075
     - 
     - 
     - 
     - flat_timing.rst
   * - part-route-4
     - nprach_part
     - RTL with the clock gates open during reset, refitted layer capacitance, two ECO rounds, GDS; full
       sign-off run, not recorded
     - pass at sign-off
     - 0
     - -0.158 at sign-off (one endpoint)
     - 0
     - router clean; deck see signoff.rst
     - not recorded
     - part_route.rst, signoff.rst
   * - top-route-5
     - nprach_top
     - from top-route-4's tree: far clock registers buffered, repair on the global routes with sign-off's
       corner capacitance; detailed route stopped at 52 violations (twice)
     - +0.17 at global route (corner capacitance)
     - 0
     - +0.05 at global route
     - 0
     - not converged
     - not kept
     - top_route.rst
   * - top-drc-1
     - nprach_top
     - DRC of top-route-4 alone, without the extra rules
     - 
     - 
     - 
     - 
     - metal1_pin_Offgrid only, 20,480 markers, all inside the kit's SRAMs
     - 
     - signoff.rst
   * - random-start-1, figures-2
     - both
     - RTL bench from random starts before and after the fix; flow figures of part-route-4 and top-route-4
     - 
     - 
     - 
     - 
     - 
     - 
     - random_start.rst, flow_figures.rst
   * - top-route-1
     - nprach_top
     - clock trees and global route with TopMetal1 open over the partitions; detailed route stopped after
       13 iterations
     - -0.46 at global route
     - -13.68
     - -0.29 at global route
     - 69
     - 65 left when stopped
     - not kept
     - top_route.rst
   * - top-place-1
     - nprach_top
     - detailed placement with the four partitions
     - -2.339
     - -39.2
     - +0.062
     - not routed
     - not routed
     - see record
     - top_place.rst
   * - top-place-2
     - nprach_top
     - detailed placement, noise_est magnitude pipelined
     - +0.087
     - 0.0
     - +0.063
     - not routed
     - not routed
     - see record
     - top_place.rst
   * - top-place-3
     - nprach_top
     - detailed placement, die 3854.88 x 2570.40 um, from a clean checkout
     - +0.090
     - 0.0
     - +0.064
     - not routed
     - not routed
     - 542,419 at floorplan
     - top_place.rst
   * - bench-1
     - both
     - RTL testbench, ten runs
     - 
     - 
     - 
     - 
     - 
     - 
     - bench.rst
   * - mutants-1
     - both
     - mutants from the first passing testbench
     - 
     - 
     - 
     - 
     - 
     - 
     - mutants.rst
   * - fourstate-1, scan-shift-1, flat-1, ir-split-1, figures-1
     - both
     - the project's own scripts (four-state reset simulation, scan shift, flat timing, IR split, flow figures)
     - 
     - 
     - 
     - 
     - 
     - 
     - fourstate.rst, scan_shift.rst, flat_timing.rst, ir_split.rst, flow_figures.rst
   * - part-route-5a, part-route-5b
     - nprach_part
     - per-SRAM write-data registers (5b: lagged with their SRAM); stopped at global route, RTL change taken back
     - +0.003 at placement
     - 0
     - 
     - 3,317 and 3,250
     - not routed
     - not kept
     - part_route.rst
   * - part-route-5
     - nprach_part
     - from an empty build/: kit corner RC, stage margins, two ECO rounds (round 2 run again by hand), GDS; full
       sign-off run, then slack, electrical and record with --record
     - +0.201 at sign-off
     - 0
     - +0.081 at sign-off
     - 0
     - pass (sign-off)
     - 635,519 (sign-off's cell area)
     - part_route.rst, signoff.rst
   * - top-route-6
     - nprach_top
     - make signoff's top build on part-route-5's views, floor-history gates, staged beam reset; stopped in the
       antenna repair on the global routes
     - -1.778 at global route (17 endpoints, noise_est)
     - -25.1 before repair
     - +0.034 at global route
     - 40 (first route)
     - not routed
     - not kept
     - top_route.rst
   * - top-place-7
     - nprach_top
     - top-route-6's floorplan placed timing-driven (trial)
     - +0.469
     - 0
     - 
     - 
     - not routed
     - not kept
     - top_route.rst
   * - formal-1, ci-trial-6
     - both
     - formal checks of the floor-history and beam-pipe changes; make ci from a clean checkout at 67fa388
       (22 min 49 s, passed)
     - 
     - 
     - 
     - 
     - 
     - 
     - checks.rst, README.md
   * - part-mut-6
     - nprach_part
     - partition bench at its own pins (tb/part_tb.sv, extra bench): reset exit edge; mutants only
     - 
     - 
     - 
     - 
     - 
     - 
     - mutants.rst
   * - part-signoff-6
     - nprach_part
     - whole sign-off of part-route-5's layout with the partition bench, --record (commit eccfa8e)
     - +0.201 at sign-off
     - 0
     - +0.081 at sign-off
     - 0
     - pass (sign-off)
     - 635,519 (sign-off's cell area)
     - signoff.rst
   * - top-route-7
     - nprach_top
     - make top-gds from synthesis, timing-driven placement, on part-route-5's views; detailed route converged
       to 0 violations in 45 min; sign-off on it (no ECO): antenna 191 nets, setup -0.397 (3 endpoints)
     - -0.397 at sign-off
     - -0.49
     - -0.013 at sign-off
     - 0
     - pass (sign-off, partition black-boxed)
     - 607,530 (sign-off's cell area)
     - top_route.rst, signoff.rst
   * - top-ant-1, top-eco-2
     - nprach_top
     - antennas on the detailed routes (191 to 0 in two rounds), two timing ECO rounds on sign-off's
       parasitics, the ECO's far port buffer taken out again (copies of the work folder, the Makefile's commands)
     - +0.16 (flow's extraction)
     - 0
     - +0.06 (flow's extraction)
     - 0
     - 0 violations after each route
     - 
     - top_route.rst
   * - figures-3
     - both
     - make flow-figures (part-route-5) and make flow-figures-top (top-route-7 after ECO); global route against
       the detailed route of the same netlist
     - 
     - 
     - 
     - 
     - 
     - 
     - flow_figures.rst
   * - top-route-7 sign-off
     - nprach_top
     - whole sign-off of the final top layout (after antennas, ECO and port fix), --record, commit 03fc47d:
       SIGNOFF OPEN, only the mutant bar open
     - +0.172 at sign-off
     - 0
     - +0.050 at sign-off
     - 0
     - pass (sign-off, partition black-boxed)
     - 610,940 (sign-off's cell area)
     - signoff.rst
   * - flat-4, scan-shift-4, ir-split, handoff-1
     - both
     - project's own checks on part-route-5 and top-route-7 (commit ff291dd): flat timing fails hold at fast
       (-0.048 ns, scan_in paths), the top's bus_clk scan chains fail, IR split passes, make handoff built
     - +0.201 (flat)
     - 0
     - -0.048 (flat, fast)
     - 
     - 
     - 
     - flat_timing.rst, scan_shift.rst, doc/integration.rst
   * - ci-trial-7
     - both
     - make ci from a clean checkout with an empty HOME at ff291dd (21 min 39 s, passed)
     - 
     - 
     - 
     - 
     - 
     - 
     - README.md
   * - top-route-8
     - nprach_top
     - make top-gds from synthesis with the beam pipe's test-mode bypass (commit 8e1c244); stopped in the
       antenna repair on the global routes (GRT-0232)
     - +0.242 at global route after repair
     - -1.50 before repair
     - +0.060 after repair
     - 1 (first route)
     - not routed
     - 
     - top_route.rst
   * - ci-trial-8
     - both
     - make ci from a clean checkout with an empty HOME at 8e1c244 (23 min 40 s, passed, beside top-route-8);
       top mutants drew 24 of 30 there (a RAM write-enable mutant that the sign-off run had set aside survived)
     - 
     - 
     - 
     - 
     - 
     - 
     - README.md, mutants.rst
   * - top-route-8b
     - nprach_top
     - top-route-8's global-route step again with the antenna repair allowed to stop on GRT-0232; completed
     - +0.24 at global route
     - 0
     - +0.06
     - congestion warning (GRT-0115)
     - not routed
     - 
     - top_route.rst
   * - part-mut-7
     - nprach_part
     - make mutants-part with the partition bench's end-of-capture test (tb/part_tb.sv, +test=occasion_end):
       26 of 30, both bars pass; the pending row is out
     - 
     - 
     - 
     - 
     - 
     - 
     - mutants.rst
   * - flat-5, flat-6
     - both
     - flat timing of flat-4's netlists with the worst paths overall reported (flat-5: the 41 hold misses are
       ing_data ports into ingress), then with port budgets on the top's own registers (flat-6: PASS)
     - +0.172 (flat-6)
     - 0
     - +0.028 (flat-6, fast)
     - 
     - 
     - 
     - flat_timing.rst
   * - ci-trial-9
     - both
     - make ci from a clean checkout with an empty HOME at 65e0730 (29 min 1 s, passed, beside top-route-8b's
       detailed route); partition mutants pass at 26 of 30, top mutants open at 24 of 30
     - 
     - 
     - 
     - 
     - 
     - 
     - README.md
   * - ci-trial-10
     - both
     - make ci at 5df71d1 with the two levels' simulations side by side (24 min 27 s, passed, beside the top's
       ECO); top mutants 782 s, partition mutants 695 s
     - 
     - 
     - 
     - 
     - 
     - 
     - README.md
   * - top-route-8b (routing step, ECO tries)
     - nprach_top
     - make top-gds on from top-route-8b's global routes (commits 3b8372d to f16fdfb): detailed route 1 h 29 min
       to 10 violations on one port net, straight port guide to 0, antenna repair on the detailed routes 185 nets
       to 0; first ECO round stopped three times (27 or 28 violations on north-edge port nets, then DRT-0352)
     - +0.05 before the first ECO round (sign-off parasitics)
     - 
     - -0.05 before the first ECO round
     - 0 after the routing step
     - not signed
     - 
     - top_route.rst
   * - ci-trial-11
     - both
     - make ci at f16fdfb from a clean checkout with an empty HOME (17 min 35 s, passed, beside the top's ECO
       tries)
     - 
     - 
     - 
     - 
     - 
     - 
     - README.md
   * - ci-trial-12
     - both
     - make ci at 4e7d3c0 from a clean checkout with an empty HOME (17 min 1 s, passed); partition mutants pass
       (83.3% by the design's own bench), top mutants open at 24 of 30
     - 
     - 
     - 
     - 
     - 
     - 
     - README.md
   * - top-route-8b (ECO, drive step)
     - nprach_top
     - make top-gds from the finish with straight guides for unrouted north and south port nets before each
       detailed route (ecbb0c2): both ECO rounds routed to 0 violations; the drive step sized one buffer on
       scan_en's tree (e70d246)
     - +0.25 (ECO's own timing)
     - 0
     - +0.06
     - 
     - 0 router violations
     - 
     - top_route.rst
   * - top-signoff-8b
     - nprach_top
     - three sign-off runs with --record: electrical and levels failed on the first, levels on the second (an
       old partition run read), SIGNOFF OPEN (mutants only) on the third at a4f3f89
     - +0.103
     - 0
     - +0.060
     - 
     - clean (partition black box)
     - 610,587
     - signoff.rst, mutants.rst
   * - part-signoff-7
     - nprach_part
     - whole sign-off of part-route-5's layout again with --record (e70d246): SIGNOFF PASS
     - +0.201
     - 0
     - +0.081
     - 
     - clean
     - 635,519
     - signoff.rst
   * - scan-shift-5, scan-shift-6
     - nprach_top
     - make scan-shift-top on top-route-8b before and after the drive step: all 21 chains PASS
     - 
     - 
     - 
     - 
     - 
     - 
     - scan_shift.rst
   * - figures-4, ir-split-3, flat-7
     - both
     - flow figures of top-route-8b (stage margins met, layer RC and global-route slack missed), IR split PASS,
       flat timing PASS
     - +0.085 (flat-7)
     - 0
     - +0.022 (flat-7, fast)
     - 
     - 
     - 
     - flow_figures.rst, ir_split.rst, flat_timing.rst
   * - handoff-2
     - both
     - make handoff on part-route-5 and top-route-8b (a4f3f89), 1 min 59 s
     - 
     - 
     - 
     - 
     - 
     - 
     - doc/integration.rst
   * - ci-trial-13
     - both
     - make ci at a4f3f89 from a clean checkout with an empty HOME (23 min 8 s, passed, beside the top's
       sign-off); partition mutants pass, top mutants open at 24 of 30
     - 
     - 
     - 
     - 
     - 
     - 
     - README.md
   * - grt-diag-1
     - nprach_part
     - diagnosis of the global-route slack on part-route-5's databases, scratch session: the estimate's
       pin-to-gcell-centre wires load short nets with up to 2.8 times their extracted capacitance
     - 
     - 
     - 
     - 
     - 
     - 
     - flow_figures.rst
   * - ci-trial-15
     - both
     - make ci at bf3bbec from a clean checkout with an empty HOME (21 min 40 s, passed, beside
       signoff-trial-1's top sign-off and own checks)
     - 
     - 
     - 
     - 
     - 
     - 
     - README.md
   * - ci-trial-14
     - both
     - make ci at eeeb935 from a clean checkout with an empty HOME (24 min 15 s, passed, beside
       signoff-trial-1's top build)
     - 
     - 
     - 
     - 
     - 
     - 
     - README.md
   * - signoff-trial-1
     - both
     - make signoff from a clean clone of 187d715 with an empty build/ (detailed-routing stages at 14
       threads); every database the same file as part-route-5's and top-route-8b's; partition SIGNOFF PASS, top SIGNOFF OPEN (mutants only), 4 h 56 min to both verdicts
     - +0.201 / +0.103
     - 0
     - +0.081 / +0.060
     - 
     - 0
     - 
     - signoff.rst
   * - ci-trial-16
     - both
     - make ci at 3264879 from a clean checkout with an empty HOME on a new machine (15 min 45 s, passed,
       beside signoff-release-1's partition build)
     - 
     - 
     - 
     - 
     - 
     - 
     - README.md
   * - signoff-release-1
     - both
     - release 1.0: make signoff from a clean clone of 3264879 with an empty build/, beside the lock (2 h 43 min
       in all); partition SIGNOFF PASS, top SIGNOFF OPEN (mutants only); release bars SIGNOFF FAIL at both
       levels on the mutant bar alone (25 and 24 of 30); own checks and hand-off passed; figures the same as
       part-route-5's and top-route-8b's
     - +0.201 / +0.103
     - 0
     - +0.081 / +0.060
     - 
     - 0
     - 
     - signoff.rst
   * - grt-diag-2
     - nprach_part
     - three corrected global-route estimates timed in scratch on signoff-release-1's partition databases:
       none within 0.3 ns (best 0.492 ns on 23 endpoints)
     - 
     - 
     - 
     - 
     - 
     - 
     - flow_figures.rst
   * - grt-diag-3
     - nprach_top
     - cause of the top's global-route overflow, read from signoff-release-1's 5_1_grt.odb: two south-edge
       port pins in the gcell column that straddles partition 3's edge, which has no horizontal capacity
     - 
     - 
     - 
     - 
     - 
     - 
     - top_route.rst
   * - top-route-9
     - nprach_top
     - trial, not committed: channel pins kept inside the channel's gcell columns; global route without
       overflow, detailed route in 6 iterations; sign-off passes all but mutants (record moved); two stage
       margins missed
     - +0.154
     - 0
     - +0.061
     - 0
     - 0
     - 
     - top_route.rst
   * - top-drc-extra-2
     - nprach_top
     - the kit's extra DRC rules on release 1.0's top, partition black-boxed: extra1 to extra4 clean, extra5 12
       M4.d markers that the tool does not count (black-box cuts of partition pin shapes), extra0 clean;
       the tool's drc passes with the extra rules (7,457 s)
     - 
     - 
     - 
     - 
     - 
     - 
     - signoff.rst
   * - ci-trial-17
     - both
     - make ci at 1228724 from a clean checkout with an empty HOME (8 min 49 s, passed, machine otherwise idle)
     - 
     - 
     - 
     - 
     - 
     - 
     - README.md
   * - part-bench-8
     - nprach_part
     - the partition's own bench at its pins as the design's bench (tb/part_tb.sv, 12 runs,
       15 s): all pass; coverage 98.9% of lines and 98.5% of branches (part-cov-8); gate-level simulation of all
       runs on release 1.0's netlists passes (part-gatesim-8, 222 s)
     -
     -
     -
     -
     -
     -
     - bench.rst
   * - part-mut-8
     - nprach_part
     - mutants by the partition's own bench: 27 of 30 (4 equivalent), control 14 of 20; each run's
       catches on its own (part-mut-8-matrix)
     -
     -
     -
     -
     -
     -
     - mutants.rst
   * - top-diag-9
     - nprach_top
     - diagnosis of trial top-route-9's stage losses: the figure script took the port budgets'
       reference register before any wire load (tree step), and a long Metal3 branch of the rpt_ready enable tree
       (route step)
     -
     -
     -
     -
     -
     -
     - top_route.rst
   * - figures-sdc-1
     - both
     - stage, global-route and layer RC figures of release 1.0's databases again, with the SDC read after
       the parasitics: stage margins met at both levels (top losses 0.062, -0.100, 0.140, -0.014 ns); global-route
       slack 0.879 ns (partition) and 0.922 ns (top) unchanged in their worst endpoint
     -
     -
     -
     -
     -
     -
     - flow_figures.rst
   * - signoff-release-2
     - both
     - release 1.1 (commit 9ceb5ae): make signoff from a clean checkout with an empty build/, 2 h 55 min beside
       another build; partition SIGNOFF PASS in its sign-off and release runs; top SIGNOFF OPEN, release run
       FAIL on mutants alone (24 of 30); own checks and hand-off pass; the same databases as release 1.0
     - +0.103
     - 0
     - +0.060
     - 0
     - 0
     -
     - signoff.rst
   * - rc-diag-1
     - both
     - diagnosis of the layer RC fit on two top layouts: the channel's long port wires carry the
       unweighted fit; a fit weighted by 1/length is stable within 3.2%
     -
     -
     -
     -
     -
     -
     - flow_figures.rst
   * - rc-trial-1
     - both
     - trial, branch rc-trial (f42589f): one layer RC set on the weighted fit and the channel pin fix,
       make signoff from a clean clone; layer RC met at both levels (top 3.3%), partition sign-off and release pass
       (+0.344 ns) but its tree step misses its margin; the top fails setup on the rpt_ready enable tree
     - -0.456
     -
     -
     - 0
     - 0
     -
     - flow_figures.rst
   * - ci-trial-18
     - both
     - make ci at 5b4bc49 from a clean checkout with an empty HOME (10 min 21 s, passed, beside the
       trial's top build)
     -
     -
     -
     -
     -
     -
     - README.md
   * - ci-trial-19
     - both
     - make ci at 889eda9 from a clean checkout with an empty HOME (10 min 9 s, passed, machine otherwise idle)
     -
     -
     -
     -
     -
     -
     - README.md
   * - ci-trial-20
     - both
     - make ci at 8f421a9 (branch cand-1.2) from a clean checkout with an empty HOME, at low priority beside run
       rc-trial-4 (21 min 52 s, passed)
     -
     -
     -
     -
     -
     -
     - README.md
   * - ci-trial-21
     - both
     - make ci at 564e054 (main) from a clean checkout with an empty HOME (10 min 6 s, passed, machine otherwise
       idle)
     -
     -
     -
     -
     -
     -
     - README.md
   * - top-place-10
     - nprach_top
     - scratch placement of candidate 1.2's report pins and report fence on release 1.1's partition views and
       set-up: report registers from x = 1,775 to 2,123 um, every rpt_ready path +1.45 ns after placement
     - +0.397
     - 0
     - -1.698
     - not routed
     - not routed
     - not kept
     - top_place.rst
   * - rc-trial-2
     - both
     - candidate 1.2 (branch cand-1.2, 77f2186): rc-trial-1's layer RC set, placement estimate 0.1813 fF/um,
       report pins in the middle and fence report_out; make signoff from a clean clone, 2 h 32 min. Top setup
       +0.158 ns (rpt_ready fixed), but clock slew 286.8 ps on 2 reg_clk pins (typ) and levels fail; partition
       setup +0.310 ns but port skew 0.523 ns against 0.5 (9 of 223 port registers) and layer RC 5.7%
     - +0.158
     -
     - +0.064
     -
     -
     - not kept
     - top_place.rst
   * - clock-diag-1
     - both
     - diagnosis of rc-trial-2 on its databases: the plain register tree late against the mean (+0.52 ns),
       a 1.75 mm reg_clk leaf wire behind the far-register buffer, Metal4 C 0.943 and 0.930 of OpenRCX; the
       port balance step tried on rc-trial-2's 4_cts.odb
     -
     -
     -
     -
     -
     - not kept
     - top_place.rst
   * - rc-trial-3
     - both
     - make signoff of 3a9c809 (port balance, far-clock repeaters, Metal4 C 0.138), 1 h 36 min: partition setup
       +0.169 ns, port skew 0.512 ns on scan chain 0's first flip-flop (an SRAM-skewed write register), Metal5 C
       1.053; the top stopped at global route on EST-0005 after the antenna repair converged
     - +0.169
     -
     - +0.082
     -
     -
     - not kept
     - top_place.rst
   * - rc-trial-4
     - both
     - candidate 1.2's make signoff (e30e96e, then a5fa6b2 for the top), 2 h 48 min: partition SIGNOFF PASS and
       release PASS (setup +0.195 ns, port skew 0.366 ns); top SIGNOFF OPEN on mutants (24 of 30), setup
       +0.211 ns, hold +0.060 ns; own figures: layer RC misses at both levels on Metal4 (5.9%, 12.0%), stage
       margins missed at both; not merged
     - +0.211
     - 0
     - +0.060
     -
     - clean
     - not kept
     - signoff.rst
   * - grt-diag-3
     - nprach_part
     - global route of release 1.1's 5_1_grt.odb again in scratch, with the gcell grid set to 3.6 um beforehand:
       the router restores its 7.2 um grid, global-route slack worst 0.879 ns, 108 endpoints beyond 0.3 ns
     - +0.26
     -
     -
     -
     - not routed
     - not kept
     - flow_figures.rst
   * - mut5-read-1
     - nprach_top
     - bench trial in scratch, a STATUS read raised before the first beat: passes on the RTL and on mutant 5,
       so it does not catch the mutant; not committed
     -
     -
     -
     -
     -
     - not kept
     - mutants.rst
   * - views-trial-1
     - both
     - make signoff of branch cand-views (partition views on the set-up's corner parasitics, global-route fix) on a
       copy of release 1.1's build/, 1 h 34 min from the second start: partition as release 1.1; top SIGNOFF OPEN
       on mutants (24 of 30), setup +0.125 ns, hold +0.062 ns, flat timing +0.143 and +0.062 ns; the top misses
       two stage margins and layer RC (26.7%); not merged
     - +0.125
     - 0
     - +0.062
     -
     - clean
     - not kept
     - signoff.rst
   * - ci-trial-22
     - both
     - make ci at 9a1edf4 (main, with the global-route fix) from a clean checkout with an empty HOME (9 min 48 s,
       passed, machine otherwise idle)
     -
     -
     -
     -
     -
     -
     - README.md
   * - mut5-read-2
     - nprach_top
     - sign-off tool's bench, coverage and mutant checks on main at d58eca7 (--only, own --out): the bench's
       read-timing check in the plain runs catches mutant 5 (repeated register access); 25 of 30 caught (83.3%,
       bar 85%), the same draw as the releases; seen to fail in scratch on mutant 5 and on an access one edge late
     -
     -
     -
     -
     -
     - not kept
     - mutants.rst
   * - mut8-spread-1
     - nprach_top
     - diagnosis in scratch: the sign-off tool's set-aside analysis of the top's survivors repeated by hand with
       longer CPU limits; mutant 8 undecided after 3,615 s, 14, 25 and 30 undecided at 136 s, 18 differs in frame
       2; no limit would set one aside
     -
     -
     -
     -
     -
     - not kept
     - mutants.rst
   * - ci-trial-23
     - both
     - make ci at aed8a6e (main with the read-timing check) from a clean checkout with an empty HOME (23 min 43 s,
       passed, at nice 10 beside the partition build of release 1.2's make signoff); top mutants 25 of 30
     -
     -
     -
     -
     -
     -
     - README.md
   * - signoff-release-3
     - both
     - release 1.2: make signoff from a clean checkout of d58eca7 with an empty build/ and an empty HOME (2 h 54
       min): partition SIGNOFF PASS in its sign-off and release runs; top SIGNOFF OPEN on mutants alone (25 of
       30), release run FAIL on mutants alone; own checks pass but the pending layer RC and global-route slack;
       both layouts equal release 1.1's (the same hashes)
     - +0.103
     - 0
     - +0.060
     -
     - clean
     - not kept
     - signoff.rst
   * - ci-trial-24
     - both
     - make ci at 0aca722 (main with release 1.2's records) from a clean checkout with an empty HOME (9 min 28 s,
       passed, machine otherwise idle)
     -
     -
     -
     -
     -
     -
     - README.md
   * - ci-trial-25
     - both
     - make ci at d2b722e from a clean checkout with an empty HOME on a replaced machine (11 min 12 s, passed,
       beside signoff-repro-1's partition build)
     -
     -
     -
     -
     -
     -
     - README.md
   * - signoff-repro-1
     - both
     - make signoff of d2b722e (release 1.2's inputs) from a clean checkout with an empty build/ on a replaced
       machine (2 h 47 min): every verdict and figure as in signoff-release-3, and the final databases,
       netlists and GDS files equal to release 1.2's
     - +0.103
     - 0
     - +0.060
     -
     - clean
     - not kept
     - signoff.rst
   * - rc-diag-2
     - top
     - diagnosis: seven port nets whose long pin wire OpenRCX extracts without its resistance (up to 499 ohm
       lost), in the sign-off's SPEF too; with it added, their paths lose 24 to 26 ps and keep 3.49 ns or more,
       and the top's setup slack stays +0.1029 ns
     - +0.103
     - 0
     -
     -
     -
     - not kept
     - flow_figures.rst
   * - ci-trial-26
     - both
     - make ci at 65a9ae4 from a clean checkout with an empty HOME (8 min 22 s, passed, machine otherwise idle)
     -
     -
     -
     -
     -
     -
     - README.md
   * - ci-trial-27
     - both
     - make ci at 732bc05 from a clean checkout with an empty HOME (8 min 38 s, passed, machine otherwise idle)
     -
     -
     -
     -
     -
     -
     - README.md
   * - rtl-mend-1
     - top
     - the top's bench on the RTL before and after the three mends (ENABLE after the last beat, core reset
       ahead of an acknowledge, CELL_ID in processing): each new test fails before (stalls, reset_reg,
       workload) and all twelve runs pass after
     -
     -
     -
     -
     -
     -
     - bench.rst
   * - top-place-10
     - top
     - placement of the mended RTL from the partition's placed views: two read tables 53.3% utilization (FAIL);
       the copied table 48.4%, global placement stopped on RSZ-2008 at bus_rst_sync_n twice; with that net held
       out of its repairs, placed
     - +0.217
     - 0
     - +0.059
     -
     - not routed
     - not kept
     - top_place.rst
   * - top-mut-13
     - top
     - mutants on the mended RTL: 26 of 30 over all modules, 15 of 20 in control (the bar is met; the pending
       row goes)
     -
     -
     -
     -
     -
     -
     - mutants.rst
   * - ci-trial-28
     - both
     - make ci at eadcefc from a clean checkout with an empty HOME (29 min 30 s, passed, at nice 10 beside
       signoff-release-4's partition sign-off and top build)
     -
     -
     -
     -
     -
     -
     - README.md
   * - eco-setup-1
     - top
     - diagnosis and scratch passes of the setup ECO stage on the first final layout of release 1.3: sign-off
       -0.227 ns before, -0.069 ns after pass 1 (11 buffers), +0.146 ns setup and +0.059 ns hold after pass 2
       (8 more)
     - +0.146
     - 0
     - +0.059
     -
     - clean
     - not kept
     - top_route.rst
   * - signoff-release-4
     - both
     - release 1.3 (9de74d2): make signoff in the working build/ after make part-gds; partition SIGNOFF PASS
       in its sign-off and release runs (its layout is release 1.2's); top SIGNOFF PASS in both (mutants 26 of
       30); own checks: flat timing -0.251 ns on 1 endpoint and the top's global-to-detailed stage loss 0.528
       ns miss, with the layer RC (21.8%) and global-route slack (1.196 ns), all in signoff/pending
     - +0.154
     - 0
     - +0.059
     -
     - clean
     - not kept
     - signoff.rst
   * - ci-trial-29
     - both
     - make ci at 9052a76 (release 1.3's records) from a clean checkout with an empty HOME (9 min 48 s, passed,
       machine otherwise idle)
     -
     -
     -
     -
     -
     -
     - README.md
   * - rtl-mend-2
     - top
     - the top's bench on the RTL before and after the mends of the CELL_ID hold and the GAP take: each new test
       fails before (mixed: ing_ready low for good; settings: 64 groups dropped at W - 1) and all twelve runs
       pass after
     -
     -
     -
     -
     -
     -
     - bench.rst
   * - top-mut-14
     - top
     - mutants with the settings run restoring HOP_CFG(K) at the start beat's edge, which catches mutant 105
       (26 of 30 over all modules, 16 of 20 in control), and the bench's twelve runs passing
     -
     -
     -
     -
     -
     -
     - mutants.rst
   * - top-rc-1
     - top
     - the mended RTL to the final layout on the top's own layer RC, scaled from the partition's in the wrong
       sense (commit ddfcd3b); flat across the hierarchy +0.797 ns; layer RC 49.0%, global-route slack 0.674
       ns with 194 beyond 0.3 ns, global to detailed route loses 0.210 ns; sign-off setup FAIL
     - -0.032
     - -0.048
     - +0.062
     - 0
     - not run
     - not kept
     - top_route.rst
   * - top-rc-2
     - top
     - the same on the mean of two OpenRCX fits (commit 10cde51), release 1.4's layout: flat timing PASS
       (+0.197 / +0.033 ns), layer RC 10.1%, global-route slack 0.553 ns with 24 beyond 0.3 ns, global to
       detailed route loses 0.263 ns (pending)
     - +0.190
     - 0
     - +0.039
     - 0
     - clean
     - not kept
     - top_route.rst
   * - top-rc-3
     - top
     - top-rc-2's set-up with rpt_ready repaired against a 0.4 ns longer budget (branch top-rc-3), to the
       detailed route only: global to detailed route loses 0.403 ns on the noise estimator's parts[174];
       global-route slack 0.562 ns with 104 beyond 0.3 ns, layer RC 12.8%
     -
     -
     -
     - 0
     - not run
     - not kept
     - top_route.rst
   * - ci-trial-31
     - both
     - make ci at 82f0f5f (the mended RTL and both new tests) from a clean clone with an empty HOME (13 min 4 s,
       passed, beside trial top-rc-1's ECO rounds)
     -
     -
     -
     -
     -
     -
     - README.md
   * - signoff-release-5
     - both
     - release 1.4 (e2ae4ac): make signoff in a second checkout's build/ holding top-rc-2's layout; partition
       SIGNOFF PASS in its sign-off and release runs (its layout is release 1.2's); top SIGNOFF PASS in both
       (mutants 26 of 30, 16 of 20); own checks: flat timing passes; the top's global-to-detailed stage loss
       0.263 ns misses, with the layer RC (10.1%) and global-route slack (0.553 ns), all in signoff/pending
     - +0.190
     - 0
     - +0.039
     - 0
     - clean
     - not kept
     - signoff.rst
   * - ci-trial-32
     - both
     - make ci at 5c04af0 (release 1.4's records) from a clean clone with an empty HOME (12 min 49 s, passed,
       machine otherwise idle)
     -
     -
     -
     -
     -
     -
     - README.md
   * - signoff-antenna-1
     - both
     - make signoff at bbb887e (antenna diodes in the partition) from an empty build/ on a replaced machine;
       stopped by the machine's shutdown in the top's detailed route, after the partition's GDS and its
       sign-off up to DRC had passed; no strict antenna result
     -
     -
     -
     -
     -
     - not kept
     - signoff.rst
   * - signoff-antenna-2
     - both
     - make signoff at bbb887e from an empty build/; partition SIGNOFF PASS in its sign-off and release runs
       (setup +0.167, hold +0.083) and its strict antenna check passes (worst 201.5), layer RC 7.3% (new row);
       top SIGNOFF FAIL on setup (-0.113 ns, rpt_ready, 2 endpoints), strict antenna check 18 gates over 220
       (worst 375.3 on Metal2, behind the partitions' Metal2 inputs); hand-off stopped
     - -0.113
     - -0.189
     - +0.063
     - 0
     - clean
     - 650,260
     - signoff.rst
   * - top-eco-antenna-1
     - nprach_top
     - the finish's detour rule and the diodes under the partitions' Metal2 input pins (commit fdd3a4d), by hand
       on signoff-antenna-2's top, then the make's later stages: SIGNOFF PASS in the sign-off and release runs,
       strict antenna check passes (worst 205.4), flat timing passes; stage margins, layer RC (68.1%) and
       global-route slack miss (pending); --record
     - +0.052
     - 0
     - +0.061
     - 0
     - clean
     - 651,787
     - signoff.rst
   * - ci-trial-33
     - both
     - make ci at 01e189d (antenna diodes, the strict check's cases, the finish's new steps) from a clean clone
       with an empty HOME (13 min 17 s, passed, machine otherwise idle)
     -
     -
     -
     -
     -
     -
     - README.md
   * - antenna-pins-1
     - nprach_top
     - the pin antenna check of commit 6067531 (``scripts/antenna_pins.sh``, 8 threads, 38 min 38 s) on run
       top-eco-antenna-1's top, main's layout before that commit: 349 input pins below TopMetal1 given 300 um
       stubs; fails, 530 transistor gates over 200 and 524 over 220 (worst 742.4 on Metal3), all behind the
       west inputs apart from the six that the strict check already lists; the north and south inputs pass
     -
     -
     -
     -
     -
     -
     - signoff.rst
   * - top-eco-pins-1
     - nprach_top
     - commit 6067531's input diodes by hand on a copy of top-eco-antenna-1's final database (the Metal2 pin
       step left out, since that database has its diodes): 286 pin and 275 gate diodes, legalized by 43.6 um at
       most, 286 nets routed again, 0 violations and 0 antenna violations (6 min); the flow's own timing read
       the same worst setup and hold as before (+0.399 and +0.054 ns); the pin antenna check on its merged GDS
       passes (6 gates between 200 and 220, the strict check's own six); scratch, not kept
     -
     -
     -
     -
     - clean
     -
     - signoff.rst
   * - part-pins-1
     - nprach_part
     - probe: the pin antenna check on run signoff-antenna-2's partition GDS (the partition as a block of its
       own, 2 threads, 18 min 25 s): 134 pins given 300 um stubs; 24 gates over 200, 22 over 220, worst 615.6 on
       Metal2, behind ten Metal2 inputs (among them smp_data[16] and nf_floor[25]) and the Metal4 input scan_en
       (341.3 at its port buffer); in nprach_top the Metal2 inputs have the top's diodes under their pins, and
       the top's strict check reads scan_en's buffer at 205.4
     -
     -
     -
     -
     -
     -
     - signoff.rst
   * - ci-trial-34
     - both
     - make ci at 6067531 (the pin antenna check's cases among the strict check's) from a clean clone with an
       empty HOME, niced beside run signoff-pins-1 (47 min 15 s, passed)
     -
     -
     -
     -
     -
     -
     - README.md
   * - signoff-pins-1
     - both
     - make signoff at 6067531 from an empty build/ (3 h 32 min): both levels SIGNOFF PASS in their sign-off and
       release runs (partition setup +0.167, hold +0.083, its layout signoff-antenna-2's; top setup +0.054, hold
       +0.061); strict and pin antenna checks pass (worst 205.4); flat timing passes; exit 1 on the top's stage
       margins (pending), layer RC (top 130.7%) and global-route slack also pending; --record
     - +0.054
     - 0
     - +0.061
     - 0
     - clean
     - 654,873
     - signoff.rst
   * - ci-trial-35
     - both
     - make ci at f4e697f (the records of signoff-pins-1 and the antenna cases' shared gate) from a clean clone
       with an empty HOME (13 min 47 s, passed, machine otherwise idle)
     -
     -
     -
     -
     -
     -
     - README.md
