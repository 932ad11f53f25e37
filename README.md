# Dungarvan-NPRACH

Dungarvan-NPRACH is the NB-IoT random-access preamble detector of the satellite base-station chip, on IHP
SG13G2 at 103 MHz. Four identical partitions (`nprach_part`, each with three 1024x64 and two 256x64 SRAMs)
each store an occasion of up to 128 repetitions of one 12-subcarrier hop set, estimate the residual Doppler of
its 12 candidate preambles, fold them onto a delay and frequency grid and report the peaks. The top
(`nprach_top`) holds ingress, the hopping-pattern generator, the noise-floor estimator, the report merge, the
register port and a 261-bit beam bus that passes through on its own clock.

![placed top](runs/nprach_top_placed.png)

The placed top (run top-place-3): four mirrored partitions of 1907.52 x 1134.00 um around the 302.40 um spine,
with the beam bus stages at its ends and thirds and the top logic between them. Die 3854.88 x 2570.40 um.

The design is **not signed off**. It is at the trial netlist: both levels are placed at full size and meet setup
at the slow corner, and the testbench passes at both levels. The partition's clock tree is built, but its global
route overflows over the SRAM column (run part-route-1), which calls for a new column order. Routing, GDS and the
full sign-off run are still to come.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 103 MHz (9.708 ns) | both levels placed at 9.708 ns | part-place-5, top-place-3, 6549213 |
| placed setup slack, slow corner, OCV 5%, uncertainty 3% | no worse than -0.49 ns | partition +0.116 ns, top +0.090 ns | part-place-5, top-place-3, 6549213 |
| hold at the fast corner | met after routing | partition +0.017 ns after its clock tree (earlier outline), top +0.064 ns at placement | part-route-1, top-place-3, 6549213 |
| report latency, 128 repetitions | at most 80,000 cycles | 43,865 cycles | bench-1, c3e7853 |
| die outline | rectangle 1.5 to 1, long side west to east | 3854.88 x 2570.40 um, 1.500 to 1 | top-place-3, 6549213 |
| partition outline | on the 0.48 by 3.78 um grid | 1907.52 x 1134.00 um | part-place-5, 6549213 |
| plain channels | at most 40 um | 39.84 um | top-place-3, 6549213 |
| starting utilization | 52% partition, 48% top | 51.9%, 47.7% | part-place-5, top-place-3, 6549213 |
| partition size | 16,000 cells planned, limits' ceiling 32,000 | 39,040 cells after synthesis | part-place-5, 6549213 |
| top size | 13,000 cells planned | 18,206 cells (Yosys, partition as a black box) | top RTL synthesis, 6a8c5fb |
| mutants | 85% of 30, 70% of 20 in control | top 80% and passed, partition 83% and passed | mutants-1, c3e7853 |
| static IR drop 3% per rail (2% partition, 1% top) | | not measured | |
| layer RC within 5% of OpenRCX, global-route slack within 0.3 ns of extracted | | not measured | |

Figures come from the runs in runs/, each with a record.

## What is closed and what is open

Closed: specification and interface (doc/), the bit-exact reference model and its cases, the RTL of both levels,
the testbench (twelve runs, passing at both levels), constraints by mode, the technology set-up, and both levels'
flows through placement with the floorplan check.

Open, each in signoff/pending or runs/: mutants below the bar at both levels, the partition's global route
(overflow 2,736 over the SRAM column), the partition above its planned size, the partitions' scan chains (the top's check after
global placement fails on their unconnected scan outputs), the top's clock tree, and everything after global route (detailed routing,
GDS, abstracts, Liberty views, the full sign-off run, flat timing, coverage and the two flow figures).

## Use

The project needs the machine's `signoff` command (the sign-off tool), OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys, Verilator, OpenROAD, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, model, testbench and mutants at both levels, the partition flow through global placement with its checks, the floorplan check, the top through placement, and the early sign-off runs |
| `make bench` | the testbench at both levels |
| `make cases` | regenerates tests/cases from the model |
| `make part-place`, `make top-place` | each level through placement |
| `make floorplan-check`, `make floorplan-check-top` | hold each placed level to the floorplan and scan targets |

Build output goes to build/, which you can make a link to a folder of your choice.
