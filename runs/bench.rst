Testbench on the RTL
====================

``make bench`` runs the sign-off tool's bench check at both levels (``signoff run ... --only
lock,design,bench``). The top's configuration runs the bench on ``nprach_top``, and the partition's runs the
same bench with ``dut.u_part0`` as its instance, so that all four copies are exercised in place.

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
