# Dungarvan-NPRACH

Dungarvan-NPRACH is the NB-IoT random-access preamble detector of the satellite base-station chip, on IHP
SG13G2 at 103 MHz. Four identical partitions (`nprach_part`, each with three 1024x64 and two 256x64 SRAMs)
each store an occasion of up to 128 repetitions of one 12-subcarrier hop set, estimate the residual Doppler of
its 12 candidate preambles, fold them onto a delay and frequency grid and report the peaks. The top
(`nprach_top`) holds ingress, the hopping-pattern generator, the noise-floor estimator, the report merge, the
register port and a 261-bit beam bus that passes through on its own clock.

![routed partition](runs/nprach_part_routed.png)

The routed partition (run part-eco-3): the SRAM column on the west half, S0 and S2 facing channel A and G0
and G1 facing channel B, S1 in the north-east corner, and the port-register wires leaving both channels east on
Metal5. Outline 1907.52 x 1134.00 um. The partition of run part-route-4 has the same floorplan; its picture was
not taken.

![routed top](runs/nprach_top_routed.png)

The routed top (run top-route-4): four mirrored copies of the partition around a 302.40 um spine in a die of
3854.88 x 2570.40 um, with the north and south pin wires crossing the partitions on TopMetal1 near the channel.

The design is **not signed off**. Both levels are routed to GDS at full size and every check of the sign-off
tool has a verdict at both levels.

The partition (run part-route-4: one RTL change after the freeze, the clock gates open during reset, and the
refitted layer capacitance) passes setup at every corner, gate-level simulation from random starts, DRC,
LVS, antenna and routing; it misses hold by 0.158 ns on one write-data register, the capacitance limit on four
write-data registers (up to 315.8 fF against 300 fF), and the mutant bar (80% against 85%).

The top's layout is still that of run top-route-4 (before the RTL change, merged with the partitions of run
part-eco-3). Its DRC finds only Metal1 pins off the 5 nm grid inside the kit's SRAM layouts, which sign-off reads
at the top but not at the partition (a 'tool:' row in signoff/pending). Its gate-level runs now pass from random
starts with the fixed partition RTL. It misses setup by 2.08 ns, the slew and capacitance limits on its long
spine wires, the antenna rule on 195 nets and clock slew on 12 pins. The top's new global-route step, which
repairs on the capacitance that sign-off reads, closed setup and hold on the global routes (+0.17 ns, +0.05 ns,
run top-route-5), but its detailed route stopped twice at 52 violations in one spot of the spine. Every miss
stands in signoff/pending with its figure.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 103 MHz (9.708 ns) | both levels built at 9.708 ns | part-eco-3, top-route-4, c6dab1f |
| setup at sign-off, slow corner, max RC | no negative slack | partition passes at every corner; top -2.078 ns (610 endpoints) | part-route-4, bc25dc4; top-route-4, c6dab1f |
| hold at sign-off, every corner | no negative slack | partition -0.158 ns on one endpoint; top -0.160 ns at the slow corner (19 endpoints) | part-route-4, bc25dc4; top-route-4, c6dab1f |
| flat timing across the hierarchy | no negative slack | setup -2.078 ns (top's own), -0.012 ns across the boundary; hold -0.075 ns (top's own) | flat-3, 21583bc |
| report latency, 128 repetitions | at most 80,000 cycles | 43,865 cycles | sign-off bench, c6dab1f |
| die outline | rectangle 1.5 to 1, long side west to east | 3854.88 x 2570.40 um, 1.500 to 1 | top-route-4, c6dab1f |
| partition outline | on the 0.48 by 3.78 um grid | 1907.52 x 1134.00 um | part-eco-3, c6dab1f |
| plain channels | at most 40 um | 39.84 um | top-route-4, c6dab1f |
| starting utilization | 52% partition, 48% top | 51.9%, 47.7% | part-route-3, top-route-4, c6dab1f |
| partition size | 16,000 cells planned, limits' ceiling 32,000 | 39,035 cells after synthesis (size check passes at 1.5 times) | part-eco-3, c6dab1f |
| coverage | 90% of lines and branches | partition 98.9% and 98.5%, top 99.3% and 98.8% | sign-off coverage, 63ce017 |
| mutants | 85% of 30, 70% of 20 in control | partition 80% (24 of 30), top 80% | part-route-4 sign-off, bc25dc4; c6dab1f |
| static IR drop 3% per rail (2% partition, 1% top) | | the sign-off tool's ir check passes at both levels on the final layouts; the project's split script gave 0.22% and 0.61% before | part-eco-3, top-route-4, c6dab1f; ir-split-2 |
| DRC and LVS | clean | partition DRC and LVS clean; top LVS clean at its own level, DRC only metal1_pin_Offgrid inside the kit's SRAMs (20,480 markers) | part-route-4, bc25dc4; top-drc-1 on top-route-4, f0ac3d2 |
| layer RC within 5% of OpenRCX | | R and C within 2.2% on Metal2 to Metal5 | figures-2 on part-route-4, bc25dc4 |
| global-route slack within 0.3 ns of extracted, 500 worst endpoints | | worst 0.95 ns, 230 endpoints beyond 0.3 ns | figures-2 on part-route-4, bc25dc4 |
| scan shift through every chain | | partition 4 chains of 869 pass; top 21 chains, 19,386 flip-flops, pass (final netlists) | scan-shift-3, 21583bc |

