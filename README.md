# Dungarvan-NPRACH

Dungarvan-NPRACH is the NB-IoT random-access preamble detector of the satellite base-station chip, on IHP
SG13G2 at 103 MHz. Four identical partitions (`nprach_part`, each with three 1024x64 and two 256x64 SRAMs)
each store an occasion of up to 128 repetitions of one 12-subcarrier hop set, estimate the residual Doppler of
its 12 candidate preambles, fold them onto a delay and frequency grid and report the peaks. The top
(`nprach_top`) holds ingress, the hopping-pattern generator, the noise-floor estimator, the report merge, the
register port and a 261-bit beam bus that passes through on its own clock.

![routed top](runs/nprach_top_routed.png)

The routed top (run top-route-4, the last top layout that was routed): four mirrored copies of the partition
around a 302.40 um spine in a die of 3854.88 x 2570.40 um, with the north and south pin wires crossing the
partitions on TopMetal1 near the channel. Its partitions are those of run part-eco-3. The partition's own
layout picture is runs/nprach_part_routed.png (run part-eco-3; part-route-5 has the same floorplan).

The design is **not signed off**.

The partition (run part-route-5, rebuilt from an empty build/ by `make signoff` at commit 44985b3) passes
every check of the sign-off tool but two: setup +0.201 ns and hold +0.081 ns at sign-off, DRC, LVS,
gate-level simulation, antenna, routing, IR and the rest pass; the mutant bar misses (25 of 30, 83.3%
against 85%), and its run failed the record check until the figures were renewed with `--record`. The
top's layout is not finished: run top-route-6 (the same `make signoff`) reached global routing with the
floor-history and beam-pipe changes in place, where one path family inside `noise_est` still misses setup by
1.78 ns because placement spreads that unit over 2.25 mm of the spine. Placed timing-driven (trial
top-place-7, now the top's setting), the same floorplan met setup at placement (+0.47 ns) and on the global
routes after repair (+0.21 ns) with no overflow (runs/top_route.rst). The top's sign-off figures in
signoff/pending are still those of run top-route-4.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 103 MHz (9.708 ns) | both levels built at 9.708 ns | part-route-5, top-route-6, 44985b3 |
| setup at sign-off, slow corner, max RC | no negative slack | partition +0.201 ns; top -2.078 ns on its last routed layout, -1.78 ns on the global routes of top-route-6 (17 endpoints) | part-route-5, 44985b3; top-route-4, c6dab1f; top-route-6, 44985b3 |
| hold at sign-off, every corner | no negative slack | partition +0.081 ns; top -0.160 ns on top-route-4, +0.034 ns on the global routes of top-route-6 | part-route-5, 44985b3; top-route-4, c6dab1f |
| flat timing across the hierarchy | no negative slack | not run on part-route-5; setup -2.078 ns (top's own), -0.012 ns across the boundary on flat-3 | flat-3, 21583bc |
| report latency, 128 repetitions | at most 80,000 cycles | 43,865 cycles | sign-off bench, part-route-5, 44985b3 |
| die outline | rectangle 1.5 to 1, long side west to east | 3854.88 x 2570.40 um, 1.500 to 1 | top-route-6, 44985b3 |
| partition outline | on the 0.48 by 3.78 um grid | 1907.52 x 1134.00 um (2.163 mm2, the locked goal) | part-route-5, 44985b3 |
| plain channels | at most 40 um | 39.84 um | top-route-6, 44985b3 |
| starting utilization | 52% partition, 48% top | 51.9%, 47.7% | part-route-3, top-route-4, c6dab1f |
| partition size | 16,000 cells planned, limits' ceiling 32,000 | 38,997 cells after synthesis (size check passes at 1.5 times) | part-route-5, 44985b3 |
| coverage | 90% of lines and branches | partition coverage check passes | part-route-5 sign-off, 44985b3 |
| mutants | 85% of 30, 70% of 20 in control | partition 83.3% (25 of 30), control passes; top 80% on its last run | part-route-5, 44985b3; c6dab1f |
| static IR drop 3% per rail (2% partition, 1% top) | | the sign-off tool's ir check passes on the partition (part-route-5) and passed on the top (top-route-4) | part-route-5, 44985b3; top-route-4, c6dab1f |
| DRC and LVS | clean | partition DRC and LVS clean (kit SRAMs black-boxed); top not yet run on a layout with this partition | part-route-5, 44985b3 |
| layer RC within 5% of OpenRCX | | partition within 2.2% on Metal2 to Metal5 (part-route-4); not yet measured at the top | figures-2, bc25dc4 |
| global-route slack within 0.3 ns of extracted, 500 worst endpoints | | worst 0.95 ns, 230 endpoints beyond 0.3 ns (part-route-4) | figures-2, bc25dc4 |
| scan shift through every chain | | partition 4 chains of 869 pass; top 21 chains pass (part-eco-3, top-route-4) | scan-shift-3, 21583bc |

Figures come from the runs in runs/, each with a record. runs/signoff.csv holds the recorded sign-off
figures of both levels.

## What is closed and what is open

Closed: specification and interface (doc/), the bit-exact reference model and its cases, the RTL of both levels
(frozen; three changes after the freeze, each with its reason and an equivalence check, doc/specification.rst),
the testbench (twelve runs at both levels), the four-state reset simulation, constraints by mode, the
technology set-up with the kit's corner RC, the partition from an empty build/ to a layout that passes DRC,
LVS, setup and hold at sign-off, and the project's own scripts (floorplan, scan shift, flat timing, IR split,
the two flow figures and the formal checks of the RTL changes).

Open, each in signoff/pending or runs/: the partition's mutant bar (83.3%); the top's layout on the new
partition (top-route-6 stopped at global routing on `noise_est`'s spread datapath; placed timing-driven, the
trial top-place-7 reached the global routes with setup +0.208 ns after repair and no overflow; next: route,
finish and run the top's sign-off, including DRC with the partition as a black box, inside-partition LVS and
levels); the top's mutants; the slack after global routing against
extraction; `make handoff` and a `make signoff` that ends within one session.

## Use

The project needs the machine's `signoff` command (the sign-off tool), OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys, Verilator, Icarus Verilog, OpenROAD, KLayout, ImageMagick (`convert`, for the layout pictures), Python 3
with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, model, testbench, coverage, four-state simulation, random starts and mutants at both levels, the partition flow through placement with its checks, the top through placement, and the early sign-off runs |
| `make signoff` | scripts/signoff_all.sh: builds the partition, runs its sign-off and own checks beside the top's build, then the top's sign-off, own checks and the hand-off views, with each stage's time in build/signoff_logs/times.txt |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of both levels in build/handoff/ |
| `make part-gds`, `make top-gds` | each level to GDS (the partition's includes the timing ECO) |
| `make bench`, `make coverage` | the testbench and its line and branch coverage at both levels |
| `make fourstate` | the four-state reset simulation of the top in Icarus |
| `make random-start` | the top's RTL bench from six random starts in Verilator |
| `make scan-shift-part`, `make scan-shift-top` | a shift through every scan chain of the final netlists |
| `make flat-timing` | both levels timed flat, each partition copy with its own parasitics |
| `make ir-split` | the static drop of each level against its share of the limit |
| `make flow-figures` | layer RC against OpenRCX and global-route slack against extracted slack on the partition |
| `make formal-floor-history`, `make formal-beam-pipe` | the gated floor history (bounded, 10 cycles) and the beam pipe's staged reset release (induction) against the RTL they replaced |
| `make drc-kit-macros` | the top's Metal1-pin grid markers from its sign-off DRC, each checked to lie inside a kit SRAM |
| `make floorplan-check`, `make floorplan-check-top` | utilization, channels, pin sides and scan replacement of each placed level |
| `make cases` | regenerates tests/cases from the model |

`make ci` took 24 minutes 2 s from a clean checkout with an empty HOME in a trial run at commit 991507d, on a
machine busy with the top's trial through global routing (22 minutes 49 s at 67fa388 beside the partition's
sign-off, 26 minutes at 6fdeff0). The top's
placement now runs beside the simulations, right after the partition's placement, instead of after both; the
mutant runs of both levels (sign-off's mutants check) and the partition's placement take most of the time.
The partition was built from an empty build/ (its last `make part-gds` took 115 minutes from synthesis, with a
top trial beside it, and its second ECO round was run again by hand, runs/part_route.rst); `make signoff` at
commit 44985b3 then ran the partition's sign-off in 62 minutes and its own checks in 7 beside the top's build.
The top's build was stopped at global routing after 74 minutes (runs/top_route.rst), so the top's sign-off and
`make handoff` have not run, and no `make signoff` has yet run whole.

Build output goes to build/, which you can make a link to a folder of your choice. Each flow stage depends on a
stamp in build/stamps/ that holds a hash of its committed inputs, so a stage is redone when their content
changes, not their dates; `make -n TARGET STAMP_CHECK=` shows what a target would rebuild.
