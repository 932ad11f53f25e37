RTL bench from random starts
============================

``make random-start`` (scripts/random_start.sh) builds the top's RTL bench with Verilator 5.046 (``--binary
--timing``, ``--x-initial unique``) from the files of designs/nprach_top.json, the kit's behavioural models of
both SRAM macros and the project's model of ``sg13g2_slgcp_1`` (tb/models/), and runs the workload test once for
each of the Verilator seeds 1 to 6 with ``+verilator+rand+reset+2``. Every register, every memory word and every
bench variable without an initial value then starts at a random value. A run passes when its last printed line is
BENCH PASS. A failed build, a missing file, a run that does not end in BENCH PASS or a time-out of 300 s fails
the script.

Why it exists
-------------

Sign-off's gate-level check runs the bench from three random starts and from all ones. On the top's netlists of
run top-route-4 every random start failed (runs/signoff.rst), and the RTL bench failed the same way from random
starts: with the workload test and Verilator seeds 1 to 6, every run gave wrong reports in one or more hop sets
(15, 20, 2, 20, 20 and 12 errors), while all zeros and all ones passed.

The cause was traced with debug builds of the RTL bench (kept outside the repository):

* Zeroing every register without a reset in the partition's modules, or in the top's modules, at time 0 changed
  nothing: the same runs failed with the same counts.
* Starting the stages of every ``reset_sync`` at 1, with everything else random, made all eight seeds tried
  pass.

A partition's registers behind the pass-1 and lane clock gates have an asynchronous reset from the partition's
reset synchronizer. When that synchronizer's second stage starts at 0, the reset net is low from time 0 and the
simulator sees no falling edge on it, and the gates are closed during the reset, so those registers see no clock
edge either and keep their random values after the release. ``noise_est`` at the top already kept its gate open
during the core reset for this reason. The fix (specification, section "RTL freeze") opens the pass-1 and lane
gates while the partition's core reset is asserted.

Runs
----

=====================================  =======================================  ============================
RTL                                    result                                   time
=====================================  =======================================  ============================
before the fix (commit 7cfc38a),       fail: 0 of 6 pass (15, 20, 2, 20, 20     1 min 34 s build and runs
``RTL_ROOT`` set to its checkout       and 12 errors)
with the fix                           pass: 6 of 6                             1 min 34 s build and runs
=====================================  =======================================  ============================

The failing run is the script's bad input: the same script on the RTL before the fix.
