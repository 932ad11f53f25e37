# Dungarvan-NPRACH

Dungarvan-NPRACH is the NB-IoT random-access preamble detector of the satellite base-station chip, on IHP
SG13G2 at 103 MHz. Four identical partitions (`nprach_part`, each with three 1024x64 and two 256x64 SRAMs)
each store an occasion of up to 128 repetitions of one 12-subcarrier hop set, estimate the residual Doppler of
its 12 candidate preambles, fold them onto a delay and frequency grid and report the peaks. The top
(`nprach_top`) holds ingress, the hopping-pattern generator, the noise-floor estimator, the report merge, the
register port and a 261-bit beam bus that passes through on its own clock.

![routed top](runs/nprach_top_routed.png)

The routed top of run top-route-8b, drawn from its final GDS with the partitions' layouts merged (the yellow
blocks are the partitions' 20 SRAMs): four mirrored copies of the partition around a 302.40 um spine in a die of
3854.88 x 2570.40 um. The partition's own picture is runs/nprach_part_routed.png (run part-route-5).

**Release 1.0 is commit 3264879, and the design is not signed off.** Its `make signoff` ran from a clean
checkout with an empty build/ (run signoff-release-1, 2 h 43 min on this machine): it rebuilt both levels to GDS,
ran the sign-off tool and the project's own checks on them, built the hand-off views and applied the release
bars. `signoff run ... --release` ends `SIGNOFF FAIL` at both levels, each on the mutant bar alone: the partition
catches 25 of 30 mutants by the design's own bench (83.3%) and the top 24 of 30 (80%), against 85% (26). Every
other check passes under the release bars at both levels; the tool leaves the kit's extra DRC rules out of a
release above 10,000 cells.

In the same make, the sign-off runs without the release bars give: the partition `SIGNOFF PASS` (its mutant bar
at 26 of 30 counts the partition bench at its own pins), and the top `SIGNOFF OPEN` with only the mutant bar
open, which stands in signoff/pending. The project's own checks pass at both levels: scan shift through all 21
chains of the top, four-state reset simulation, flat timing, IR split, floorplan checks and stage margins. The
layer RC at the top and the global-route slack at both levels miss their targets and stand in signoff/pending.

Release 1.0's layouts give the figures of runs part-route-5 and top-route-8b to their last digit
(runs/signoff.rst gives each stage's time and the final files' hashes). The partition was first built by
`make part-gds` at commit 44985b3 and the top through commits 3b8372d to e70d246 (runs/part_route.rst,
runs/top_route.rst); no later commit changed an input of either layout. The top's ECO scripts give every
unrouted port net of the north and south edges its straight guide before each detailed route
(flow/nprach_top/eco_route.tcl), and a last step sizes up the drivers of nets over the slew limit on sign-off's
extraction (flow/nprach_top/eco_drive.tcl).

## Targets and results

