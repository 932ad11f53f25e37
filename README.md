# Dungarvan-NPRACH

Dungarvan-NPRACH is the NB-IoT random-access preamble detector of the satellite base-station chip, on IHP
SG13G2 at 103 MHz. Four identical partitions (`nprach_part`, each with three 1024x64 and two 256x64 SRAMs)
each store an occasion of up to 128 repetitions of one 12-subcarrier hop set, estimate the residual Doppler of
its 12 candidate preambles, fold them onto a delay and frequency grid and report the peaks. The top
(`nprach_top`) holds ingress, the hopping-pattern generator, the noise-floor estimator, the report merge, the
register port and a 261-bit beam bus that passes through on its own clock.

![placed partition](runs/nprach_part_placed.png)

The placed partition: SRAM column S0, G0, G1, S2 on the west half, S1 in the north-east corner, pins on the
south (spine) edge.

The design is **not signed off**. It is at the trial netlist: both levels are placed at full size, the
testbench passes at both levels, and routing, GDS and the full sign-off run are still to come.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 103 MHz (9.708 ns) | partition placed with +0.327 ns setup slack at the slow corner | part-place-3, 590da97 |
| placed slack at both levels | no worse than -0.49 ns | partition +0.327 ns; top -2.339 ns | part-place-3, top-place-1, 590da97 |
| hold at the fast corner | met after routing | partition -0.309 ns at placement (clock tree not built) | part-place-3, 590da97 |
| report latency, 128 repetitions | at most 80,000 cycles | 43,865 cycles | bench-1, 05cd653 |
| partition size | 16,000 cells planned, limits' ceiling 32,000 | 39,040 cells after synthesis, 43,664 placed | part-place-3, 590da97 |
| top size | 13,000 cells planned | 18,206 cells (Yosys to the slow library, partition as a black box) | top RTL synthesis, 6a8c5fb |
| starting utilization, partition | 52% | 52.0% | part-place-3, 590da97 |
| partition outline | on the 0.48 by 3.78 um grid | 1985.76 x 1088.64 um | part-place-3, 590da97 |
| mutants | 85% of 30, 70% of 20 in control | top 83% and passed; partition 80% and passed | mutants-1, 05cd653 |
| static IR drop, per-layer RC, stage margins | 3% per rail; RC within 5%; slack within 0.3 ns | not measured yet | |

Figures come from the runs in runs/, each with a record.

## What is closed and what is open

Closed: specification and interface (doc/), the bit-exact reference model and its cases, the RTL of both levels,
the testbench (ten runs, passing at both levels), constraints by mode, the technology set-up, and both levels'
flows through placement with the floorplan check.

Open, each in signoff/pending or runs/: mutants below the bar at both levels, the top's placed slack, hold at
the SRAM inputs until the clock tree is built, the partition above its planned size, and everything from the
clock tree onwards (routing, GDS, abstracts, Liberty views, the full sign-off run, flat timing, scan stitching,
coverage and the two flow figures).

## Use

The project needs the machine's `signoff` command (the sign-off tool), OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys, Verilator, OpenROAD, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, model, testbench and mutants at both levels, the partition flow through global placement with its checks, the floorplan check, the top through placement, and the early sign-off runs |
| `make bench` | the testbench at both levels |
| `make cases` | regenerates tests/cases from the model |
| `make part-place`, `make top-place` | each level through placement |
| `make floorplan-check` | holds the placed partition to the floorplan and scan targets |

Build output goes to build/, which you can make a link to a folder of your choice.
