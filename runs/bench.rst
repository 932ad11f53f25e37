Testbench on the RTL
====================

``make bench`` runs the sign-off tool's bench check at both levels (``signoff run ... --only
lock,design,bench``). The top's configuration runs the bench on ``nprach_top``. Up to release 1.0 the
partition's ran the same bench with ``dut.u_part0`` as its instance, so that all four copies were exercised in
place; since run part-bench-8 the partition has a bench of its own at its pins (last section).

Both levels passed all ten runs (workload, mixed, doppler, full_set, two stall runs, two core-reset runs, the
register-reset run and the levels case)::

  PASS  bench        15 of 15 items passed, 45 s
  figures: bench_report_latency_cycles=43865

The workload run measures 43,865 cycles from the hop set's last beat to its last report, for the worst of four
hop sets at 128 repetitions, against the 80,000-cycle goal. Verilator ran the ten runs in 34.8 s together on a
loaded machine (about 23 s on a quiet one), under the tool's 40 s.

Before the bench passed, it found three faults in early snapshots of the RTL: an occasion lost when idle cycles
came between ingress beats, a noise floor of zero in every end-of-occasion report, and STATUS bits 11:8 reading
0 while the partitions were idle. Each was fixed in the RTL.

The bench's own checks were seen to fail on bad input, with a behavioural stand-in of the design: a fifth beam
stage, a flipped report bit, a start that was not held, a latency of 90,000 cycles, a missing case folder and an
acknowledge raised again after a core reset each gave BENCH FAIL. The model replay
(``python3 model/nprach_model.py``) fails on a corrupted expected report, and the floating-point check
(``python3 model/float_check.py --doppler 33``) fails with a Doppler error of -1104 units against its
tolerance of 207.

Top bench after the CELL_ID hold and GAP take mends (run rtl-mend-2)
--------------------------------------------------------------------

Two top-level defects were mended in the RTL (commit 284aab4). Ingress held every start beat for an enabled hop
set from the rise of ``STATUS[0]`` on a new hopping table until no partition was in an occasion, and an
occasion in capture needs the beats behind that start beat, so the hold and the copy of the table waited on each
other. The hold now applies only while no hop set is in capture. ``occasion_frame`` decided to enter the gap from
the live ``GAP`` at the take of group 255's last beat and loaded its count from ``GAP`` one edge later, and now
loads a copy registered at the decision's edge. Two tests were added to the top's bench (commit 64fd303,
verification document, "Tests"): ``change_cell_in_capture`` in the mixed run and ``sweep_gap_take`` at the start
of the settings run. ``signoff run signoff/nprach_top.toml --only lock,design,bench`` on the RTL before the mends
(rtl/top/ingress.sv and occasion_frame.sv of commit 19e96fc with the new bench) and after them::

  before the mends (BENCH FAIL in mixed and settings, 15 of 17 items)
  mixed     cell change in capture: CELL_ID 0x0e2 written in group 6 of hop set 1's occasion
            ERROR ingress stalled for 65 cycles on beat 2650 with no start held for a busy partition
            ERROR cell change in capture: ingress has taken no beat for 120000 cycles, from beat 2650,
                  2 beats behind the start beat for hop set 0
  settings  gap sweep: last beat of group 255 at W-1: the occasion ended after 576 groups, 64 dropped
            ERROR gap sweep: last beat of group 255 at W-1: the occasion dropped 64 groups, expected 14
            (W-3 and W-2: 14 dropped; W+0 and W+1: 0 dropped)

  after the mends (BENCH PASS, 17 of 17 items)
  mixed     cell change in capture: the start beat for hop set 0 went on and started its occasion
  settings  gap sweep: last beat of group 255 at W-1: the occasion ended after 526 groups, 14 dropped
            gap sweep: last beat of group 255 at W+0: the occasion ended after 512 groups, 0 dropped
            (W-3 and W-2: 14; W+1: 0)

The new checks inside the two tests (the planned beat edge, ``OCCASIONS(0)`` = 1, an occasion still running, the
STATUS check after the start beat) were each made to fail once in a scratch copy of the bench that was not
committed. The mixed test leaves the new ``CELL_ID`` written, since hop set 2's 128-repetition occasion keeps a
partition busy to the end of the case, so the take-over itself is not observed, and every later report is checked
against the case's own table. The GAP sweep covers a new value of 0 over 14 with ingress otherwise empty, at W - 3
to W + 1, without a hopping table and without comparing reports. The settings run's simulated time grew from 633
to 1,260 us; the twelve runs took 44 s together before the tests on an idle machine, and 59 s with them beside a
top build (58 s without them on the same load).

Top bench after the three RTL mends (run rtl-mend-1)
----------------------------------------------------

