# Dungarvan-NPRACH

Dungarvan-NPRACH is the NB-IoT random-access preamble detector of the satellite base-station chip, on IHP
SG13G2 at 103 MHz. Four identical partitions (`nprach_part`, each with three 1024x64 and two 256x64 SRAMs)
each store an occasion of up to 128 repetitions of one 12-subcarrier hop set, estimate the residual Doppler of
its 12 candidate preambles, fold them onto a delay and frequency grid and report the peaks. The top
(`nprach_top`) holds ingress, the hopping-pattern generator, the noise-floor estimator, the report merge, the
register port and a 261-bit beam bus that passes through on its own clock.

![routed partition](runs/nprach_part_routed.png)

The routed partition (run part-route-3): the SRAM column on the west half, S0 and S2 facing channel A and G0
and G1 facing channel B, S1 in the north-east corner, and the port-register wires leaving both channels east on
Metal5. Outline 1907.52 x 1134.00 um. The top places four mirrored copies around a 302.40 um spine in a die of
3854.88 x 2570.40 um (runs/nprach_top_placed.png).

The design is **not signed off**. The RTL is frozen. The partition is routed to GDS and has had a full sign-off
run, which passes LVS, the bench, coverage, equivalence, gate-level simulation and IR drop, and still
misses setup by 0.21 ns on 6 endpoints, hold by 0.12 ns on one, the antenna rule on 5 nets, the capacitance
limit on 2 pins, and the minimum-area rules on the wire ends that its timing ECO disturbed (9,416 router markers, 39,008 in
the kit's DRC deck, which passed on the layout of run part-route-2). The top is
clock-tree built and globally routed (run top-route-1), but its detailed routing was stopped after 13 iterations with 65 shorts and spacing errors left on north and south pin wires, so it has no GDS and no sign-off run on a layout yet. Every miss stands in signoff/pending with its figure.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 103 MHz (9.708 ns) | both levels built at 9.708 ns | part-route-3, top-route-1, 63ce017 |
| setup at sign-off, slow corner, max RC | no negative slack | partition -0.213 ns (6 endpoints); top -0.46 ns at global route (estimate) | part-route-3 with the ECO, top-route-1, 63ce017 |
| hold at sign-off, every corner | no negative slack | partition -0.123 ns (1 endpoint); top -0.29 ns at global route (estimate) | part-route-3 with the ECO, top-route-1, 63ce017 |
| report latency, 128 repetitions | at most 80,000 cycles | 43,865 cycles | sign-off bench, 63ce017 |
| die outline | rectangle 1.5 to 1, long side west to east | 3854.88 x 2570.40 um, 1.500 to 1 | top-route-1, 63ce017 |
| partition outline | on the 0.48 by 3.78 um grid | 1907.52 x 1134.00 um | part-route-3, 63ce017 |
| plain channels | at most 40 um | 39.84 um | top-route-1, 63ce017 |
| starting utilization | 52% partition, 48% top | 51.9%, 47.7% | part-route-3, top-route-1, 63ce017 |
| partition size | 16,000 cells planned, limits' ceiling 32,000 | 39,035 cells after synthesis (size check passes at 1.5 times) | part-route-3, 63ce017 |
| coverage | 90% of lines and branches | partition 98.9% and 98.5%, top 99.3% and 98.8% | sign-off coverage, 63ce017 |
| mutants | 85% of 30, 70% of 20 in control | partition 83% (25 of 30), top 80% | sign-off mutants, 63ce017 |
| static IR drop 3% per rail (2% partition, 1% top) | | partition 0.22% (final), top 0.61% (after its clock trees); the sign-off tool's own check gave the partition 0.213% | ir-split-2, 63ce017 |
| DRC and LVS | clean | partition LVS clean, DRC 39,016 markers after the ECO (clean on part-route-2); top not routed | part-route-3, top-route-1, 63ce017 |
| layer RC within 5% of OpenRCX | | R within 2% on Metal2 to Metal5; C off by +17.7% on Metal2, +28.4% on Metal4 and -55.5% on Metal5, Metal3 within (-5.0%) | figures-1 on part-route-2, 5fbc3cf |
| global-route slack within 0.3 ns of extracted, 500 worst endpoints | | worst 1.03 ns, 153 endpoints beyond 0.3 ns | figures-1 on part-route-2, 5fbc3cf |
| scan shift through every chain | | partition 4 chains of 869 pass; top 21 chains, 19,386 flip-flops, pass (global-route netlist) | scan-shift-2, 63ce017 |

Figures come from the runs in runs/, each with a record. runs/signoff.csv holds the partition's recorded sign-off
figures.

## What is closed and what is open

Closed: specification and interface (doc/), the bit-exact reference model and its cases, the RTL of both levels
(frozen), the testbench (twelve runs at both levels), the four-state reset simulation, constraints by mode, the
technology set-up, the partition from RTL to GDS with its scan chains, ECO and hand-off views, and the project's
own scripts (floorplan, scan shift, flat timing, IR split and the two flow figures).

Open, each in signoff/pending or runs/: the partition's last timing, antenna and capacitance misses (a second ECO
round with antenna repair), the top's detailed routing, GDS, timing ECO and sign-off, the flat timing on final parasitics, and the partition views' clock latency (they give the deepest registers' latency, not the port registers'), the layer capacitance calibration, mutants below the bar at both levels, and
the partition above its planned size.

## Use

The project needs the machine's `signoff` command (the sign-off tool), OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys, Verilator, Icarus Verilog, OpenROAD, KLayout, ImageMagick (`convert`, for the layout pictures), Python 3
with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, model, testbench, coverage, four-state simulation and mutants at both levels, the partition flow through placement with its checks, the top through placement, and the early sign-off runs |
| `make signoff` | rebuilds both levels from a clean checkout to GDS, runs `signoff` on each and the project's own scripts, and collects the hand-off views |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of both levels in build/handoff/ |
| `make part-gds`, `make top-gds` | each level to GDS (the partition's includes the timing ECO) |
| `make bench`, `make coverage` | the testbench and its line and branch coverage at both levels |
| `make fourstate` | the four-state reset simulation of the top in Icarus |
| `make scan-shift-part`, `make scan-shift-top` | a shift through every scan chain of the final netlists |
| `make flat-timing` | both levels timed flat, each partition copy with its own parasitics |
| `make ir-split` | the static drop of each level against its share of the limit |
| `make flow-figures` | layer RC against OpenRCX and global-route slack against extracted slack on the partition |
| `make floorplan-check`, `make floorplan-check-top` | utilization, channels, pin sides and scan replacement of each placed level |
| `make cases` | regenerates tests/cases from the model |

`make ci` took 22 minutes from a clean checkout with an empty HOME in a trial run at commit 068b854. `make
signoff` and `make handoff` need the top's GDS, which no run has produced yet, so neither has run to its end.

Build output goes to build/, which you can make a link to a folder of your choice.
