# Dungarvan-NPRACH

Dungarvan-NPRACH is the NB-IoT random-access preamble detector of the satellite base-station chip, on IHP
SG13G2 at 103 MHz. Four identical partitions (`nprach_part`, each with three 1024x64 and two 256x64 SRAMs)
each store an occasion of up to 128 repetitions of one 12-subcarrier hop set, estimate the residual Doppler of
its 12 candidate preambles, fold them onto a delay and frequency grid and report the peaks. The top
(`nprach_top`) holds ingress, the hopping-pattern generator, the noise-floor estimator, the report merge, the
register port and a 261-bit beam bus that passes through on its own clock.

![routed top](runs/nprach_top_routed.png)

The routed top of run top-route-7, drawn from its final GDS with the partitions' layouts merged (the yellow
blocks are the partitions' 20 SRAMs): four mirrored copies of the partition around a 302.40 um spine in a die of
3854.88 x 2570.40 um. The partition's own picture is runs/nprach_part_routed.png (run part-route-5).

The committed RTL is one change ahead of the signed layouts: the beam pipe's stage resets now follow
`bus_rst_n` in test mode (the fix of the scan-shift failure below). The top's build with it, run top-route-8b,
is routed (the detailed route, a straight guide for one port net that the router had left with 10 shorts, and
the antenna repair on the detailed routes, 185 nets to 0); its first timing-ECO round stopped three times on
three north-edge port nets that the round's reroute detoured over a partition (27 or 28 router violations, then
the router's refusal of congested guides, DRT-0352). No signed layout of this RTL exists yet
(runs/top_route.rst).

The design is **not signed off**: the top's last sign-off run ended `SIGNOFF OPEN`, with every check of the
sign-off tool passing but the mutant bar (25 of 30 against 26); of the project's own checks, the scan shift of
the top's two `bus_clk` chains fails on the signed layout; release 1.0 has not been made.

