Mutants
=======

``make mutants`` runs the tool's mutant check at both levels, once the testbench passed.

The first run failed before drawing any mutant, because the workload run did not pass on the RTL as Yosys
reads it back::

  error run: with no mutant on, run test=workload of nprach_tb does not pass on the RTL as Yosys reads it:
  BENCH FAIL ... ERROR hop set 0 report 1 is 41254000000001a0, expected 413490540000015a

Replacing one RTL unit at a time by its Yosys-written form found the cause in ``diff_corr``: the Doppler step
was stored through a variable part-select (``doppler_steps[16*cordic_candidate +: 16] <= ...``), which
simulated differently once written back without technology mapping. With mapping it was right, so synthesis was
never affected. The store is now a loop over constant part-selects, the same logic.

Then the levels case gave every partition other repetition counts and formats, the settings run rewrote
``HOP_CFG`` during an occasion, and the back_to_back case ran occasions back to back. The last runs, one level at
a time, with all twelve bench runs:

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
   * - nprach_top
     - 24 of 30 (80%), bar 85%
     - passed, bar 70%
   * - nprach_part
     - 25 of 30 (83%), bar 85%
     - passed, bar 70%

The levels case caught a repetition count that hop set 0 had never run, and the settings run caught the format
latch re-armed after the first word. A run under heavy load once counted an extra survivor whose equivalence
proof timed out, so the figures move by one between runs.

Survivors at the top are the register-access condition ``request_seen && !core_ack`` inverted (the access then
happens one cycle later and repeats while the request is held, with the same held data, which the interface
cannot tell apart), a grid SRAM's write-enable register left without reset (it can write one word in the first
cycle, and every round clears the grid first), the noise estimator's clock enable stuck at 1 and a clock gate's
test enable inverted (power only), the first stage of a partition's reset synchronizer left without reset (the
partition leaves reset one cycle earlier, while every input it sees still comes from registers in reset), and
one bit of the zero operand that the lane gives its second multiplier in the gap step, whose product is zero
either way.

Survivors in the partition are the report hand-over flag between the two lanes in ``det_out`` (odd candidates'
reports leave two cycles later, in the same order), the reset synchronizer's first stage, a clock gate's test
enable, bit 0 of lane 0's fold column (the register's hold path reads the mutated output, so the bit flips in
the one hold cycle between loading and use and flips back), and the end-of-capture compare of ``smp_ready``,
which the top's own start hold makes redundant. None of these can be caught by a check that the specification
supports, so both levels stand in signoff/pending with these figures.

Run part-route-4's sign-off, with the RTL change of ``part_ctrl``, drew a set that differs by one: 24 of 30 over
all modules (80%; 3 more proved equivalent), and the control bar passes. The new survivor is a lane magnitude bit
inverted in the condition of the second shift width (rtl/part/lane.sv:482); it was not analysed in this session.

Run part-route-5's sign-off (commit 44985b3, partition RTL as in part-route-4) drew 25 of 30 caught over all
modules (83.3%, bar 85%; 4 more proved equivalent), and the control bar passed. The five survivors over all
modules, from mutants/mutants.csv:

========================================================================  ==============================================
mutant                                                                    why the top bench cannot see it
========================================================================  ==============================================
det_out.sv:38, ``candidate[0]`` stuck at 0 as the condition of            odd candidates' reports leave two cycles later,
``taken[lane]``                                                           in the same order; the interface fixes no
                                                                          report cycle
reset_sync.sv:13, ``stage1`` stuck at 1                                   the partition leaves reset one cycle earlier;
                                                                          its first port reaction then meets inputs that
                                                                          still come from registers in reset
clock_gate.sv:11, a lane gate's ``test_enable`` stuck at 1                the gate stays open: power only
lane.sv:313, ``fold_column[0]`` inverted at the register's output         flips in the one hold cycle between loading
                                                                          and use
