Verification
============

The design is checked against a bit-exact reference model (model/) through a self-checking top-level testbench
and a partition testbench (tb/). The model reads nothing from the RTL. It generates stimulus and expected reports
from the specification's arithmetic into tests/cases/. The top-level testbench plays them into ``nprach_top`` and
compares every report, and the partition testbench plays each hop set's traffic into ``nprach_part`` at its own
pins.

Test cases
----------

Each case is a folder tests/cases/NAME/ of files of hexadecimal lines, written by ``python3
model/gen_cases.py``. The first line of each file is the number of entries that follow.

==============  ========================================================================================
file            entries
==============  ========================================================================================
regs.hex        register writes to make after reset, in order, as {address[7:0], data[31:0]} (10 digits).
                After a write of CELL_ID (address 0x02), wait until STATUS[0] reads 1 before the next write.
beats.hex       ingress beats in order, as {3'b0, ing_start[3:0], ing_first, ing_data[63:0]} (18 digits)
reports.hex     expected reports, 16 digits each: those of hop set 0 in order, then hop sets 1, 2 and 3
smpK.hex        what the model's ingress and noise estimator give partition K, in order, as
                {kind[7:0], payload[71:0]} (20 digits). Kind 1 is a word on ``smp_`` with ``smp_start`` in bit
                65 and ``smp_first`` in bit 64. Kind 2 is the ``HOP_CFG(K)`` value in force at an occasion's
                start, which comes just ahead of its first word. Kind 3 is the floor F (bits 31:0), which
                follows the occasion's last word. Kind 4 is an abort by the enable bit.
detK.hex        the reports of partition K as it sends them, with bits 61:60 zero
hops.hex        the hopping table h(0) to h(127) of the case's cell identity (2 digits)
==============  ========================================================================================

The beats of a case run without gaps in the model's view. The testbench may insert idle cycles and stalls
anywhere, since the design's reports do not depend on timing. Reports of different hop sets may interleave on
``rpt_`` in any order, so the testbench checks each hop set's stream in order, using bits 61:60.

==============  ========================================================================================
case            contents
==============  ========================================================================================
workload        four hop sets at 128 repetitions (formats 0 and 1, GAP = 2), one occasion each, with
                preambles at several delays, Doppler shifts and SNRs, among them a weak preamble with 12.5 Hz
                of Doppler across the 40 ms gap
mixed           hop set 0 at 1 repetition (several occasions), hop set 1 at 8, hop set 2 at 128, hop set 3
                disabled while the front end marks its starts
doppler         one preamble with 22 us of delay and 30 Hz of residual Doppler at 128 repetitions
full_set        seven quiet occasions at 1 repetition, then one with all 12 preambles present
levels          hop set 0 at 8 repetitions in format 1 (three occasions), hop set 1 at 128 in format 0, hop set 2
                at 64 (two occasions), hop set 3 at 4 (eight occasions), so that every partition meets other
                repetition counts and formats than in the workload
back_to_back    hop set 3 alone at 1 repetition, each occasion's start right after the last beat of the one before
==============  ========================================================================================

Tests
-----

The testbench runs one test per simulation, and you choose it with ``+test=NAME``. ``+case=NAME`` replaces the
test's default case, and ``+seed=N`` sets the random stalls, gaps and reset points. Every test first checks the
register map and reset values. It then plays its case and compares every report, the framing of the occasions and
the ``FLOOR`` and ``OCCASIONS`` registers. In every run the register-port monitor fails if ``csr_ack`` rises while
``rst_n`` is low, or is high at the third ``reg_clk`` edge of a core reset or later.

==================================  ============  ===========================================================
test                                default case  what it adds
==================================  ============  ===========================================================
workload, mixed, doppler, full_set  same name     the case is played without stalls (workload also prints
                                                  ``report_latency_cycles``); a read of ``STATUS`` whose
                                                  access edge meets the rise of the first occasion's bit,
                                                  which must read 0 (interface, "Register port"). Workload
                                                  writes ``ENABLE`` = 0 and a new ``CELL_ID`` 50 cycles after
                                                  the last beat, and once that table is ready offers a start
                                                  beat for hop set 0: the reports must stay the case's, and
                                                  ``STATUS`` bit 4 low until they have all come and high
                                                  within 200 cycles after. Mixed writes a new ``CELL_ID``
                                                  six symbol groups into an occasion of hop set 1, and once
                                                  that table is ready starts the idle hop set 0 on the next
                                                  group. The link must go on and hop set 0's occasion must
                                                  start (its enable bit then ends it), while every report
                                                  stays that of the case's ``CELL_ID``
stalls                              full_set      a sweep of ``ENABLE`` = 0 writes whose edge W falls from
                                                  seven cycles after to 18 before the last beats of four
                                                  one-repetition occasions: ``OCCASIONS(K)`` must count an
                                                  occasion exactly when it is reported, with its count in
                                                  the end-of-occasion report, and count it when its last
                                                  beat came before W; then occasions cut short by the enable
                                                  bits and by repeated starts, then the whole case with
                                                  ingress gaps, report stalls, one long report stall and a
                                                  bus reset
reset_core                          workload      a core reset in mid-beat with a register write pending,
                                                  and one in pass 2 of a hop set's occasion, before the case
                                                  is replayed
reset_reg                           doppler       register and core resets at every point of the register
                                                  handshake; 40 core resets between a write's edge and its
                                                  acknowledge, after which the register must read the
                                                  written value; then the case with register resets and a
                                                  bus reset in its traffic
settings                            workload      a sweep of ``GAP`` = 0 writes whose edge W falls from three
                                                  cycles after to one before the transfer of group 255's
                                                  last beat, in an occasion of 128 repetitions with
                                                  ``GAP`` = 14. The occasion must drop 14 groups when that
                                                  beat came before W and none otherwise, as ``STATUS`` bit 4
                                                  and ``OCCASIONS(0)`` show. Then other values in
                                                  ``HOP_CFG(K)`` from the first word of each hop set's first
                                                  occasion to the end of that symbol group, which the
                                                  occasion must not take. Other values also stand there from
                                                  the hop set's first beat in the group before, and the
                                                  case's are written back at the edge that transfers the
                                                  start beat, so the occasion must take the case's repetition
                                                  count with that beat and not the one of the hop set's last
                                                  beat before it
==================================  ============  ===========================================================

Partition testbench
-------------------

``tb/part_tb.sv`` is the partition's own testbench, which its sign-off configuration names. It drives
``nprach_part`` at its pins as the top's units would: words on ``smp_`` under the handshake, ``hop_offset`` from
the case's table two cycles after ``hop_addr``, the floor as a one-cycle ``nf_valid`` pulse a few cycles after
an occasion's last word, and the hop set's settings on ``cfg_``. Every report accepted on ``det_`` must equal the
model's, except for the occasion count of the end-of-occasion report, which must count the occasions completed
since the partition's own reset. A report that is not accepted must be held unchanged. ``+case=NAME`` chooses the
case and ``+hop=K`` one hop set of it; by default every hop set of the case is played in turn, with a core reset
ahead of each. The scan inputs and ``test_mode`` stay low.

==================  =========================================================================================
test                what it adds to playing the case
==================  =========================================================================================
workload, case      nothing (workload plays the workload case and prints ``report_latency_cycles``, from an
                    occasion's last word to its end-of-occasion report)
stalls              idle cycles between words with random ``smp_start``, ``smp_first`` and ``smp_data`` while
                    ``smp_valid`` is low, and ``det_ready`` stalls, some of up to 3,000 cycles
disturb             as stalls for ``smp_``, and before each occasion that finds the partition idle either words
                    without ``smp_start`` (dropped), a capture aborted by ``cfg_enable``, or a capture that the
                    occasion's start word restarts; random settings on ``cfg_`` once the start word is in; the
                    enable cleared after the last word (the partition must still report); and one floor in
                    four sent up to 40,000 cycles late
reset_core          core resets in about half of the occasions, in capture, in processing or among the reports,
                    with ``det_ready`` stalls; the occasion is then played again from its start
reset_exit          25 core resets, some during capture: ``smp_ready`` and ``det_valid`` are low in reset, and
                    ``smp_ready`` is low at the first three rising edges after ``rst_n`` rises and high from the
                    fourth while idle
occasion_end        one occasion of one repetition sent as fast as the handshake allows, then words without
                    ``smp_start``: none may be transferred between the occasion's last word and its
                    end-of-occasion report, and ``smp_ready`` is high again after it
==================  =========================================================================================

Checks beyond the testbench
---------------------------

Besides the sign-off tool's own checks (coverage, mutants, gate-level simulation, equivalence), the project
runs the following scripts. Each was seen to fail once on a bad input, as its run record shows.

=======================  ====================================================================  =====================
command                  what it checks                                                        run record
=======================  ====================================================================  =====================
``make fourstate``       no control output of the top is unknown after reset, in Icarus        runs/fourstate.rst
``make random-start``    the RTL bench's workload test from six random starts in Verilator     runs/random_start.rst
                         (registers, memories and the bench's uninitialised variables)
``make scan-shift-*``    every scan chain shifts its traced length in shift mode, on the       runs/scan_shift.rst
                         netlists written from the flow's databases
``make flat-timing``     both levels timed flat in ``func`` and ``shift`` at the slow and      runs/flat_timing.rst
                         fast corners, each partition copy with its own parasitics
``make ir-split``        the static drop of each level against its share of the 3% limit       runs/ir_split.rst
``make flow-figures``    layer RC against OpenRCX, global-route against extracted slack        runs/flow_figures.rst
``make drc-kit-macros``  every Metal1-pin grid marker of the top's DRC lies inside a kit SRAM  runs/signoff.rst
=======================  ====================================================================  =====================