The partition (run part-route-5, rebuilt from an empty build/ at commit 44985b3; its sign-off run
part-signoff-6 at commit eccfa8e) ends `SIGNOFF PASS`: DRC with the kit's extra rules, LVS, setup +0.201 ns,
hold +0.081 ns, gate-level simulation, antenna, IR and the mutant bar (26 of 30 with the partition bench at its
own pins). Its bench at its own pins now also checks the end of capture (run part-mut-7: 26 of 30 whether or not
the equivalence proof of one lane mutant ends, which it does only in some runs). The tool notes that at a release
only the design's own bench counts, which catches 24 or 25 of 30 (80.0% or 83.3%, as mutant 27's proof ends or not), so the partition would miss the release bar. The top (run top-route-7, built by `make top-gds` from commit a369386,
then the antenna step, two timing ECO rounds and the port-buffer fix run in copies of its work folder with the
Makefile's commands, commits 2a0f74f and 99f17f8) ends `SIGNOFF OPEN` at commit 03fc47d: setup +0.172 ns, hold
+0.050 ns, DRC (partition as a black box, the kit's extra rules not run), LVS, levels, electrical, clocks,
antenna, gate-level simulation, IR and the rest pass; only the mutant bar is open.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 103 MHz (9.708 ns) | both levels built and signed at 9.708 ns | part-route-5, 44985b3; top-route-7, 03fc47d |
| setup at sign-off, slow corner, max RC | no negative slack | partition +0.201 ns; top +0.172 ns | part-signoff-6, eccfa8e; top-route-7 sign-off, 03fc47d |
| hold at sign-off, every corner | no negative slack | partition +0.081 ns; top +0.050 ns | part-signoff-6, eccfa8e; top-route-7 sign-off, 03fc47d |
| flat timing across the hierarchy | no negative slack | setup +0.172 ns; hold +0.028 ns at fast (across the boundary +0.057 ns, inside +0.075 ns), with port budgets measured on the top's own registers as at sign-off | flat-6 (netlists of part-route-5 and top-route-7) |
| report latency, 128 repetitions | at most 80,000 cycles | 43,865 cycles | sign-off bench, both levels |
| die outline | rectangle 1.5 to 1, long side west to east | 3854.88 x 2570.40 um, 1.4997 to 1 (goal passes) | top-route-7, 03fc47d |
| partition outline | on the 0.48 by 3.78 um grid | 1907.52 x 1134.00 um (2.163 mm2, the locked goal) | part-route-5, 44985b3 |
| plain channels | at most 40 um | 39.84 um | top-route-7 |
| partition size | 16,000 cells planned, limits' ceiling 32,000 | 38,997 cells after synthesis (size check passes at 1.5 times) | part-signoff-6 |
| coverage | 90% of lines and branches | passes at both levels | part-signoff-6; top-route-7 sign-off |
| mutants | 85% of 30 (26), 70% of 20 in control | partition 26 of 30 (with its extra bench; 24 or 25 by the design's own bench), top 25 of 30; control passes at both | part-mut-7; top-route-7 sign-off |
| static IR drop 3% per rail (2% partition, 1% top) | | the sign-off tool's ir check passes at both levels | part-signoff-6; top-route-7 sign-off |
| DRC and LVS | clean | both levels clean; the partition with the kit's extra rules, the top with the partition as a black box and without the extra rules (a trial with them: runs/signoff.rst) | part-signoff-6; top-route-7 sign-off |
| antennas | ratio 200 | both levels pass (top: 191 nets repaired on the detailed routes) | top-route-7, top-ant-1 |
| layer RC within 5% of OpenRCX | | partition within 4.4%; top misses (Metal2 C 12.7%, TopMetal1 R 24.5%) | figures-3, 03fc47d |
| global-route slack within 0.3 ns of extracted, 500 worst endpoints | | misses: partition worst 0.88 ns (102 beyond), top 0.72 ns (47 beyond) | figures-3, 03fc47d |
| stage margins | no stage loses more than its margin | partition meets; top loses 0.35 ns at the tree and 0.23 ns at detailed routing against 0.10 and 0.20 | figures-3 |
| scan shift through every chain | | partition's 16 chains and the top's clk and reg_clk chains pass; the two bus_clk chains fail (beam pipe release registers clear stages 2 to 4 in shift) | scan-shift-4, ff291dd |

Figures come from the runs in runs/, each with a record (runs/README.rst lists them). runs/signoff.csv holds the
recorded sign-off figures of both levels.

## What is closed and what is open

Closed: specification and interface (doc/), the bit-exact reference model and its cases, the RTL of both levels
(frozen; the changes after the freeze are in doc/specification.rst, each with its reason and an equivalence
check), the testbench (twelve runs at both levels, and the partition bench at its own pins), the four-state
reset simulation, constraints by mode, the technology set-up with the kit's corner RC, both levels routed to GDS
with every sign-off check passing but the top's mutant bar, and the project's own scripts (floorplan, scan
shift, flat timing, IR split, the flow figures and the formal checks of the RTL changes).

Open, each in signoff/pending with its figure and cause: the top's two `bus_clk` scan chains, which the beam
pipe's stage release registers (an RTL change after the freeze, without a `test_mode` bypass) clear in shift,
a bypass that the RTL now has and the top's layout not yet; the top's mutant bar (25 of 30; the five survivors
change nothing at the top's ports, runs/mutants.rst); the slack after global routing against extraction at both
levels; the top's layer RC against OpenRCX (one set-up value per layer serves both levels' densities, and
TopMetal1's resistance is low); the top's stage margins. Not yet done: the top's ECO, sign-off and scan shift on
the RTL with the beam pipe's bypass (run top-route-8b); a `make signoff` from an empty build/ that runs whole in
one session; release 1.0. The top's DRC with the kit's extra rules has been tried once (runs/signoff.rst). The
top's global routes carry overflow that each incremental reroute allows, which is where the detours of
top-route-8b came from; the port-net guides and the antenna repair's recovery after GRT-0232 answer its effects,
not that cause.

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
same machine, and 17 min 1 s at 4e7d3c0 on an otherwise idle machine (ci-trial-12); before the change, 21 min
39 s at ff291dd on an idle machine (ci-trial-7).

Stage times measured in this project's runs, each on this machine at 8 threads: the partition to GDS 115 minutes
(part-route-5), its sign-off 55 minutes (part-signoff-6); the top from synthesis to its detailed route 71
minutes, the antenna step 8, the two ECO rounds 45 and the port fix 10 (top-route-7), its sign-off 32 minutes;
the top's scan shift 20 minutes, flat timing 7, `make handoff` under 2. Added up with the partition's sign-off
beside the top's build, as scripts/signoff_all.sh runs them, that is about 5 h 30 min; no `make signoff` from an
empty build/ has yet run whole, and the top's antenna step, ECO and port fix ran by hand in copies of its work
folder with the Makefile's commands.

Build output goes to build/, which you can make a link to a folder of your choice. Each flow stage depends on a
stamp in build/stamps/ that holds a hash of its committed inputs, so a stage is redone when their content
changes, not their dates; `make -n TARGET STAMP_CHECK=` shows what a target would rebuild.
