Sign-off runs
=============

Every check of ``signoff run`` ran on the partition's GDS three times: on run part-route-2, on run part-route-3
after its first timing ECO, and on run part-eco-3, the second round of the ECO of commit c6dab1f (see
runs/part_route.rst). The last was started with ``--record`` and wrote the partition's rows of
runs/signoff.csv. The top's runs follow at the end. Each failure stands in signoff/pending with its figure.

Candidate 1.2's make signoff (run rc-trial-4, not released)
-----------------------------------------------------------

Candidate 1.2 is branch cand-1.2; it is not merged and no release stands on it. Against release 1.1 it changes the technology
set-up's layer RC (one set on a fit weighted by 1/length, Metal4 C 0.138 fF/um, TopMetal1 values, placement
estimate 0.1820 fF/um), the top's report pins (the middle of the south edge) and a fence for its report
registers, the partition's port balance after the tree and its scan chains' ends (flip-flops on the plain clock
that drive no SRAM), repeaters to the top's far clock registers, and the top's global-route step after an antenna
repair that leaves no routes (runs/top_place.rst: rc-trial-2, clock-diag-1, rc-trial-3). The RTL is unchanged.

``make signoff`` ran from a clean clone beside the lock with an empty build/ and an empty HOME, from 16:12 on
2026-12-24, at commit e30e96e. At 16:50, before the top's flow started, the clone was moved on to commit a5fa6b2,
which changes flow/nprach_top/global_route.tcl alone, so the partition was built from the same inputs as at
a5fa6b2 and the top from a5fa6b2. A make ci ran beside it from 16:53 to 17:15 (ci-trial-20). Each stage's time
is from build/signoff_logs/times.txt:

=====================  ========  ===============================================================================
stage                  time      result
=====================  ========  ===============================================================================
part-gds               3,269 s   synthesis to GDS; ``FLW-0997 port balance: 1 delay buffers taken out``
signoff-part           2,348 s   beside the top's build: ``SIGNOFF PASS nprach_part: 29 passed; not applicable:
                                 frozen, rebuilt, levels, faults, record``; setup +0.195422 ns, hold
                                 +0.064231 ns; port skew 0.36558 ns (at most 0.5, 219 port registers); mutants
                                 27 of 30 (4 proved equivalent), control 14 of 20
own-checks-part        171 s     exit status 2: floorplan check, scan shift and IR split (0.220%) pass; flow
                                 figures stop on ``layer rc: FAIL, missed with no row in signoff/pending``
                                 (Metal4 C 1.059)
signoff-release-part   776 s     ``SIGNOFF PASS nprach_part: 30 passed; not applicable: frozen, rebuilt, levels,
                                 faults``
top-gds                4,744 s   views, synthesis to GDS, both ECO rounds, port and drive steps; the antenna
                                 repair on the global routes ended with routes (no FLW-1004)
signoff-top            963 s     ``SIGNOFF OPEN nprach_top (not signed off): 29 passed; open: mutants; not
                                 applicable: frozen, rebuilt, faults, record``; setup +0.210767 ns, hold
                                 +0.060332 ns, clock slew 88.764 ps, levels passes on the partition's run
signoff-release-top    1,004 s   ``SIGNOFF FAIL nprach_top (not signed off): 30 passed; failed: mutants; not
                                 applicable: frozen, rebuilt, faults``; ``80 % (at least 85), 24 of 30 caught
                                 (1 others proved equivalent)``
own-checks-top         1,036 s   exit status 2: floorplan check, four-state simulation, scan shift (21 chains),
                                 IR split (top 0.550%), flat timing (func setup +0.195 ns slow, hold +0.030 ns
                                 fast) pass; flow figures stop on ``layer rc: FAIL, missed with no row in
                                 signoff/pending`` (Metal4 C 1.120)
handoff                56 s      exit status 2: ``stage slack: cannot read .../nprach_top/3_place.endpoints``,
                                 since the top's flow figures had stopped before the stage table
total                  10,068 s  2 h 48 min, beside a make ci for 22 minutes
=====================  ========  ===============================================================================

After the make, the misses were written into signoff/pending with their figures (layer_rc_part, layer_rc_top,
stage_margins_part, stage_margins_top; the stage table can now leave a miss to a row, as the layer RC and the
global-route slack could), and on the same build ``make own-checks-part``, ``make flow-figures-top``, ``make
stage-slack`` and ``make handoff`` were run again from the clone at those commits. They end with exit status 0:
each figure either meets or stands in a row (runs/flow_figures.rst). The release runs and the sign-off runs were
not repeated; they read none of these rows but the top's mutants.