store_write.sv:104, end-of-capture compare of ``smp_ready`` stuck at 1     the top's own start hold makes it redundant
========================================================================  ==============================================

The bench reaches the partition only through the top's ports, and sign-off's bench may not reach inside the
design, so none of these has a better test at this level without a statement of exact cycles in the interface
(the reset release and the report hand-over). A partition-level bench with the partition's own ports would
see the reset release at ``smp_ready``; it has not been written. The lane magnitude bit of part-route-4's draw is
not in this draw.

At the top, the CI trial at commit 67fa388 (``make mutants-top``, with the floor histories behind their clock
gates and the beam pipe's staged release) drew 25 of 30 caught over all modules (83.3%; 1 proved equivalent, 1
set aside), and the control bar passed. Survivors: the register-access condition ``!core_ack`` inverted
(csr_regs.sv:43, as before), ``any_occasion`` of ``noise_est`` stuck at 1 (its gate stays open, power only), a
partition reset synchronizer's first stage without reset, the test enable of a floor history's clock gate
inverted (power only), and a constant bit of the lane's gap-step operand (lane.sv:795, product zero either way).

Partition bench at the partition's pins (run part-mut-6)
--------------------------------------------------------

The specification now states the partition's reset exit at its pins ("Partition control"): ``smp_ready`` rises
with the third rising edge of ``clk`` after ``rst_n`` rises there. ``tb/part_tb.sv`` drives the partition's own
pins and checks that edge after 25 core resets per run, each asserted at a random point of a cycle, half of them
during capture; it also checks that ``smp_ready`` and ``det_valid`` stay low in reset. It stands in
signoff/nprach_part.toml as an ``[[extra_bench]]`` with two seeds.

A first try bound checkers into the design (``bind nprach_part`` for the reset exit, ``bind sg13g2_slgcp_1`` for
the gates' test enables) from the top's bench; sign-off's design check refused it (``bench/inside: 2 places where
the bench reaches inside the design``), and it was taken out.

The new bench was seen to fail on a bad input: with ``reset_sync.sv`` changed by hand so that ``stage1`` resets to
1, both seeds print ``smp_ready high at edge 3 after the reset's release, expected low`` 25 times and end with
``BENCH FAIL``. On the unchanged RTL both seeds end with ``BENCH PASS`` (25 exits judged).

``signoff run signoff/nprach_part.toml --only mutants`` (run part-mut-6, same draw as part-route-5):

.. list-table::
   :header-rows: 1

   * - draw
     - caught
     - bar
     - notes
   * - all modules
     - 26 of 30 (86.7%; 4 more proved equivalent)
     - 85%
     - mutant 7 (``reset_sync.sv:13``, ``stage1`` stuck at 1) caught by ``part_tb.test=reset_exit,seed=1``
   * - control logic
     - 14 of 20 (70%)
     - 70%
     - unchanged

The tool notes that at a release only the design's own bench binds, and by that bench alone the figure stays at
83.3%, so the release bar is still missed at the partition. Survivors: mutants 3, 11, 21 and 29 of the table
above.

Top, CI trial at commit 8e1c244
-------------------------------