Three top-level defects were mended in the RTL (commits 4357057 and 353477f), each with a new test in the top's
bench (verification document, "Tests"): the stalls runs open with a sweep of ``ENABLE`` = 0 writes around the last
beats of four one-repetition occasions, reset_reg adds 40 core resets between a write's edge and its acknowledge,
the register-port monitor fails on ``csr_ack`` rising while ``rst_n`` is low, and workload writes ``ENABLE`` = 0
and a new ``CELL_ID`` 50 cycles after the case's last beat and then offers a start beat. The same bench was built
in Verilator with the bench tool's flags on the RTL before the mends (commit fcf0e94) and after them, and the three
runs were read::

  before the mends
  stalls seed 1    ERROR enable sweep: hop set 0, last beat at W-5: OCCASIONS counts 1, but 0 end-of-occasion reports came
                   (and at W-4, W-3 and W-2; W-7 and W-6 counted and reported; BENCH FAIL)
  reset_reg seed 3 ERROR csr_ack rose during the core reset (20 errors, BENCH FAIL)
  workload         ERROR hop set 0 report 0 is 404c11bb00000179, expected 407880c70000018d
                   (every candidate report of the four occasions differs; BENCH FAIL)

  after the mends
  stalls seed 1    enable sweep: hop set 0, last beat at W-7 ... W-1: 1 counted, 1 reported
                   enable sweep: hop set 1, last beat at W-1: 1 counted, 1 reported; W+0 ... W+5: 0 counted, 0 reported
                   (hop sets 2 and 3 at W+5 to W+18: 0 and 0; BENCH PASS)
  reset_reg seed 3 40 core resets between a write's edge and its acknowledge, each write read back (BENCH PASS)
  workload         hopping table ready within 2901 cycles (the new CELL_ID, occasions in processing)
                   the start beat waited until the last report, and its occasion started within 33 cycles
                   FIGURE report_latency_cycles 43865 (BENCH PASS)

``make bench-top`` on commit 353477f::

  PASS  bench        17 of 17 items passed, 105 s
  figures: bench_report_latency_cycles=43865

The twelve runs took 35.6 s together in Verilator on a machine loaded with a partition build, a mutant run and a
placement (load 27 on 15 cores). The report latency is unchanged: the mends do not touch the partition.

Partition bench at its pins (run part-bench-8)
----------------------------------------------

A release counts only the design's own bench, and the top's bench reaches the partition only through the top's
ports, so the reset exit and the end of capture, which the partition's sign-off judged with an extra bench, did
not count there. ``tb/part_tb.sv`` is now the partition's design bench (designs/nprach_part.json), with the two
tests of the extra bench and ten runs that play the cases at the partition's pins. The reference model records
what its ingress and noise estimator give each partition (``NprachTop(pins=...)`` in model/nprach_model.py), and
``python3 model/gen_cases.py`` writes it beside each case as smpK.hex, detK.hex and hops.hex; the case files that
existed are rewritten byte for byte. The tests are in the verification document, section "Partition testbench".

``signoff run signoff/nprach_part.toml --only design,bench`` (run part-bench-8)::

  PASS  bench        15 of 15 items passed, 10 s
  figures: bench_report_latency_cycles=43854

============================================  =========  ========  =========  ===========  ==========
run                                           occasions  words     reports    core resets  cycles
============================================  =========  ========  =========  ===========  ==========
test=workload                                 4          12,288    52         0            187,768
test=case, levels                             14         7,488     182        0            466,810
test=case, doppler, hop set 1                 1          3,072     13         0            46,945
test=case, full_set                           32         768       416        0            982,572
test=case, mixed                              26         4,212     312        0            755,395
test=case, back_to_back, hop set 3            3          72        39         0            92,129
test=stalls, mixed, seed 1                    26         4,212     312        0            871,601
test=disturb, levels, seed 2                  14         7,564     182        0            476,028
test=disturb, full_set, seed 3                32         940       416        0            1,045,885
test=reset_core, full_set, seed 4             32         1,168     432        18           1,232,651
test=reset_exit, seed 1                       25 exits   \-        \-         25           529
test=occasion_end, seed 1                     1          24        13         0            30,703
============================================  =========  ========  =========  ===========  ==========

The occasion counts include the partial occasions of the mixed case that a start word restarts. The workload
run measures 43,854 cycles from a partition's last word to its end-of-occasion report at 128 repetitions, 11
cycles less than the top's figure from the last beat to the last report on ``rpt_``. Verilator ran the twelve
runs in 15 s together. Coverage of the partition's RTL by this bench alone (run part-cov-8): 98.9% of lines
(1,215 of 1,228) and 98.5% of branches (661 of 671); what is left is the test-mode bypass of the reset
synchronizer, default arms of case statements and a few sweep-control branches. The tool's gate-level
simulation of all twelve runs on the synthesized and the final netlists of release 1.0's partition, from three
random starts and from all ones, passed in 222 s (run part-gatesim-8).

The bench was seen to fail on bad input: the tool's mutant run (runs/mutants.rst, run part-mut-8) shows each
run type failing on mutated RTL. A copy of the levels case with bit 50 of hop set 0's fifth report flipped in
det0.hex made ``test=case`` end in ``BENCH FAIL`` (``report 4 is 44381cd400001ef2, expected
443c1cd400001ef2``), and so did a case folder that does not exist (``cannot read
tests/cases/nonexistent/smp0.hex``).