Figures come from the runs in runs/, each with a record. runs/signoff.csv holds both levels' recorded sign-off
figures.

## What is closed and what is open

Closed: specification and interface (doc/), the bit-exact reference model and its cases, the RTL of both levels
(frozen), the testbench (twelve runs at both levels), the four-state reset simulation, constraints by mode, the
technology set-up, the partition from RTL to GDS with its scan chains, two ECO rounds and hand-off views, the
top from RTL to GDS, and the project's own scripts (floorplan, scan shift, flat timing, IR split and the two
flow figures).

Open, each in signoff/pending or runs/: the top's timing, slew, capacitance, antenna and clock-slew misses on
the layout of top-route-4 (its next layout needs a detailed route that converges after the repair on the global
routes, runs/top_route.rst), the top's DRC markers inside the kit's SRAMs ('tool:' row), the partition's hold and
capacitance misses on its write-data wires, the slack after global routing against extraction, mutants below the
bar at both levels, and the partition above its planned size. The top's levels and LVS items wait on a
partition run without a failure.

## Use

The project needs the machine's `signoff` command (the sign-off tool), OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys, Verilator, Icarus Verilog, OpenROAD, KLayout, ImageMagick (`convert`, for the layout pictures), Python 3
with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, model, testbench, coverage, four-state simulation, random starts and mutants at both levels, the partition flow through placement with its checks, the top through placement, and the early sign-off runs |
| `make signoff` | rebuilds both levels from a clean checkout to GDS, runs `signoff` on each and the project's own scripts, and collects the hand-off views |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of both levels in build/handoff/ |
| `make part-gds`, `make top-gds` | each level to GDS (the partition's includes the timing ECO) |
| `make bench`, `make coverage` | the testbench and its line and branch coverage at both levels |
| `make fourstate` | the four-state reset simulation of the top in Icarus |
| `make random-start` | the top's RTL bench from six random starts in Verilator |
| `make scan-shift-part`, `make scan-shift-top` | a shift through every scan chain of the final netlists |
| `make flat-timing` | both levels timed flat, each partition copy with its own parasitics |
| `make ir-split` | the static drop of each level against its share of the limit |
| `make flow-figures` | layer RC against OpenRCX and global-route slack against extracted slack on the partition |
| `make drc-kit-macros` | the top's Metal1-pin grid markers from its sign-off DRC, each checked to lie inside a kit SRAM |
| `make floorplan-check`, `make floorplan-check-top` | utilization, channels, pin sides and scan replacement of each placed level |
| `make cases` | regenerates tests/cases from the model |

`make ci` took 26 minutes from a clean checkout with an empty HOME in a trial run at commit 6fdeff0, on a
machine busy with the partition's sign-off run (25 minutes at ff87246, 22 minutes at 068b854 on a quiet one). `make signoff` and `make handoff`
have not run from a clean checkout to their end: both levels were built stage by stage with the same flow
settings (runs/part_route.rst, runs/top_route.rst).

Build output goes to build/, which you can make a link to a folder of your choice.
