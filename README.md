# Dungarvan-NPRACH

Dungarvan-NPRACH is the NB-IoT random-access preamble detector of the satellite base-station chip, on IHP
SG13G2 at 103 MHz. Four identical partitions (`nprach_part`, each with three 1024x64 and two 256x64 SRAMs)
each store an occasion of up to 128 repetitions of one 12-subcarrier hop set, estimate the residual Doppler of
its 12 candidate preambles, fold them onto a delay and frequency grid and report the peaks. The top
(`nprach_top`) holds ingress, the hopping-pattern generator, the noise-floor estimator, the report merge, the
register port and a 261-bit beam bus that passes through on its own clock.

![routed top](runs/nprach_top_routed.png)

The routed top of main (run signoff-pins-1), drawn from its final GDS with the partitions' layouts merged (the
yellow blocks are the partitions' 20 SRAMs): four mirrored copies of the partition around a 302.40 um spine in a
die of 3854.88 x 2570.40 um. The partition's own picture is runs/nprach_part_routed.png (same run).

**Main is release 1.4 with antenna diodes at both levels and at the top's inputs. Both levels give `SIGNOFF
PASS` under the release bars from one `make signoff`, but the make exits 1 on one of the project's own checks.**
The partition puts a diode beside each input pin, beside each gate that an input drives, and beside each SRAM
input with a driver other than a tie cell (doc/floorplan.rst, "Antenna diodes"). The top puts one under each
Metal2 input pin of the partitions and, since its own abstract carries no antenna values either, one beside each
of its input pins below TopMetal1 and beside each gate behind them (doc/floorplan_top.rst, "Pins"; integration
notes). Its finish also re-drives the next stage of a buffer that makes a failing path run out and back. A strict
copy of the kit's antenna deck, which counts a diffusion only once its metal joins the gate, checks both levels'
GDS with the metal and gates inside the partitions and SRAMs (`make antenna-strict-part`, `make
antenna-strict-top`), and again with 300 um of wire on each of the top's input pins below TopMetal1, on the pin's
own layer (`make antenna-pins-top`). The sign-off tool's antenna check does not see the gates behind a block's
pins, and the kit's deck counts a diffusion that only a higher metal joins.

Run signoff-pins-1 is `make signoff` at commit 6067531 from an empty build/ (3 h 32 min, runs/signoff.rst):

- The partition gives `SIGNOFF PASS` in its sign-off and release runs: setup +0.167 ns, hold +0.083 ns, 27 of 30
  mutants and 14 of 20 in control. Its layout is run signoff-antenna-2's, file for file. Its own checks pass, its
  layer RC miss standing in signoff/pending.
- The top gives `SIGNOFF PASS` in its sign-off and release runs: setup +0.054 ns, hold +0.061 ns, 26 of 30 mutants
  and 16 of 20 in control.
- The strict antenna check passes at both levels, and so does the pin antenna check: three cell inputs between
  200 and 220 at the top, a ratio that may stand on this deck, and none above. On main's layout before the top's
  input diodes (run antenna-pins-1) the pin check found 524 gates over 220 behind the west inputs, worst 742.4.
- Flat timing passes (func slow +0.029 ns, fast hold +0.061 ns), as do scan shift, four-state reset simulation,
  the IR split and the floorplan checks.
- The make exits 1 on the top's stage margins (placement to tree 0.284 ns against 0.10 ns, global to detailed
  route 0.338 ns against 0.20 ns). These, the layer RC at both levels and the global-route slack miss and stand
  in signoff/pending with their figures.

**Release 1.4 is commit e2ae4ac. It is not signed off.** Both levels give `SIGNOFF PASS` in their sign-off
runs and under the release bars (`signoff run ... --release`), and flat timing passes, but `make signoff` (run
signoff-release-5) exits 1 on one of the project's own checks at the top: the step from global to detailed
routing loses 0.263 ns against its margin of 0.20 ns. The make ran in a second checkout whose build/ held the
partition and the top up to its final stage (trial top-rc-2), so no make from an empty build/ was run for
release 1.4 (runs/signoff.rst). Its partitions have no antenna diodes, and its merged GDS was not put to the
strict antenna check (above).

Release 1.4 differs from release 1.3 (commit 9de74d2, run signoff-release-4) in the top's RTL, where two defects
are mended, each with a test in the top's bench that fails on release 1.3's RTL (runs/bench.rst, run
rtl-mend-2): a start beat that waited for a new hopping table while another occasion was in capture stopped the
ingress link for good, and a write of GAP as group 255 of a 128-repetition occasion ended could drop 64 symbol
groups. In the flow, the top has a layer RC of its own (flow/nprach_top/setRC.tcl, in build/platform_top), taken
from OpenRCX's fits on two routed tops, and the flow repairs the scan inputs into the partitions against a budget
0.6 ns longer than sign-off's, which closed the flat-timing miss of release 1.3. The partition's layout, netlist
and database are release 1.2's, file for file. Releases 1.0 to 1.2 (commits 3264879, 9ceb5ae and d58eca7, runs
signoff-release-1 to -3) each ran `make signoff` from a clean checkout with an empty build/ and built the same
layouts; the partition was first built by `make part-gds` at commit 44985b3 and their top through commits
3b8372d to e70d246 (runs/part_route.rst, runs/top_route.rst). No ECO script or patch became unneeded with the new
layout: every one runs in the flow, and eco_setup.tcl found nothing to buffer on it. On main's layout
(signoff-pins-1) eco_ports.tcl found no far port buffer and eco_drive.tcl no driver over the limits, as on
top-eco-antenna-1's; both stay in the finish, which they leave unchanged, since taking them out would change the
finish's inputs and call for another `make signoff`.

## Targets and results

All figures are main's, from run signoff-pins-1 (`make signoff` at commit 6067531 from an empty build/), unless
the row names another run. Release 1.4's are in runs/signoff.rst.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 103 MHz (9.708 ns) | both levels built and timed at 9.708 ns | signoff-pins-1 |
| setup at sign-off, slow corner, max RC | no negative slack | partition +0.167 ns; top +0.054 ns (release 1.4: +0.201 and +0.190 ns) | signoff-pins-1 |
| hold at sign-off, every corner | no negative slack | partition +0.083 ns; top +0.061 ns | signoff-pins-1 |
| flat timing across the hierarchy | no negative slack | setup +0.029 ns (func, slow), hold +0.061 ns (func, fast), every mode and corner passes; port budgets measured on the top's own registers as at sign-off | signoff-pins-1 (make flat-timing) |
| report latency, 128 repetitions | at most 80,000 cycles | 43,865 cycles at the top's ports; 43,854 at the partition's pins | sign-off bench of each level |
| die outline | rectangle 1.5 to 1, long side west to east | 3854.88 x 2570.40 um, 1.4997 to 1 (goal passes) | signoff-pins-1 |
| partition outline | on the 0.48 by 3.78 um grid | 1907.52 x 1134.00 um (2.163 mm2, the locked goal) | signoff-pins-1 |
| plain channels | at most 40 um | 39.84 um | top-route-7 (same floorplan in releases 1.0 to 1.4 and main) |
| partition size | 16,000 cells planned, limits' ceiling 32,000 | 38,997 cells after synthesis (size check passes at 1.5 times) | signoff-pins-1 |
| top utilization | 48% at the top (floorplan) | 48.5% | floorplan-check-top in signoff-pins-1 |
| coverage | 90% of lines and branches | top 99.3% and 98.6%; the partition's own bench 98.9% and 98.5% | signoff-pins-1 |
| mutants, release bars | 85% of 30 (26), 70% of 20 in control | partition 27 of 30 and 14 of 20; top 26 of 30 and 16 of 20; all pass | signoff-pins-1 (`--release`) |
| static IR drop 3% per rail (2% partition, 1% top) | | the sign-off tool's ir check passes at both levels; own split: partition 0.218%, top 0.550% | signoff-pins-1 (make ir-split) |
| DRC and LVS | clean | both levels clean; the partition with the kit's extra rules, the top with the partition as a black box and without the extra rules | signoff-pins-1; the top's DRC with the extra rules passed on release 1.0's top (top-drc-extra-2) and was not run since |
| antennas | ratio 200 | the sign-off tool's check passes at both levels; the strict deck (`make antenna-strict-part`, `antenna-strict-top`): partition worst 201.5, top three cell inputs from 200.8 to 205.4, none over the 220 that may stand; the pin check with 300 um of wire on each of the top's 349 input pins below TopMetal1 (`make antenna-pins-top`): the same three, none over 220, where main's layout before the top's input diodes gave 524 gates over 220, worst 742.4 (antenna-pins-1) | signoff-pins-1 |
| layer RC within 5% of OpenRCX | | **misses** at both levels: partition 7.3% (Metal4 C, 74 nets; release 1.4: 4.4%); top 130.7% on its own set-up (TopMetal1 R from a fit of 0.0036 +- 0.0016 ohm/um; before the top's input diodes 68.1%; release 1.4: 10.1%); pending | signoff-pins-1 (make flow-figures, flow-figures-top) |
| global-route slack within 0.3 ns of extracted, 500 worst endpoints | | **misses**: partition worst 0.842 ns (122 beyond), top 0.439 ns (46 beyond); pending | signoff-pins-1 |
| stage margins | no stage loses more than its margin | partition meets (losses -0.118, 0.262 and -0.240 ns against 0.10, 0.30 and 0.10); top **misses** placement to tree, 0.284 ns against 0.10, and global to detailed route, 0.338 ns against 0.20 (the others -0.222 and -0.151 ns against 0.15 and 0; pending) | signoff-pins-1 |
| scan shift through every chain | | all 21 chains of the top (16 through the partitions) pass | signoff-pins-1 (make scan-shift-top) |

Figures come from the runs in runs/, each with a record (runs/README.rst lists them). runs/signoff.csv holds the
recorded sign-off figures of both levels, as main's sign-off runs wrote them (`--record`, run signoff-pins-1).
Against release 1.4 the partition's cell area grew from 635,519 to 639,340 um2 and its wire length from 2.340 to
2.349 m with the diodes, and the top's cell area from 649,749 to 654,873 um2 (651,787 um2 before the diodes at its
inputs, top-eco-antenna-1); power moved by under 0.3 mW at each level.
Against release 1.0 the partition's report latency is now taken at its pins and its power comes from its own bench's workload
(45.1 mW against 32.6 mW), and the top, which counts each partition copy with that power, moved from 183.6 to
233.9 mW; neither figure has a target (runs/signoff.rst).

## What is closed and what is open

Closed: specification and interface (doc/), the bit-exact reference model and its cases, the RTL of both levels
(frozen; the changes after the freeze are in doc/specification.rst or in the commits that mend defects, each with
its test), the testbenches (twelve runs at the top, and the partition's own bench of twelve runs at its pins), the
four-state reset simulation, constraints by mode, the technology set-up with the kit's corner RC, both levels
routed to GDS and passing the sign-off tool under the release bars, the project's flat timing, scan shift,
floorplan, IR split and formal checks, which pass on the final layouts, the hand-off views (doc/integration.rst),
and releases 1.0 to 1.4.

Open, each in signoff/pending with its figure: the top's stage margins from placement to the tree (0.284 ns against 0.10 ns) and from global to detailed
routing (0.338 ns against 0.20 ns; in release 1.4 0.263 ns after three attempts, the worst path moving between
the report merge's enable tree and the noise estimator's adders from build to build, runs/top_route.rst); the
slack after global routing against extraction at both levels (the global-route estimate joins every pin to its
gcell's centre, which loads short nets with up to 2.8 times their extracted capacitance; three corrected
estimates tried in scratch came no closer than 0.49 ns at the partition, runs/flow_figures.rst; main reads
0.842 ns at the partition and 0.439 ns at the top); the layer RC against OpenRCX at both levels (the
partition's Metal4, 74 nets, 7.3%; the top 130.7% on its own set-up, whose least-squares fit moves with each
layout (TopMetal1 R from a fit of 0.0036 +- 0.0016 ohm/um on 129 nets) and has via terms that OpenROAD cannot
take; 68.1% before the top's input diodes; release 1.4's top 10.1%). For the last, diagnosis rc-diag-1 found that the figure's unweighted fit follows the
top's hundred long port wires across the channel and moves by 8% between two layouts of the same top; a fit
weighted by the inverse of each net's length is stable, and one set of values on it serves both levels within
3.3%. Trial rc-trial-1 (branch rc-trial, not in main) built both levels from a clean make with that set and that
figure: the layer RC is met at both levels (top 3.3%), but the top fails sign-off setup by 0.456 ns on the
``rpt_ready`` enable tree to the report registers, and the partition's clock-tree step loses more than its margin
(runs/flow_figures.rst). A placement region that keeps the noise estimator together was not tried.

Candidate 1.2 (branch cand-1.2, not merged) adds to that set a fence for the report registers with the report
pins in the middle of the south edge, a step after the partition's tree that brings its port registers towards
the mean clock arrival, scan chains that start and end on the plain clock, repeaters to the top's far clock
registers, Metal4 capacitance at 0.138 fF/um, and a global-route step that survives an antenna repair ending with
no routes (runs/top_place.rst: rc-trial-2, clock-diag-1, rc-trial-3). Its clean `make signoff` (run rc-trial-4,
2 h 48 min, runs/signoff.rst) gives the same sign-off standing as release 1.1: the partition passes its sign-off
and release runs, and the top is open on the mutant bar alone, with setup +0.211 ns (release 1.1: +0.103 ns). But
the project's own figures are worse: the layer RC misses at both levels on Metal4 (partition 5.9%, top 12.0%), a
layer with under a hundred nets whose fitted value moved by 5 to 12% between two layouts of one set-up, and the
stage margins, met in release 1.1, are missed at both levels (the partition's tree-to-global-route step by the
global-route estimate's known pessimism, the top's first three steps with positive slack throughout). So the
candidate was not merged, and its misses stand in its own signoff/pending.

Branch cand-views writes the partition's slow and fast views from its extraction scaled by the set-up's corner
ratios, where release 1.1's views read the nominal extraction at every corner (probe views-corner-1). Its
`make signoff` (run views-trial-1, on a copy of release 1.1's build/, so the partition was reused) gives the same
sign-off standing with more margin at the top: setup +0.125 ns at sign-off, and flat timing +0.143 ns setup and
+0.062 ns hold. But the top misses two stage margins that release 1.1 meets, and its layer RC misses by 26.7%, so
the branch is not merged (runs/signoff.rst, runs/flat_timing.rst). Its first start stopped at the top's global
route on a latent fault of release 1.1's flow, an antenna repair that ends with no global routes. The fix is now in
main and in release 1.2. It acts only when the repair leaves no routes, which release 1.1's inputs do not meet,
and release 1.2's make built release 1.1's layouts again, file for file (signoff-release-3).

The kit's extra DRC rules at the top, which the top's configuration leaves out as the release bars do above
10,000 cells, passed in a sign-off drc run of their own on the top's layout with the partition as a black box
(top-drc-extra-2 on release 1.0, whose layout release 1.1 builds again, 2 h 4 min, runs/signoff.rst).

A trial after release 1.0 (top-route-9, not committed) moved two port pins of each edge out of the gcell column
that a partition half covers: the top's global route then ends without overflow and its detailed route
converges in six iterations. Its two stage misses came from the stage figure's script, which took the port
budgets' reference register before any wire load, and from one long branch of the ``rpt_ready`` enable tree
(diagnosis top-diag-9, runs/top_route.rst); the script is fixed in release 1.1.

Weaknesses found and not yet fixed: neither level's abstract carries antenna values, so a parent's antenna
repair does not see the gates behind the block's pins, and only the project's strict and pin antenna checks on
the merged GDS show them; the partition's inputs are guarded for nprach_top's route alone, since with 300 um of
wire on each of its pins the pin antenna check finds 22 transistor gates over 220 (worst 615.6, behind ten Metal2
inputs and scan_en, whose diode inside joins above Metal4; probe part-pins-1); the top's diodes under the
partitions' Metal2 input pins protect those gates only where the router joins them below Metal3, which nothing
enforces, and the partitions' clock pins get none at the top; the top's 54 inputs on TopMetal1 get no stub in the pin
check, and clk and reg_clk no diode, which holds only while the chip joins its driver to their wire by TopMetal1; the north and south inputs below TopMetal1 keep the diode
that placement put beside the gate nearest the pin, and a gate that a later step adds to such a net gets none of
its own (the pin check passes them on main's layout); the partition's tie-driven SRAM inputs (908) get no diode; the finish's detour rule looks only at
a buffer with a gate before it on the path, so a buffer right after the startpoint is not looked at; the partition's timing views carry scalar setup and hold constraints taken at
an ideal input slew, so the top's sign-off reads a partition input better in setup than flat timing does (release
1.3's flat miss was on such an input, and the flow now repairs the partitions' scan inputs with 0.6 ns to spare); the top's global routes could carry overflow that each incremental reroute
allows (cause: two port pins of each edge in a gcell column that a partition half covers, grt-diag-3; fixed in
trial top-route-9 only; release 1.4's global route ended without overflow); OpenRCX extracts seven of release 1.2's 1.1 to 1.2 mm channel pin wires with almost none
of their resistance (up to 499 ohm missing), in the sign-off tool's parasitics too, and the cause was not traced
(rc-diag-1, rc-diag-2; the tops of releases 1.3 and 1.4 were not read for it); the partition's slow and fast views are written
from its nominal extraction (probe views-corner-1; fixed on branch cand-views only); after a write of CELL_ID the new
hopping table takes over only at a cycle in which no partition is in an occasion, so while occasions of different
hop sets overlap without a break the occasions go on reading the old table (integration notes, "Known limits";
the bench does not observe the take-over while occasions overlap); csr_front's core_up falls asynchronously with the core reset and feeds the request and acknowledge
registers, so a core reset that begins within a register's setup window of a reg_clk edge can leave csr_ack
metastable for that cycle (done follows csr_ack, so the front end and the master agree once it resolves; found by
reasoning, not simulated); the sign-off tool's `patience` does not raise the CPU limit of its mutant proofs,
contrary to its help (mut8-spread-1; no pending row rests on it now).

## Use

The project needs the machine's `signoff` command (the sign-off tool), OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys, Verilator, Icarus Verilog, OpenROAD, KLayout, ImageMagick (`convert`, for the layout pictures), Python 3
with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, model, the antenna checks on their five small layouts, testbench, coverage, four-state simulation, random starts and mutants at both levels, the partition flow through placement with its checks, the top through placement, and the early sign-off runs |
| `make signoff` | scripts/signoff_all.sh: builds the partition, runs its sign-off (`--record`), own checks and release run (`--release`, in build/signoff_release/) beside the top's build, then the top's sign-off beside the strict and pin antenna checks of its merged GDS, its release run beside its own checks, and the hand-off views, with each stage's time in build/signoff_logs/times.txt; it exits 1 while a release run fails |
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
| `make antenna-strict-part`, `make antenna-strict-top` | the kit's antenna deck from a run-time copy that counts a diffusion only once its metal joins the gate, on each level's GDS (the top's merged), with every gate over 200 in build/antenna_strict/LEVEL/summary.txt; it fails over 220 |
| `make antenna-pins-top` | the pin antenna check: that check on a copy of the top's merged GDS in which each input pin below TopMetal1 carries 300 um of wire on its own layer (scripts/antenna_pins.sh), so that it fails on a gate behind a pin with no diffusion joined at or below the pin's layer; report in build/antenna_pins/nprach_top/strict/summary.txt |
| `make antenna-strict-cases` | both checks on five small layouts (tests/antenna/make_cases.py): the strict check must fail on two, pass on one and pass both pin layouts as they stand; the pin check must fail on one of these and pass the other |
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
(ci-trial-16), 8 min 49 s at 1228724 on the same machine with nothing else running (ci-trial-17), and 10 min
21 s at 5b4bc49 beside a top build (ci-trial-18, with the partition's own bench) and 10 min 9 s at 889eda9 on an
otherwise idle machine (ci-trial-19), 21 min 52 s at 8f421a9 on branch cand-1.2 at low priority beside that branch's
make signoff (ci-trial-20), 10 min 6 s at 564e054 on an otherwise idle machine (ci-trial-21), 9 min 48 s at
9a1edf4 idle (ci-trial-22), 23 min 43 s at aed8a6e at nice 10 beside release 1.2's partition build
(ci-trial-23), 9 min 28 s at 0aca722 idle (ci-trial-24), 11 min 12 s at d2b722e on a replaced machine
beside a partition build (ci-trial-25), 8 min 22 s at 65a9ae4 idle (ci-trial-26), and 8 min 38 s at 732bc05
idle (ci-trial-27), and 29 min 30 s at eadcefc at nice 10 beside release 1.3's partition sign-off and top build
(ci-trial-28), and 9 min 48 s at 9052a76 idle (ci-trial-29), and 13 min 4 s at 82f0f5f beside the top's ECO
rounds (ci-trial-31), and 12 min 49 s at 5c04af0 (release 1.4's records) idle (ci-trial-32), and 13 min 17 s at 01e189d (main with
the antenna diodes) idle (ci-trial-33);
before the change, 21 min 39 s at ff291dd on an idle machine (ci-trial-7).

Stage times of `make signoff` from a clean checkout with an empty build/ (run signoff-release-1, commit 3264879,
on the machine then in use, with nothing else running; detailed-routing stages at 14 threads and the rest at 8): the
partition to GDS 53 minutes, its sign-off 33, own checks 3 and release run 14 beside the top's build, the top to
GDS 76 minutes, its sign-off 16, then its release run (17) beside its own checks (18) and the hand-off (1): 2 h
43 min in all. Release 1.1's make (signoff-release-2) took 2 h 55 min beside another build, and release 1.2's
(signoff-release-3) 2 h 54 min beside a CI run and a mutant run; both built release 1.0's databases. The same
make of release 1.2's inputs on a replaced machine took 2 h 47 min (signoff-repro-1). Release 1.3's second make
(signoff-release-4), in a build/ that held the partition and the top up to its final stage, took 1 h 25 min, and
release 1.4's (signoff-release-5), in such a build/ of a second checkout, 1 h 40 min. Main's flow at commit
bbb887e from an empty build/ (signoff-antenna-2, on this machine): the partition to GDS 58 minutes, its sign-off
48, own checks 20 and release run 16 beside the top's build, the top to GDS 84 minutes, then its sign-off (25)
beside the strict antenna check of the merged GDS (47), and its release run (27) beside its own checks (34); its
hand-off stage was stopped (runs/signoff.rst). At commit 187d715 on an
earlier machine it took 4 h 56 min to both verdicts (signoff-trial-1). runs/signoff.rst gives each run's stage times and the final files' hashes.

Build output goes to build/, which you can make a link to a folder of your choice. Each flow stage depends on a
stamp in build/stamps/ that holds a hash of its committed inputs, so a stage is redone when their content
changes, not their dates; `make -n TARGET STAMP_CHECK=` shows what a target would rebuild.