With the beam pipe's test-mode bypass, ``make mutants-top`` in the CI trial drew 24 of 30 caught over all
modules (80%; 1 proved equivalent, none set aside), beside a top build on the same machine. The draw moved by
one mutant in the changed module (``beam_pipe.sv:36``, ``stage4_rst_n`` stuck at 0, caught by
``test=settings``), and one mutant that the top's sign-off run at 03fc47d had set aside by rule
(``u_part2...u_grid.write_enable_q`` never reset, a RAM's idle pins) survived here, so the set-aside analysis
did not finish under that load. The control bar passed. The pending row keeps the sign-off run's 25 of 30.

Partition, after commit c4ca87a
-------------------------------

The CI trial at c4ca87a and ``make mutants-part`` after it (idle machine, with ``patience = 4`` in the partition's
configuration) both drew 25 of 30 caught over all modules (3 proved equivalent). The same draw as part-signoff-6,
but the proof of mutant 27 (``lane.sv:482``, ``magnitude[9]`` inverted as the condition of the second shift
width) ended without a verdict (its log stops after ``Reached limit on the number of timeframes (8).``), where
part-signoff-6 proved it equivalent in 7.37 s. The partition's RTL is unchanged; the bench files, which include
the top's RTL, changed with the beam pipe's test-mode bypass. A third run on the idle machine (``make
mutants-part`` at 04:11) caught 26 again and failed only on the pending row. The proof's verdict therefore moves
between runs of the same inputs; it is taken to run into its CPU limit (``prlimit --cpu=20``, which ``patience``
does not raise), and a loaded machine, as in CI, makes the miss likelier. The cause was not found, and the row
nprach_part:mutants stands in signoff/pending with the lower figure; a run that proves the mutant fails on that
row instead.

Partition, end of capture (run part-mut-7)
------------------------------------------

Mutant 29 of the partition's draw (``store_write.sv:104``, ``(words_next + 12'(smp_ready)) < words_total`` stuck
at 1) keeps ``smp_ready`` high through capture, so that the partition shows ready in the cycle after the
occasion's last word has been transferred. The specification ("Partition control") and the interface (the
``smp_`` handshake) state that the partition drops ``smp_ready`` ahead of the last word so that no word is in
flight when capture ends, and keeps it low until the last report has been accepted. ``tb/part_tb.sv`` has a second
test, ``+test=occasion_end``: a sender that sends a word in every cycle in which it sees ``smp_ready`` high sends
one occasion of R = 1 (24 words) and then keeps offering words without ``smp_start``; the bench fails on any
transfer after the occasion's 24th before the end-of-occasion report, checks that the 13 reports come in
candidate order with the end-of-occasion report last, and that ``smp_ready`` is high again after it. The run
takes 30,703 cycles (about 0.5 s in Verilator).

It was seen to fail on a bad input: with ``store_write.sv`` changed by hand as mutant 29 changes it, the run
prints ``word transferred after the occasion's last word (0 reports accepted so far)`` at cycle 42 and ends with
``BENCH FAIL``; on the unchanged RTL it ends with ``BENCH PASS`` (24 words, 13 reports, no late transfer).