All figures are from run signoff-release-1 (commit 3264879, release 1.0) unless the row names another run.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 103 MHz (9.708 ns) | both levels built and timed at 9.708 ns | signoff-release-1 |
| setup at sign-off, slow corner, max RC | no negative slack | partition +0.201 ns; top +0.103 ns | signoff-release-1 |
| hold at sign-off, every corner | no negative slack | partition +0.081 ns; top +0.060 ns | signoff-release-1 |
| flat timing across the hierarchy | no negative slack | setup +0.085 ns; hold +0.022 ns at fast (across the boundary +0.051 ns, inside +0.075 ns), with port budgets measured on the top's own registers as at sign-off | signoff-release-1 (make flat-timing) |
| report latency, 128 repetitions | at most 80,000 cycles | 43,865 cycles | signoff-release-1, sign-off bench at both levels |
| die outline | rectangle 1.5 to 1, long side west to east | 3854.88 x 2570.40 um, 1.4997 to 1 (goal passes) | signoff-release-1 |
| partition outline | on the 0.48 by 3.78 um grid | 1907.52 x 1134.00 um (2.163 mm2, the locked goal) | signoff-release-1 |
| plain channels | at most 40 um | 39.84 um | top-route-7 (same floorplan in release 1.0) |
| partition size | 16,000 cells planned, limits' ceiling 32,000 | 38,997 cells after synthesis (size check passes at 1.5 times) | signoff-release-1 |
| coverage | 90% of lines and branches | passes at both levels | signoff-release-1 |
| mutants, release bars | 85% of 30 (26), 70% of 20 in control | partition 25 of 30, top 24 of 30: **miss** at both; control passes at both | signoff-release-1 (`--release`) |
| mutants, sign-off runs | as above | partition 26 of 30 with its bench at its own pins (passes); top 24 of 30 (open, in signoff/pending) | signoff-release-1 |
| static IR drop 3% per rail (2% partition, 1% top) | | the sign-off tool's ir check passes at both levels; own split: partition 0.218%, top 0.566% | signoff-release-1 (make ir-split) |
| DRC and LVS | clean | both levels clean; the partition with the kit's extra rules, the top with the partition as a black box and without the extra rules; the top's DRC with them passes too | signoff-release-1; top-drc-extra-2 |
| antennas | ratio 200 | both levels pass | signoff-release-1 |
| layer RC within 5% of OpenRCX | | partition within 4.4%; top **misses** (worst Metal4 C 15.0%, Metal2 C 8.5%) | signoff-release-1 (make flow-figures, flow-figures-top) |
| global-route slack within 0.3 ns of extracted, 500 worst endpoints | | **misses**: partition worst 0.879 ns (102 beyond), top 0.922 ns (15 beyond) | signoff-release-1 |
| stage margins | no stage loses more than its margin | both meet; partition losses -0.083, 0.273 and -0.252 ns against 0.10, 0.30 and 0.10; top 0.006, -0.097, 0.034 and -0.013 ns against 0.10, 0.15, 0.20 and 0 | signoff-release-1 |
| scan shift through every chain | | all 21 chains of the top (16 through the partitions) pass | signoff-release-1 (make scan-shift-top) |

Figures come from the runs in runs/, each with a record (runs/README.rst lists them). runs/signoff.csv holds the
recorded sign-off figures of both levels; release 1.0's sign-off runs wrote it again (`--record`) without
changing it.

## What is closed and what is open

Closed: specification and interface (doc/), the bit-exact reference model and its cases, the RTL of both levels
(frozen; the changes after the freeze are in doc/specification.rst, each with its reason and an equivalence
check), the testbench (twelve runs at both levels, and the partition bench at its own pins), the four-state
reset simulation, constraints by mode, the technology set-up with the kit's corner RC, both levels routed to GDS
with every sign-off check passing but the mutant bar, the project's own scripts (floorplan, scan shift, flat
timing, IR split, stage margins and the formal checks of the RTL changes), which pass on the final layouts, the
hand-off views (doc/integration.rst), and release 1.0: `make signoff` from a clean checkout with an empty build/
rebuilt both layouts and ran every stage to its end in 2 h 43 min (signoff-release-1).

Open: the mutant bar at both levels under the release bars (partition 25 of 30 by the design's own bench, top
24 of 30; at the top the survivors change nothing at its ports or only power, the tool's proof leaves the
equivalent one undecided even at 90 times its CPU limit and cannot prove the two power-only ones,
runs/mutants.rst; the top's row stands in signoff/pending, while the partition's sign-off run passes with its
own-pin bench, so its release miss has no row there); the slack after global routing against extraction at both
levels (the global-route estimate joins every pin to its gcell's centre, which loads short nets with up to 2.8
times their extracted capacitance; three corrected estimates tried in scratch came no closer than 0.49 ns,
runs/flow_figures.rst); the top's layer RC against OpenRCX (one set-up value per layer serves both levels'
densities).

The kit's extra DRC rules at the top, which the top's configuration leaves out as the release bars do above
10,000 cells, passed in a sign-off drc run of their own on release 1.0's layout with the partition as a black box
(top-drc-extra-2, 2 h 4 min, runs/signoff.rst).

A trial after the release (top-route-9, not committed) moved two port pins of each edge out of the gcell column
that a partition half covers: the top's global route then ends without overflow, its detailed route converges in
six iterations, and sign-off passes everything it passed on release 1.0 with setup +0.154 ns, but two stages lose
more than their written margins, so the change waits for the next rebuild (runs/top_route.rst).

Weaknesses found and not yet fixed: the partition's timing views carry scalar setup and hold constraints taken at
an ideal input slew, so at 0.33 ns of input slew the top's sign-off reads a partition input up to about 0.17 ns
better in setup than flat timing does (flat-7 still meets it, runs/flat_timing.rst); the top's global routes carry
overflow that each incremental reroute allows, which is where the port-net detours of top-route-8b came from
(cause: two port pins of each edge in a gcell column that a partition half covers, grt-diag-3; fixed in trial
top-route-9 only);
the sign-off tool's `patience` does not raise the CPU limit of its mutant proofs, contrary to its help.