The candidate's partition passes its sign-off run and the release bars, and its top stays open on the mutant bar
alone with the same six survivors (runs/mutants.rst): the same sign-off standing as release 1.1. The top's setup
rose from +0.103 to +0.211 ns and the partition's port skew fell from 0.424 to 0.366 ns; the power figures moved
with the layouts (partition 45.62 mW, top 235.87 mW). But the project's own figures are worse than release 1.1's:
the top's layer RC misses at 12.0% (15.0% in release 1.1) and the partition's now misses too (5.9%, against
4.4%), both on Metal4, whose few nets give a fitted value that moves by 5 to 12% between layouts; and the stage
margins, which release 1.1 met at both levels, are missed at the partition's tree-to-global-route step (0.583
against 0.30 ns) and at three steps of the top. The candidate was therefore not merged, and release 1.1 stays
the project's release. Its sign-off runs wrote the clone's runs/signoff.csv; main's file keeps release 1.1's
figures.

SHA-256 of the final files (the first 16 digits):

===============================  ==================  ==================
file                             partition           top
===============================  ==================  ==================
6_final.odb                      2d291454518645d7    0d208dd69cd4602e
6_final.v                        e89bc29ea4fdd6dc    e6b0886539fdcf36
6_final.gds                      e19868e0d2e0476d    f65d93ae9be430fc
===============================  ==================  ==================

Release 1.1 (run signoff-release-2)
-----------------------------------

Release 1.1 is commit 9ceb5ae (tag release-1.1). It differs from release 1.0 in the partition's design bench,
which is now its own bench at its pins (runs/bench.rst, run part-bench-8), in the test cases that the model
writes for it, and in the stage figures' script, which reads the SDC after the parasitics (run figures-sdc-1).
No input of either layout changed. ``make signoff`` ran from a clean clone beside the lock with an empty build/
and an empty HOME, from 03:33 on 2026-12-24. From 04:14 a second make of another commit ran on the same machine
at a lower priority (trial rc-trial-1), so the times below are longer than an idle machine would give:

=====================  ========  ===============================================================================
stage                  time      result
=====================  ========  ===============================================================================
part-gds               2,877 s   synthesis to GDS
signoff-part           2,291 s   beside the top's build: ``SIGNOFF PASS nprach_part: 29 passed; not applicable:
                                 frozen, rebuilt, levels, faults, record``; setup +0.20105 ns, hold
                                 +0.080722 ns; mutants 27 of 30 (4 proved equivalent), control 14 of 20
own-checks-part        235 s     floorplan check, scan shift (3,476 flip-flops), IR split (0.218%), flow
                                 figures: layer RC within 4.4%, stage losses -0.118, 0.262 and -0.207 ns (met),
                                 global-route slack 0.879 ns (pending)
signoff-release-part   887 s     ``SIGNOFF PASS nprach_part: 30 passed; not applicable: frozen, rebuilt, levels,
                                 faults``
top-gds                5,505 s   views, synthesis to GDS, both ECO rounds, port and drive steps
signoff-top            1,059 s   ``SIGNOFF OPEN nprach_top (not signed off): 29 passed; open: mutants; not
                                 applicable: frozen, rebuilt, faults, record``; setup +0.10293 ns, hold
                                 +0.060375 ns; levels passes on the partition's new run
signoff-release-top    981 s     ``SIGNOFF FAIL nprach_top (not signed off): 30 passed; failed: mutants; not
                                 applicable: frozen, rebuilt, faults``; ``80 % (at least 85), 24 of 30 caught
                                 (1 others proved equivalent)``
own-checks-top         1,020 s   floorplan check, four-state simulation, scan shift (19,389 flip-flops on 21
                                 chains), IR split (top 0.565%), flat timing (setup +0.085 ns, hold +0.022 ns),
                                 flow figures: layer RC 15.0% (pending), global-route slack 0.922 ns on 13
                                 endpoints (pending), stage losses 0.062, -0.100, 0.140 and -0.014 ns (met)
handoff                59 s      views of both levels in build/handoff (doc/integration.rst)
total                  10,520 s  2 h 55 min; every stage ended with exit status 0 but the top's release run
=====================  ========  ===============================================================================

The partition is signed off: it passes both its sign-off run and the release bars. The top stays open on the
mutant bar alone, as in release 1.0. The databases and netlists are the same files as release 1.0's (the
hashes below), and the GDS files differ only in their date records (compared with the date fields of
BGNLIB and BGNSTR set to zero: partition 8885caad86d39fc9, top fe02871eabe17bd5 for both releases).

Two recorded figures moved (runs/signoff.csv). The partition's report latency is now taken at its pins, 43,854
cycles from an occasion's last word to its end-of-occasion report, against 43,865 at the top's ports. Its power
comes from its own bench's workload run, 45.14 mW against 32.55 mW from the top's workload at ``u_part0``,
because that run sends each hop set's words back to back and plays the four occasions one after the other
through one partition. The top counts each partition copy with that run's power, so its figure rose from 183.55
to 233.89 mW. Both are activity figures of compressed workloads and neither has a target. The IR split uses
its own activity and is unchanged.

SHA-256 of the final files (the first 16 digits):