``make mutants-part`` (run part-mut-7, beside the top's detailed route and a flat-timing run) then caught mutant
29 by ``part_tb.test=occasion_end,seed=1``, and mutant 27's proof again gave no verdict (a survivor):

.. list-table::
   :header-rows: 1

   * - draw
     - caught
     - bar
   * - all modules
     - 26 of 30 (86.7%; 3 more proved equivalent)
     - 85%
   * - control logic
     - 14 of 20 (70%)
     - 70%

Both bars pass whether or not mutant 27's proof ends (27 of 30 when it is proved equivalent), so the row
nprach_part:mutants is out of signoff/pending. The tool notes that at a release only the design's own bench binds
(the top's bench, through partition 0), and by that bench alone the figure is 80.0% (24 of 30) in this run and
83.3% in ci-trial-12, where mutant 27's proof ended: the partition still misses the release bar. Survivors: mutants 3, 11, 21 and 27.

Top, sign-off of top-route-8b (run top-signoff-8b)
--------------------------------------------------

The top's sign-off on its final layout (commit a4f3f89, beside a CI trial) and ci-trial-13 both drew 24 of 30
caught over all modules (80%; 1 proved equivalent), and the control bar passed. Survivors: 5 (``csr_regs.sv:43``,
``!core_ack`` inverted), 8 (``sram_256x64.sv:23``, a grid SRAM's ``write_enable_q`` never reset), 14
(``nprach_top.sv:164``, ``any_occasion`` stuck at 1), 18 (``reset_sync.sv:13``, partition 0's first stage never
reset), 25 (``clock_gate.sv:11``, the test enable inverted) and 30 (``lane.sv:795``, a constant bit of the gap-step
operand). Mutant 8 was set aside in the sign-off of top-route-7; here its analysis did not finish.

Checks for three of them were written into the top's bench: the noise estimator's gated clock must not rise
while the core is idle (for 14 and 25), and each partition's ``smp_ready`` must be low at the third and high at
the fourth edge after the core reset (for 18). On the unchanged sources ``signoff run ... --only
lock,design,bench`` refused the bench before any run (the copies of the sources with the three mutants made by
hand were therefore never simulated): ``fail bench/inside: 7 places where the bench
reaches inside the design``. The tool's rules forbid a bench to reach inside ``dut``, an extra bench must be of
the same top, and at the top's ports 14 and 25 change only power and 18 shifts partition 0's release by one
cycle behind the top's own synchronizer, which the ports do not show. The checks were taken out again. A copy
of the configuration with ``patience = 16`` was started and stopped after 15 minutes, when its proof command
lines showed the same ``prlimit --cpu=20`` as at ``patience = 4``: the proofs of 14 and 30 and the set-aside
analyses of 8 and 25 run into that CPU limit, which ``patience`` does not raise. The row nprach_top:mutants
stays in signoff/pending at 24 of 30.

Top, survivors' proofs with a longer limit (diagnosis, session of 2026-12-23)
-----------------------------------------------------------------------------

The tool's prover runs ``yosys-abc`` under ``prlimit --cpu=20`` (its log command lines in
build/signoff/nprach_top/mutants/proofs/), and the set-aside analysis under a limit of 8 s plus one second per
megabyte of its model; the configuration's ``patience = 4``, which the tool's help says multiplies every tool's
time-out, raises neither. To see whether a longer limit would decide the top's survivors, the proof command of
top-signoff-8b was run by hand on that run's own model (``proofs/proof.blif`` with the mutant's switch set, and
``proof.aig``) under ``prlimit --cpu=1800``. Nothing from this run is counted or committed; the figures in
signoff/pending stay those of top-signoff-8b.

=======  ==============================================  ========================================================
mutant   change                                          by hand, ``prlimit --cpu=1800``
=======  ==============================================  ========================================================
14       ``any_occasion`` of noise_est stuck at 1        ``Networks are not equivalent`` in frame 0 after 102 s:
                                                         the difference reaches the clock gate's enable pin,
                                                         which the prover compares as a cut-out instance's
                                                         input, so only the set-aside analysis could replace it
25       a floor history gate's test enable inverted     ``SATISFIABLE`` at once (6 s), for the same reason
30       bit 13 of the gap step's zero operand ``b1``    no verdict: ``Reached limit on the number of timeframes
                                                         (8)``, then stopped by the CPU limit after 30 minutes
=======  ==============================================  ========================================================

So a patience that raised the prover's limit would not have decided any of the three: mutant 30's proof does not
end in 90 times the tool's limit, and 14 and 25 differ at a clock gate's pin, which the prover cannot prove
equivalent at any limit. Mutant 30 is equivalent by inspection of rtl/part/lane.sv and rtl/part/mult_add.sv: in
the gap step ``mult_swap`` is 0 and ``mult_x_q`` is 0, so ``a1`` is 0 and ``product1_q`` is 0 whatever ``b1``
holds. No bench can catch it. The set-aside analysis of 8, 14 and 25 was not run with a longer limit.

Partition, its own bench as the design's bench (run part-mut-8)
---------------------------------------------------------------

At a release only the design's own bench counts, and up to release 1.0 that was the top's bench through
``dut.u_part0``, which cannot show the reset exit (mutant 7) or the end of capture (mutant 29). The partition's
design bench is now tb/part_tb.sv at the partition's pins (runs/bench.rst, run part-bench-8), with the two tests
of the former extra bench among its twelve runs, and the configuration has no extra bench any more. The draw is
the same as part-route-5's, since no RTL changed.

``signoff run signoff/nprach_part.toml --only mutants`` (run part-mut-8, idle machine but for a gate-level run):

.. list-table::
   :header-rows: 1

   * - draw
     - caught
     - bar
     - notes
   * - all modules
     - 27 of 30 (90%; 4 more proved equivalent, among them mutant 27)
     - 85%
     - survivors 3, 11 and 21, as under the top's bench
   * - control logic
     - 14 of 20 (70%)
     - 70%
     - survivors 90, 91, 94, 99, 103 and 108, as before

A first run without idle-cycle noise on ``smp_`` caught 26 and left mutant 8 (``store_write.sv:117``,
``accepted`` stuck at 1 in ``accepted && smp_start``), which latches the format from ``smp_start`` while
``smp_valid`` is low. The top's bench had caught it with its settings test. The stalls and disturb tests now
drive random ``smp_start``, ``smp_first`` and ``smp_data`` while ``smp_valid`` is low, as the handshake allows,
and ``test=disturb`` catches it (run part-mut-8). With mutant 27's proof undecided, as in some earlier runs, the
figure would be 26 of 30 and still meet the bar.

Each of the 50 drawn mutants that the tool did not replace was then run by hand through each of the twelve runs
(the tool's mutant model, ``bench0/*.sh ... +signoff_mutant=N``, run part-mut-8-matrix), which shows what each run
catches on its own. No run hung.

============================================  ================  ===============
run                                           all modules (30)  control (20)
============================================  ================  ===============
test=workload                                 25                14
test=case, levels                             25                14
test=case, doppler, hop set 1                 25                14
test=case, full_set                           18                11
test=case, mixed                              25                14
test=case, back_to_back, hop set 3            17                11
test=stalls, mixed, seed 1                    25                14
test=disturb, levels, seed 2                  26                14
test=disturb, full_set, seed 3                19                11
test=reset_core, full_set, seed 4             18                11
test=reset_exit, seed 1                       1                 0
test=occasion_end, seed 1                     6                 4
============================================  ================  ===============

Mutant 7 is caught only by ``test=reset_exit``, mutant 29 only by ``test=occasion_end`` and mutant 8 only by the
two disturb runs. The survivors stay as described above: the report hand-over flag of ``det_out`` (the interface
fixes no report cycle), a lane clock gate's test enable (power only; the tool's set-aside analysis did not
replace it) and bit 0 of lane 0's fold column (flips in the hold cycle between loading and use).

Top, mutant 5 against a read-timing check (scratch mut5-read-1, session of 2026-12-24)
--------------------------------------------------------------------------------------

Mutant 5 inverts ``!core_ack`` in ``access = request_seen && !core_ack`` (rtl/top/csr_regs.sv:43). The access then
starts one ``clk`` cycle later, with ``core_ack`` high, and repeats in every cycle until ``request_seen`` falls.
The rule in doc/specification.rst ("an access that was acknowledged is never repeated") cannot be seen at the
ports for the accesses it repeats: every writable field is written with the same held data, a repeated write of
``CELL_ID`` restarts the table build with the same cell identity, and a read captures ``core_rdata`` again. What
the ports can show is timing. A read takes its value at least nine ``clk`` cycles later (in the trace below),
and the hopping table is ready about as many cycles later. Neither is specified to the cycle, since the
interface gives "about eight ``reg_clk`` cycles" for an access and "about 3,000 ``clk`` cycles" for the table.

A check was tried in a scratch copy of tb/nprach_tb.sv: in the plain runs, raise a read of STATUS, offer the
case's first beat only two ``reg_clk`` cycles (80 ns) after ``csr_req`` rose, and expect STATUS from before the
beat (0x00000F01). It passed on the RTL (``signoff run ... --only lock,design,bench``, 17 of 17 items) and on a
scratch copy of the sources with mutant 5 written in by hand, so it does not catch the mutant. A trace of the
mutant's workload run (scratch only, since the tool refuses a bench that reaches inside ``dut``) shows why: the
repeated reads end when ``request_seen`` falls, about 18 ``clk`` cycles after ``csr_req`` rose, but the hop set's
occasion bit rises about 25 cycles after the beat is first offered, so both designs read the value from before
the beat. A check that catches the mutant needs the cycle at which a read takes its value and the cycle at which
STATUS follows a beat, both stated in the interface document, which states neither. The trial was not committed
and the bench is unchanged.

Of the other five survivors at the top, none changes the top's ports in any run (see the sections above): 8 only
changes a grid SRAM's write enable while ``A_MEN`` is low, 14 and 25 keep a clock gate open (power only), 18
releases partition 0 one cycle before the top's core leaves reset, which no register or port can show since the
core's register file and ingress are still in reset then, and 30 changes an operand that is multiplied by zero.
So 25 of 30 is the most that a bench at the top's ports can catch in this draw, against the bar of 26.

Top, mutant 5 caught by a read-timing check (run mut5-read-2, session of 2026-12-24)
------------------------------------------------------------------------------------

The interface document now states the two cycles that mut5-read-1 found missing (doc/interface.rst, "Register
port" and "Registers"): the design performs an access once, at the third rising edge of ``clk`` after the rising
edge of ``reg_clk`` at which it first sees ``csr_req`` high, and a read returns the value from just before that
edge; ``STATUS`` bit 4 + K rises at the first ``clk`` edge after the transfer of hop set K's first beat of an
occasion, when ingress holds no other beat. Both were read from a trace of the RTL in a scratch copy of the bench
with a probe into ``dut`` (``test=workload``: the read at 25 ns after the sampling ``reg_clk`` edge, the third
``clk`` edge, and ``csr_rdata`` loaded 120 ns after it; the occasion bits of hop sets 0, 2, 1 and 3 one cycle
after beats 0, 12, 6 and 18 of their groups). The probe stayed in scratch.

tb/nprach_tb.sv (commit d58eca7) adds the check to every plain run (``workload``, ``mixed``, ``doppler``,
``full_set``, ``mixed +case=levels`` and ``mixed +case=back_to_back``): it plays the case up to the first
occasion's first beat, raises a read of ``STATUS``, and offers that beat so that it is transferred at the second
``clk`` edge after the sampling ``reg_clk`` edge. The bit then rises at the read's own edge, so the read must
return 0 and the next read 1. Mutant 5 repeats the read in every cycle until the acknowledge reaches the register
port, so ``csr_rdata`` takes a value from about ten edges later, with the bit set.

Runs in scratch, each of the six plain runs built by Verilator as the sign-off tool builds the bench
(/var/cache scratch, not kept):

==============================================================  ==========================================
sources                                                         result in each of the six plain runs
==============================================================  ==========================================
RTL of main                                                     ``BENCH PASS``
mutant 5 written in by hand (``request_seen && core_ack``)      ``BENCH FAIL``: ``read timing: STATUS reads
                                                                0x00000f11 with bit 4 set`` (bit 4 + K of
                                                                the run's first hop set)
access one ``clk`` edge later (a register on ``request_seen``)  ``BENCH FAIL`` (``workload`` and ``mixed``
                                                                run), the same line
RTL of main, seeds 2 to 30 (``workload``, ``doppler``,          87 of 87 ``BENCH PASS``
``mixed +case=back_to_back``)
==============================================================  ==========================================

The sign-off tool on main at d58eca7 (``signoff run signoff/nprach_top.toml --only lock,design,bench`` and
``--only mutants,coverage``, each with its own ``--out``; run mut5-read-2): bench 17 of 17 items in 42 s,
coverage passes, and the mutant draw is the same set of 30 as in top-signoff-8b and the releases, with 25 of 30
caught (83.3%, bar 85%; 1 proved equivalent) and the control bar passed. Mutant 5 is caught; the survivors are 8,
14, 18, 25 and 30, none of which changes the top's ports (section above). So the top now catches the most that a
bench at its ports can in this draw, one short of the bar, and the row nprach_top:mutants stays in
signoff/pending with 25 of 30.

The set-aside analysis of the top's survivors was then run by hand with longer CPU limits (diagnosis mut8-spread-1, scratch):
its models (``proofs/spread8.blif`` and the others, which the tool deletes at the end of its run) were copied
while a second run of the same check was going (``--only mutants``, its own ``--out``, the same 25 of 30), and
the tool's command line (``prlimit --cpu=34 ... yosys-abc ... pdr``) was repeated with other limits:

=======  ==========================================  ===================================================
mutant   ``--cpu=136`` (``patience = 4`` applied)     ``--cpu=3600``
=======  ==========================================  ===================================================
8        no verdict, frame 17                        no verdict: still at frame 17 after 3,615 s, with
                                                     the clause counts of its last frames still growing
14       no verdict, frame 31                        not run
18       ``Output 1 of miter "spread" was asserted   not run
         in frame 2`` (the mutant shows, so it is
         not set aside)
25       no verdict, frame 19                        not run
30       no verdict, frame 148                       not run
=======  ==========================================  ===================================================

So even if ``patience`` raised this limit as the tool's help says, mutant 8 would not be set aside at any limit
that a run can spend; the row stays as it is and needs no 'tool:' reason.

Top, after the three RTL mends (run top-mut-13)
-----------------------------------------------

``make mutants-top`` on commit 353477f, whose bench adds the enable sweep, the resets between a write's edge
and its acknowledge, the register monitor's rule on ``csr_ack`` during a core reset and the change of cell in
processing (runs/bench.rst, run rtl-mend-1)::

  PASS  mutants      2 of 2 items passed, 494 s
        note: survivor 15 (all): rtl/top/nprach_top.sv:173: u_ingress.u_frame1.occasion stuck at 1 in '|occasion', in the logic of u_noise_est.any_occasion
        note: survivor 19 (all): rtl/common/reset_sync.sv:13: u_part0.u_reset_sync.stage1 is never reset
        note: survivor 25 (all): rtl/common/clock_gate.sv:11: u_noise_est.u_history0.u_clock_gate.test_enable inverted at pin SCE of u_part3.g_lane[1].u_lane_gate.u_cell
        note: survivor 30 (all): rtl/part/lane.sv:795: bit 13 of a constant inverted in 'if (state == GAP) begin', in the logic of u_part1.g_lane[1].u_lane.u_mult.b1

26 of 30 over all modules and 15 of 20 in control, with signoff/pending already without the top's mutant row
(the run before, on the two-table RTL of commit 4357057, failed only on that row: ``nothing fails under the
pending row nprach_top:mutants: remove the row``). The survivors are four of release 1.2's five: power only (15
and 25), one cycle's earlier release inside partition 0 (19), and a constant bit whose product is zero either way
(30). Release 1.2's fifth, the grid SRAM's write enable without reset, is not among them; the tool set aside nine
mutants by rule, each changing only a RAM's idle pins, unused reads, the order of words or scan mode.

Top, mutant 105 answered (run top-mut-14)
-----------------------------------------

Mutant 105 of the control draw survived the top's mutant check on commit 82c5643::

  105,control,survived,,"rtl/top/occasion_frame.sv:76: u_ingress.u_frame1.starting inverted as the condition of
  'if (starting) begin', in the logic of u_ingress.u_frame1.latched_reps"

``occasion_frame`` loads its group count one cycle after the take of the start beat, from ``latched_reps``.
Under the mutant that register takes ``reps`` at every other take of hop set 1's beats and keeps its value at
the start beat, so the count comes from ``HOP_CFG(1)`` as it stood at the hop set's last beat before the start.
No run of the bench changed the repetition count between those two beats, so the mutant could not show.

The settings run (commit edfd359, verification document, "Tests") now writes other settings to ``HOP_CFG(K)``
from hop set K's first beat in the group before its first occasion, and writes the case's value back with
``write_at_beat`` at an edge W that transfers the occasion's start beat (beat 6K). The write rule makes the
occasion take the case's value, so its reports must stay the case's. The bench fails if the start beat is not
transferred at W. Its tracking of occasions now takes ``HOP_CFG(K)`` at beat 6K, as the interface document
states, and no longer at the group's first beat. The change after the first word is kept as it was. The settings
run grew by 2.8 us of simulated time, to 1,265.6 us.

``signoff run signoff/nprach_top.toml --only mutants --out ...`` on that commit::

  PASS  mutants      2 of 2 items passed, 434 s
        note: survivor 15 (all): rtl/top/nprach_top.sv:173: u_ingress.u_frame1.occasion stuck at 1 in '|occasion', ...
        note: survivor 19 (all): rtl/common/reset_sync.sv:13: u_part0.u_reset_sync.stage1 is never reset
        note: survivor 25 (all): rtl/common/clock_gate.sv:11: u_noise_est.u_history0.u_clock_gate.test_enable inverted ...
        note: survivor 30 (all): rtl/part/lane.sv:795: bit 13 of a constant inverted in 'if (state == GAP) begin', ...
        note: survivor 93 (control): rtl/part/lane.sv:873: 'tau == 10'd0' stuck at 1, in the logic of u_part0.g_lane[0].u_lane.u_grid.enable
        note: survivor 96 (control): rtl/top/hop_gen.sv:79: u_hop_gen.bit_index is never reset
        note: survivor 104 (control): rtl/part/part_ctrl.sv:93: bit 1 of 'settle + 3'd1' inverted, ...
        note: survivor 110 (control): rtl/part/lane.sv:608: u_part3.g_lane[1].u_lane.final_mode stuck at 1 in ...

The report gives 26 of 30 over all modules (86.7%, bar 85%) and 16 of 20 in control (80%, bar 70%), with one
mutant proved equivalent in each draw and nine set aside by rule and redrawn. Mutant 105 is caught by
``test=settings``, whose repeated run (``mutants/runs/105.log.cmd``) ends::

  2406090.3 ns  ERROR hop set 1: 0 of 13 reports arrived
  2426763.9 ns  ERROR FLOOR(1): register 0x0d reads 0x0004683e, expected 0x00811f4d
  BENCH FAIL

The occasion ran 16 groups with the altered count while hop set 1's partition expected 512, so the partition
never reported. The other seven survivors are unchanged. Mutants 22 and 29 were judged hung in the first run of
the check on the new bench and caught in this one, and both count as caught either way.

``--only lock,design,bench`` on the same commit passes, with lock not applicable in a second checkout that has
no locked limits beside it::

  PASS  design       14 of 14 items passed, 1 s
  PASS  bench        17 of 17 items passed, 64 s
  figures: bench_report_latency_cycles=43865

The mutant was also written into a scratch copy of ``occasion_frame.sv`` for ``u_frame1`` only, and the bench
was built in Verilator with the tool's flags. The settings run of main's bench passes on it, and the new
settings run fails with the same two errors. A scratch copy of the bench that transferred the start beat one
cycle after W failed on the new edge check for each hop set (``settings: hop set 0's start beat was transferred
at cycle 71142, not at the restoring write's edge 71141``). Neither copy was committed.

The same mutant written into all four frames is already caught by the GAP sweep at the start of the settings
run, since hop set 0's first start after each core reset has no earlier beat. Only the workload case's
first occasions are changed this way, with ``GAP`` left as it is. Without the new tracking at beat 6K the bench
still passes on the RTL and only logs the capture of hop sets 1 to 3 too early.