## Use

The project needs the machine's `signoff` command (the sign-off tool), OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys, Verilator, Icarus Verilog, OpenROAD, KLayout, ImageMagick (`convert`, for the layout pictures), Python 3
with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, model, testbench, coverage, four-state simulation, random starts and mutants at both levels, the partition flow through placement with its checks, the top through placement, and the early sign-off runs |
| `make signoff` | scripts/signoff_all.sh: builds the partition, runs its sign-off (`--record`), own checks and release run (`--release`, in build/signoff_release/) beside the top's build, then the top's sign-off, its release run beside its own checks, and the hand-off views, with each stage's time in build/signoff_logs/times.txt; it exits 1 while a release run fails |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of both levels in build/handoff/ |
| `make part-gds`, `make top-gds` | each level to GDS (the partition's includes the timing ECO) |
| `make bench`, `make coverage` | the testbench and its line and branch coverage at both levels |
| `make fourstate` | the four-state reset simulation of the top in Icarus |
| `make random-start` | the top's RTL bench from six random starts in Verilator |
| `make scan-shift-part`, `make scan-shift-top` | a shift through every scan chain of the final netlists |
| `make flat-timing` | both levels timed flat, each partition copy with its own parasitics |
| `make ir-split` | the static drop of each level against its share of the limit |
| `make flow-figures`, `make flow-figures-top` | layer RC against OpenRCX, global-route slack against the detailed route of the same netlist, and the slack of every stage, on the partition and on the top |
| `make formal-floor-history`, `make formal-beam-pipe` | the gated floor history (bounded, 10 cycles) and the beam pipe's staged reset release (induction) against the RTL they replaced |
| `make routed-pictures` | the partition's routing view and a drawing of the top's merged GDS (scripts/layout_picture.py), reduced into runs/ |
| `make floorplan-check`, `make floorplan-check-top` | utilization, channels, pin sides and scan replacement of each placed level |
| `make cases` | regenerates tests/cases from the model |

`make ci` runs the top's simulations (bench, coverage, mutants, four-state) beside the partition's (bench,
coverage, random starts, formal checks, mutants) and beside the flow through placement. The mutant runs take
most of the time: 782 s at the top and 695 s at the partition in ci-trial-10, where bench and coverage
took 73 to 98 s each. Trials from a clean checkout with an empty HOME: 29 min 1 s at 65e0730 with the
simulations one after the other (ci-trial-9), 24 min 27 s at 5df71d1 with the two levels side by side
(ci-trial-10) and 17 min 35 s at f16fdfb (ci-trial-11), these three beside the top's routing or ECO runs on the
same machine, 17 min 1 s at 4e7d3c0 on an otherwise idle machine (ci-trial-12), and 23 min 8 s at a4f3f89 beside
the top's sign-off run (ci-trial-13), 24 min 15 s at eeeb935 beside signoff-trial-1's top build (ci-trial-14) and 21 min 40 s at bf3bbec beside its
own checks (ci-trial-15), and 15 min 45 s at 3264879 on a new, faster machine beside release 1.0's partition build
(ci-trial-16), and 8 min 49 s at 1228724 on the same machine with nothing else running (ci-trial-17);
before the change, 21 min 39 s at ff291dd on an idle machine (ci-trial-7).

Stage times of `make signoff` from a clean checkout with an empty build/ (run signoff-release-1, commit 3264879,
on this machine; detailed-routing stages at 14 threads and the rest at 8): the partition to GDS 53 minutes, its
sign-off 33, own checks 3 and release run 14 beside the top's build, the top to GDS 76 minutes, its sign-off 16,
then its release run (17) beside its own checks (18) and the hand-off (1): 2 h 43 min in all. The same make at
commit 187d715 on an earlier machine took 4 h 56 min to both verdicts (signoff-trial-1), and every database it
built was the same file as part-route-5's and top-route-8b's. Those files were not at hand on this machine;
signoff-release-1 gives the same figures to the last digit and the same router violation counts
(runs/signoff.rst).

Build output goes to build/, which you can make a link to a folder of your choice. Each flow stage depends on a
stamp in build/stamps/ that holds a hash of its committed inputs, so a stage is redone when their content
changes, not their dates; `make -n TARGET STAMP_CHECK=` shows what a target would rebuild.