===============================  ==================  ==================
file                             partition           top
===============================  ==================  ==================
6_final.odb                      01d7fc72acc76c16    f088887112b3d692
6_final.v                        a0835add9b005518    e39f8832ba65ada2
6_final.gds                      f46cad820cc8fa02    974cb9cdb8af6f63
===============================  ==================  ==================

Release 1.0 (run signoff-release-1)
-----------------------------------

``make signoff`` ran from a clean clone of commit 3264879 with an empty build/, in a checkout whose sign-off
runs read the locked limits (``PASS lock 2 of 2`` at both levels), from 22:03 on 2026-12-23, on a machine that
had started this session with no build/ at all. Each stage's time is from build/signoff_logs/times.txt:

=====================  ========  ===============================================================================
stage                  time      result
=====================  ========  ===============================================================================
part-gds               3,163 s   synthesis to GDS; the first routing's violations per iteration were 27,619,
                                 16,861, 15,593, 687, 2 and 0, as in part-route-5
signoff-part           1,993 s   beside the top's build: ``SIGNOFF PASS nprach_part: 29 passed; not applicable:
                                 frozen, rebuilt, levels, faults, record``; setup +0.20105 ns, hold
                                 +0.080722 ns, mutants 26 of 30 with the partition bench at its own pins
own-checks-part        188 s     floorplan check, scan shift, IR split (0.218%), flow figures: layer RC within
                                 4.4%, stage margins met, global-route slack 0.879 ns on 102 endpoints (pending)
signoff-release-part   840 s     ``SIGNOFF FAIL nprach_part (not signed off): 29 passed; failed: mutants; not
                                 applicable: frozen, rebuilt, levels, faults``; ``83.333 % (at least 85), 25 of
                                 30 caught (4 others proved equivalent)``
top-gds                4,559 s   views, synthesis to GDS, both ECO rounds, port and drive steps
signoff-top            938 s     ``SIGNOFF OPEN nprach_top (not signed off): 29 passed; open: mutants; not
                                 applicable: frozen, rebuilt, faults, record``; setup +0.10293 ns, hold
                                 +0.060375 ns, mutants 24 of 30 with the same six survivors as top-signoff-8b
signoff-release-top    1,007 s   beside the top's own checks: ``SIGNOFF FAIL nprach_top (not signed off): 30
                                 passed; failed: mutants; not applicable: frozen, rebuilt, faults``; ``80 %
                                 (at least 85), 24 of 30 caught (1 others proved equivalent)``
own-checks-top         1,060 s   floorplan check, four-state simulation, scan shift through all 21 chains, IR
                                 split (top 0.566%), flat timing (setup +0.085 ns, hold +0.022 ns), flow
                                 figures: layer RC 15.0% (pending), global-route slack 0.922 ns on 15
                                 endpoints (pending), stage margins met
handoff                50 s      views of both levels in build/handoff (doc/integration.rst)
total                  9,770 s   2 h 43 min, every stage with exit status 0 but the two release runs
=====================  ========  ===============================================================================

The figures are those of part-route-5, top-route-8b and their sign-off runs to the last digit, and the sign-off
runs wrote runs/signoff.csv (``--record``) without changing it. The databases of those runs were not on this
machine, so the files were not compared byte for byte as in signoff-trial-1; their hashes are below for the next
comparison. The times are about half of signoff-trial-1's
on this machine (part-gds 3,163 s against 5,620 s; detailed routing of the partition 27 min against 58).

The release bars differ from the sign-off runs' in one check at each level. At the partition, only the design's
own bench counts at a release, so mutant 29 (the end-of-capture compare of ``smp_ready``), which the partition
bench at its own pins catches, survives: 25 of 30. At the top the six survivors are those of every run since
top-route-8b (runs/mutants.rst), and a release does not read signoff/pending. Every other check passes at both
levels under the release bars, the kit's extra DRC rules being left out by the tool above 10,000 cells. Release
1.0 therefore stands on commit 3264879 and is not signed off.

The partition's hand-off Liberty was checked for the trap of several corners in one session (the fast view
taking the slow corner's clock-to-output): each corner's view is written in a run of its own
(flow/nprach_top/views.tcl), and the fast view's clock-tree arc and clock-to-output (1.408 ns and 1.599 ns
at the first index) are well below the slow view's (3.213 ns and 3.681 ns).

SHA-256 of the final files (the first 16 digits):

===============================  ==================  ==================
file                             partition           top
===============================  ==================  ==================
6_final.odb                      01d7fc72acc76c16    f088887112b3d692
6_final.v                        a0835add9b005518    e39f8832ba65ada2
6_final.gds                      eb227be3700a710a    9d38a702ecf57770
===============================  ==================  ==================

make signoff from a clean checkout (run signoff-trial-1)
--------------------------------------------------------

``make signoff`` ran from a clean clone of commit 187d715 with an empty build/, in a folder of its own under
/var/cache, from 15:56 on 2026-12-23, while the build of the earlier runs stayed where it was. That commit
runs the stages of the detailed router (routing, the antenna rounds and the ECO rounds) at DRT_CORES = 14
threads and every other stage at the 8 of each config.mk. The clone's parent folder holds no lock, so its
sign-off runs print ``not applicable: lock``; a release run must start from a checkout beside the lock.

Every database that it built is the same file as the signed-off run's: the partition's 2_floorplan.odb to
6_final.odb and 6_final.v of part-route-5, and the top's 1_synth.odb to 6_final.odb and 6_final.v of
top-route-8b, including the drive step that ran by hand before. The GDS files differ only in the date stamps of
their library and cell records (same size, 2,088 differing bytes in the partition's). The detailed router
therefore gives the same result at 14 threads as at 8 here, and each iteration's violation count matched the
old logs (27,619, 16,861, 15,593 and so on in the partition's first route).

================  ===========  =====================================================================
stage             time         notes
================  ===========  =====================================================================
part-gds          5,620 s      detailed routing step 58 min 19 s at 14 threads (82 min 33 s at 8)
signoff-part      4,321 s      beside the top's build; ``SIGNOFF PASS``, setup +0.201 ns, hold
                               +0.081 ns, mutants 26 of 30
own-checks-part   616 s        floorplan check, scan shift, IR split and flow figures, exit status 0
top-gds           10,311 s     views 3.5 min, synthesis to placement 9, tree 1.5, global route 14.5,
                               detailed route 69.5 (89 at 8 threads, beside the partition's sign-off),
                               antenna step 25 (about 60 before), finish 3, ECO rounds 26 and 12,
                               port step 1, drive step with its extraction 7
signoff-top       1,831 s      ``SIGNOFF OPEN nprach_top (not signed off): 29 passed; open: mutants;
                               not applicable: lock, frozen, rebuilt, faults``; setup +0.10293 ns,
                               hold +0.060375 ns, mutants 24 of 30 with the same six survivors
================  ===========  =====================================================================

The two levels to GDS and their sign-off runs took 17,762 s (4 h 56 min) in all, against about 7 h 30 min added
up from the earlier runs at 8 threads. The top's own checks followed. By 21:31 the floorplan check, four-state
simulation, scan shift through every chain, IR split and flat timing had passed, and the flow figures had
printed the layer RC (worst 15.0%, the miss of layer_rc_top); their global-route slack and stage slack, and the
hand-off views, had not run when the session ended and its runs were stopped. So the trial ran whole up to the
top's own checks and has no verdict for the top's flow figures or the hand-off.

Partition
---------

Run part-signoff-7
~~~~~~~~~~~~~~~~~~

``signoff run signoff/nprach_part.toml --record`` on the same layout at commit e70d246, run again because the
partition's run reads the top's RTL for its own bench (nprach_tb through ``dut.u_partK``) and the top's levels
check refused part-signoff-6 after the beam pipe's change (``changed since: rtl/top/beam_pipe.sv,
rtl/top/nprach_top.sv``). It ran beside the top's drive step and flow figures and ended ``SIGNOFF PASS
nprach_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`` with the same figures: setup
+0.201 ns, hold +0.081 ns, mutants pass (both bars), DRC with the kit's extra rules and LVS pass.

Run part-signoff-6
~~~~~~~~~~~~~~~~~~

``signoff run signoff/nprach_part.toml --record`` on part-route-5's layout (unchanged GDS) at commit eccfa8e,
with the partition bench of tb/part_tb.sv as an extra bench, took 3,136 s in its DRC and ended ``SIGNOFF PASS
nprach_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``. Mutants: 26 of 30 over all
modules (86.7%; 4 proved equivalent) and 14 of 20 in control logic (70%); the tool notes that by the design's own
bench alone, which is what binds at a release, the figure is 83.3%. DRC ran 862 KLayout rules, the kit's extra
rules among them, with the kit's SRAMs black-boxed; density was not checked. Setup +0.201 ns, hold +0.081 ns.
This run is the earlier run that the top's sign-off reads for the partition's black box and for levels.

Run part-route-5
~~~~~~~~~~~~~~~~

``make signoff`` (scripts/signoff_all.sh, commit 44985b3) ran every check on run part-route-5 in 3,713 s, beside
the top's build. The verdict was ``SIGNOFF FAIL nprach_part (not signed off): 26 passed; failed: slack,
electrical, record; open: mutants``. Slack and electrical failed only because their pending rows had nothing left
to cover (``fail pending/*: nothing fails under the pending row nprach_part:slack: remove the row``), and record
because hold had moved from the recorded -0.158 ns to +0.081 ns. The two rows were taken out of
signoff/pending, and ``signoff run signoff/nprach_part.toml --only parasitics,slack,electrical,record --record``
then passed slack (39 of 39), electrical (19 of 19) and parasitics, and wrote setup +0.201 ns and hold +0.081 ns
to runs/signoff.csv.

=============  ======================================================================================
check          result on part-route-5
=============  ======================================================================================
drc            pass, 3,700 s; the kit's SRAMs black-boxed; density not checked
lvs            pass, 11 of 11
slack          setup +0.201 ns, hold +0.081 ns (all corners and modes)
electrical     pass (after the stale row was removed)
gatesim        pass, 24 of 24
antenna        pass
routing, ir    pass
mutants        open: 25 of 30 over all modules (83.3%, bar 85%), control bar passed (runs/mutants.rst)
all others     pass, or not applicable (rebuilt, frozen, levels, faults)
=============  ======================================================================================

The corners check notes how sign-off derives its corners: ``IHP_rcx_patterns.rules is nominal only: max and min
RC are its capacitance times 1.12 and 0.88``.

=============  ==========================================  ==============================================
check          part-route-2                                part-route-3 with the ECO
=============  ==========================================  ==============================================
lock, design   pass                                        pass
size           pass (39,035 cells)                         pass
structure      fail: det_data[61:60] constant, not listed  pass (listed under [[allow]])
crossings      fail: reset synchronizer not listed         pass (listed under [[crossing]])
bench          pass (15 runs)                              pass
coverage       pass (98.9% lines, 98.5% branches)          pass
equiv, rtl     pass                                        pass
gatesim        pass                                        pass
placement      pass                                        pass
macros, grid   pass                                        pass
antenna        pass                                        fail: 5 nets over the ratio of 200 (up to 309)
routing        pass                                        fail: 9,416 Min Area markers on Metal2 to
                                                           Metal4 and 4 Metal2 spacing markers
parasitics     pass                                        pass
corners        pass                                        pass
slack          fail: setup -0.807 ns (93 endpoints),       fail: setup -0.213 ns (6 endpoints), hold
               hold -0.006 ns (2 endpoints)                -0.123 ns (1 endpoint)
electrical     fail: slew on 7 pins, capacitance on 5,     fail: capacitance on 2 pins (313.5 fF against
               scan_in[1] and scan_in[2] unbuffered        300 fF)
clocks         fail: port skew 0.539 ns (bar 0.5)          pass
sdc,           pass                                        pass
constrained,
exceptions
power          pass (32.4 mW)                              pass
ir             pass (0.213%)                               pass
drc            pass                                        fail: 39,008 minimum-area markers (M2.d,
                                                           M3.d, M4.d), 3 M2.a and 5 M2.b
lvs            pass                                        pass
mutants        open: 25 of 30 (83%, bar 85%)               open: 25 of 30 (83%, bar 85%)
record         error: no runs/signoff.csv                  not compared: 14 figures written to
                                                           runs/signoff.csv
=============  ==========================================  ==============================================

Run part-route-2 missed setup by 0.81 ns on the paths out of G1's read registers into lane 1's fold. Those
registers carried the 0.8 ns SRAM skew, and each was a one-drive flip-flop fixed at the SRAM pin that drove
238 fF into the logic area. Run part-route-3 keeps the read registers off the skew and lets repair size and
buffer the port registers, which took the miss to 0.35 ns on 14 endpoints and cleared the port skew. The ECO
then took it to 0.21 ns on 6 endpoints. It also brought the one hold miss (a storage write-data net that it
rebuffered), the five antenna misses on nets that it rerouted, since it runs no antenna repair, and 9,416 Min
Area markers all over the partition. The same run's layout before the ECO (5_route.odb) passes the routing check
on its own (``signoff run ... --only routing`` on a configuration pointed at that database), so the ECO's
incremental detailed route dropped the min-area patches of wires that it did not otherwise touch. The kit's DRC
deck sees the same damage (32,878 M2.d, 5,010 M3.d and 1,120 M4.d markers), where run part-route-2 was clean. A second ECO
round, with antenna repair after its detailed route, is the next step.

Run part-eco-3
~~~~~~~~~~~~~~

``signoff run signoff/nprach_part.toml -j 6 --record`` on run part-eco-3 took 58 min 27 s. Its verdict was
FAIL, and every failure but one was a pending row that the run no longer needed:

=============  ======================================================================================
check          part-eco-3
=============  ======================================================================================
slack          every item passes: setup +0.154 ns, hold +0.041 ns over both modes and three corners;
               fails only on the stale pending row
antenna        passes; fails only on the stale pending row
routing        passes; fails only on the stale pending row
drc            the deck finds nothing (3 of 4 items); fails only on the stale pending row
electrical     open: hold17333/X drives 310.4 fF against 300 fF in both modes at the slow corner
mutants        open: 25 of 30 (83%, bar 85%), unchanged
the rest       pass: lock, design, size, structure, crossings, bench, coverage, equiv, rtl, gatesim,
               placement, macros, grid, parasitics, corners, clocks, sdc, constrained, exceptions,
               power (32.4 mW), ir, lvs
=============  ======================================================================================

The rows for slack, antenna, routing and drc were taken out of signoff/pending after the run. A run of
``--only routing,antenna,slack`` with the new pending list then gave the result below.


``signoff run signoff/nprach_part.toml -j 4 --only routing,antenna,slack`` (4 min 35 s): routing 6 of 6,
antenna 1 of 1 and slack 39 of 39 items pass. So the partition's open items are the one capacitance miss and the
mutants.

Run part-route-4
~~~~~~~~~~~~~~~~

``signoff run signoff/nprach_part.toml`` on run part-route-4 (the RTL with the clock gates open during reset, the
refitted layer capacitance, two ECO rounds; runs/part_route.rst), without ``--record``, so the partition's rows
of runs/signoff.csv are still those of part-eco-3. It was started with the pending list of part-eco-3.

=============  ======================================================================================
check          part-route-4
=============  ======================================================================================
slack          fail: setup passes at every corner; hold -0.158 ns at slow, -0.145 ns typical and
               -0.135 ns fast on one endpoint (``u_store_write/write_data[16]`` into
               ``u_store1/write_data_q[16]``), in both modes
electrical     open: capacitance over 300 fF on 4 pins at the slow corner, up to 315.8 fF on
               ``u_store_write/write_data[42]``
mutants        open: 24 of 30 (80%, bar 85%; 3 more proved equivalent), control mutants pass
gatesim        pass: 24 of 24, from random starts too
drc            pass: the deck finds nothing (59 min)
record         fail: hold slack and the excepted endpoints moved from part-eco-3's recorded figures (the
               run was not started with ``--record``); see below
the rest       pass: lock, design, size, structure, placement, antenna, grid, bench, crossings, equiv,
               macros, parasitics, corners, coverage, constrained, clocks, exceptions, sdc, routing,
               power, ir, lvs, rtl
=============  ======================================================================================

The hold miss and the capacitance misses sit on the write-data wires from ``u_store_write`` to the SRAM input
registers, as in part-eco-3. signoff/pending now has a slack row for the hold miss and the new figures in its
electrical and mutants rows. The verdict was SIGNOFF FAIL (25 passed; failed: slack, record; open: mutants,
electrical). Power 32.5 mW, setup slack +0.156 ns, 38,997 cells after synthesis. The partition's rows of
runs/signoff.csv were renewed afterwards by ``--only slack,constrained,exceptions,sdc,record --record``.

Top
---

``signoff run signoff/nprach_top.toml -j 8 --record`` ran every check on the GDS of run top-route-4 (the routed
top with the four partitions of run part-eco-3 merged in, no timing ECO), the top's first sign-off run on a
layout. It took 2 h 51 min, most of it in the kit's front-end DRC deck, which runs flat on the merged 9.9 mm2
layout (65 minutes to read its polygons, its rules at about 15 times the partition's pace). Its verdict was
SIGNOFF FAIL, and it wrote the top's rows of runs/signoff.csv. Three of its failures were in the configuration and the constraints, not in the layout; they were mended
after the run, and a second run of those checks alone (``--only structure,crossings,macros,slack,sdc,exceptions,
constrained``, 4 min 4 s) on the same layout shows the result in the last column; sdc, constrained and
exceptions pass there with the new shift-mode exceptions.

=============  ==========================================================  ===============================
check          top-route-4                                                 after the configuration fixes
=============  ==========================================================  ===============================
structure      fail: csr_wdata[15:9] unread, not listed                    pass (listed under [[allow]])
crossings      fail: no [[crossing]] entries (1,332 crossings)             pass (9 of 9 items)
macros         fail: the LEF compared was not the copy the layout was      pass (7 of 7 items)
               made with (its Metal5 obstruction is in the floorplan)
slack          fail: setup -2.078 ns (610 endpoints), recovery -0.453 ns   shift-mode hold now as func;
               (36), hold -0.160 ns at slow (19); shift hold -2.112 ns     setup, recovery and hold as
               across reg_clk and clk, which had no exception in shift     before
electrical     fail: slew on 72 pins (3.50 ns against 2.51), capacitance
               on 281 pins (up to 451 fF)
antenna        fail: 195 nets (ratio up to 383.6 against 200)
clocks         fail: clock slew 304.7 ps against 150 ps at typical on 12
               pins (reg_clk leaf of the csr_rdata registers)
gatesim        fail: 4 of 24 items; every start from random values fails
               (hop set 1 never ready, or the watchdog), starts from all
               ones pass
mutants        open: 24 of 30 (80%, bar 85%), unchanged
routing        pass (router clean)
lvs            error on one item only: the partition's own run is not
               PASS, so nothing shows the macro clean inside; the top
               compared 182,205 instances, 35,045 nets and 786 ports,
               with no open, short or port fault
drc            error: one of the deck runs (extra4) was killed by the
               kernel's out-of-memory killer at about 02:43, at 19.5 GB,
               while the machine also ran the top's ECO and a CI trial;
               the GDS matches the database (2 of 3 items), and there is
               no DRC verdict on the top
levels         fail: the partition's run says FAIL (its stale pending
               rows)
goals          pass
the rest       pass: lock, design, size, bench (17 runs), equiv, rtl,
               placement, grid, parasitics, corners, coverage, sdc,
               constrained, exceptions, power, ir
=============  ==========================================================  ===============================

The setup, slew and capacitance misses sit on the spine's long wires: placement and the tree's repair read them
with the set-up's layer capacitance, which gives Metal5 less than half of OpenRCX's value. The timing ECO on
sign-off's parasitics took setup to -0.09 ns by its own timing, but its detailed route did not converge and was
stopped (run top-eco-1, runs/top_route.rst). The hold misses at the slow corner run from the partitions'
``det_data`` into ``report_merge``; flat timing reads the same paths as met (+0.074 ns, runs/flat_timing.rst).

The gate-level failure is new at this level, since the top had only early runs before. The RTL bench fails the
same way when Verilator starts it from random values (``+verilator+rand+reset+2``: wrong reports in hop sets 2
and 3 of the workload test with seeds 1 to 3; ``+verilator+rand+reset+1``, all ones, passes), while the
partition's own gate-level runs from random starts pass. So some state in the RTL is read before it is set, and
the partition's netlist does not show it; it has not been traced yet.

The cause was traced afterwards (runs/random_start.rst): registers behind the partition's closed clock gates kept
their random values when the partition's reset started low. With the RTL fix in ``part_ctrl``,
``signoff run signoff/nprach_top.toml --only gatesim`` on the same top netlists of run top-route-4 passed all 24
items, from random starts too (2 min 38 s); the partition inside runs from its RTL there. The row
nprach_top:gatesim left signoff/pending.

Top, run top-route-8b
---------------------

Three whole runs of ``signoff run signoff/nprach_top.toml --record`` on top-route-8b (runs/top_route.rst):

1. On the layout of the two ECO rounds and the port step (commit ecbb0c2), beside the top's scan shift:
   ``SIGNOFF FAIL nprach_top (not signed off): 27 passed; failed: electrical, levels; open: mutants``. Electrical:
   five pins of one net of scan_en's tree over the slew limit (3.125 ns against 2.507 ns), which the drive step
   then sized away; levels: the partition's run part-signoff-6 predates the top's RTL change.
2. On the final layout (after the drive step, commit e70d246), after part-signoff-7: ``SIGNOFF FAIL ... 28
   passed; failed: levels``, because levels read part-signoff-6, kept under build/signoff as nprach_part_s6, in
   place of the new run. The top's configuration now names the partition's report (``report`` under its
   ``[[macro]]``), and the old runs were moved out of build/signoff.
3. Run top-signoff-8b, on the same layout at commit a4f3f89, -j 7 beside a CI trial, 2,600 s or so:
   ``SIGNOFF OPEN nprach_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults,
   record``. It wrote the top's rows of runs/signoff.csv.

=============  ======================================================================================
check          result on top-route-8b (run top-signoff-8b)
=============  ======================================================================================
slack          pass, 39 of 39: setup +0.103 ns, hold +0.060 ns
electrical     pass, 19 of 19
clocks         pass, 22 of 22
drc            pass, 3 of 3, partition black-boxed; the kit's extra rules not run; density not checked
lvs            pass, 10 of 10, partition black-boxed
levels         pass (part-signoff-7)
gatesim        pass, 24 of 24
mutants        open: 24 of 30 over all modules (80%), control passes (runs/mutants.rst)
all others     pass, or not applicable
=============  ======================================================================================

Top, run top-route-7
--------------------

Three whole runs of ``signoff run signoff/nprach_top.toml --record`` on top-route-7, each after the partition's
passing run part-signoff-6, which the top reads for the partition's black box and for levels:

1. On ``make top-gds``'s layout (commit a369386, no ECO), 1,828 s: ``SIGNOFF FAIL ... failed: drc, lvs, clocks,
   electrical, levels; open: mutants, antenna, slack``. DRC, LVS, clocks, electrical and levels failed only on
   their stale pending rows (``nothing fails under the pending row ...: remove the row``), which were taken out.
   DRC took about 10 minutes with the partition as a black box (``black boxes, not checked inside: nprach_part
   (passed in .../signoff/nprach_part/report.json)``). Antenna: 191 nets; setup -0.397 ns (3 endpoints); hold
   -0.013 ns at slow (3) and -0.00006 ns at fast (1) (runs/top_route.rst).
2. After the antenna step and two ECO rounds (commit 2a0f74f): stopped after its electrical check had failed on
   four inputs of the reset synchronizers' bypass multiplexers (slew 2.78 ns against 2.51 ns, behind the ECO's
   new port buffer of ``test_mode``) and slack had passed; the port buffer was then taken out (commit 99f17f8).
3. On the final layout, 1,926 s: ``SIGNOFF OPEN nprach_top (not signed off): 29 passed; open: mutants; not
   applicable: frozen, rebuilt, faults, record``. It wrote the top's rows of runs/signoff.csv.

=============  ======================================================================================
check          result on top-route-7 (run 3)
=============  ======================================================================================
slack          pass, 42 of 42: setup +0.172 ns, hold +0.050 ns
electrical     pass, 19 of 19
clocks         pass, 23 of 23; clock slew 136 ps at typ (at most 150); port skew at most 0.29 ns
antenna        pass (the inputs of nprach_part noted as not checked, for want of ANTENNAGATEAREA in its LEF)
drc            pass, 3 of 3, partition black-boxed; the kit's extra rules not run; density not checked
lvs            pass, 10 of 10, partition black-boxed
levels         pass
ir             pass: VDD 0.491%, VSS 0.499% (at most 1%)
gatesim        pass, 24 of 24
mutants        open: 25 of 30 over all modules (83.3%), control passes (runs/mutants.rst)
all others     pass, or not applicable
=============  ======================================================================================

The kit's extra rules at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's configuration leaves the kit's extra rules out (``[decks] extra_rules = false``); in run top-route-4's
sign-off, which read the partitions flat, one of their decks was killed for memory. With the partition as a black
box they were tried once on top-route-7's layout before its ECO (run top-drc-extra-1, a copy of the configuration
with ``extra_rules = true`` under build/, ``--only drc``), started at 00:38 beside the top's ECO. Each deck ran in
its own KLayout process and none needed more than 2.3 GB, so with the partition as a black box the extra rules
fit in memory. Four of the six decks ended: extra1, extra2 and extra3 found nothing (1,242 s, 1,145 s and 1,191 s),
and extra5 found 12 markers of M4.d (minimum Metal4 area 0.144 um2), each a 0.20 x 0.57 um shape at the
partitions' edge facing the spine (y = 1,130.6 to 1,131.2 um and 1,439.2 to 1,439.8 um, three x positions in
each partition, mirrored), which points at the top's wire ends on partition pins; they were not analysed
further. extra0 and extra4 had given no result after over two hours and the run was stopped, so the top's DRC with the
kit's extra rules has no verdict. The main decks (front, back, wells) passed in the same run as in the top's
sign-off.

Run top-drc-extra-2 repeated it on release 1.0's top (signoff-release-1's GDS), with the same copy of the
configuration (``name = "nprach_top"``, ``extra_rules = true``, ``--only drc --out build/signoff_extra/nprach_top``),
started at 00:19 under ``nice -n 19`` beside the release's top sign-off, release run and own checks, then alone.
Each deck runs flat in one thread. extra1, extra2 and extra3 found nothing (557 s, 463 s and 443 s), extra4
found nothing in 5,420 s (``Number of DRC errors for maximum rule set: 0``), and extra5 (296 s) found the same 12
M4.d markers as before. extra0 ended at 02:23 with ``Number of DRC errors for maximum rule set: 0`` after
6,951 s, and no deck needed more than 2.7 GB. The run ended ``PASS drc 3 of 3 items passed, 7457 s`` (``ran 862
KLayout rules``, ``drc_violations`` 0; ``black boxes, not checked inside: nprach_part``; density not checked), so
the sign-off tool counts none of extra5's markers, and the top's DRC with the kit's extra rules passes on release
1.0's layout. The top's configuration still leaves them out, as the release bars do above 10,000 cells, since
they add over two hours to every sign-off run of the top; the row drc_extra_top is out of signoff/pending.

The 12 markers, which the tool does not count, are an effect of the black box. In a scratch reading of the merged GDS (the partition's layout
included; KLayout's Python, Metal4 = 50/0, the script outside the repository), the Metal4 polygon under each of
four markers read (x = 2,796.38, 1,058.3, 1,187.9 and 2,659.58 um) runs from y = 1,130.495 to 1,131.210 um (or
the mirror at 1,439.19 to 1,439.905 um) and covers 0.1459 um2, above the rule's 0.144 um2: 0.145 um of it is the
partition's pin shape inside the partition's outline, which the black box takes away, leaving the top's 0.57 um
pin stub of 0.114 um2. The other eight markers are the same three positions mirrored in the other partitions
and were not read one by one.

DRC of run top-route-4
~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/nprach_top.toml --only drc`` ran again on run top-route-4's GDS, alone on the machine at
first, with the kit's extra rules left out (``decks.extra_rules = false``, as a release leaves them out above
10,000 cells): a first try with them reached 45.7 GB of the machine's 47 GB with the extra decks alone and was
stopped. It took 9,125 s (2 h 32 min). The front-end and well decks found nothing. The back-end deck found one rule,
``metal1_pin_Offgrid``, with 20,480 markers, and they all lie inside the 20 SRAM instances (``make
drc-kit-macros``, scripts/drc_kit_macros.py, which also counts 2,048 Metal1 pin vertices off the 5 nm grid in
the kit's own layout of each SRAM, in its RM_IHPSG13_1P_BLDRV cells). Sign-off takes the kit's SRAMs as black
boxes at the partition, where its DRC passes, but reads their full layout inside the partition's GDS at the top.
The row nprach_top:drc stands in signoff/pending with a reason that starts with 'tool:'. The script was seen to
fail on a copy of the marker file with one marker moved into the spine (x = 1,900.001, y = 1,300.02 um).
