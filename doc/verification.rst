Verification
============

The design is checked against a bit-exact reference model (model/) through a self-checking top-level testbench
(tb/). The model reads nothing from the RTL. It generates stimulus and expected reports from the specification's
arithmetic into tests/cases/, and the testbench plays them into ``nprach_top`` and compares every report.

Test cases
----------

Each case is a folder tests/cases/NAME/ with three files of hexadecimal lines, written by
``python3 model/gen_cases.py``. The first line of each file is the number of entries that follow.

==============  ========================================================================================
file            entries
==============  ========================================================================================
regs.hex        register writes to make after reset, in order, as {address[7:0], data[31:0]} (10 digits).
                After a write of CELL_ID (address 0x02), wait until STATUS[0] reads 1 before the next write.
beats.hex       ingress beats in order, as {3'b0, ing_start[3:0], ing_first, ing_data[63:0]} (18 digits)
reports.hex     expected reports, 16 digits each: those of hop set 0 in order, then hop sets 1, 2 and 3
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
the ``FLOOR`` and ``OCCASIONS`` registers.

==================================  ============  ===========================================================
test                                default case  what it adds
==================================  ============  ===========================================================
workload, mixed, doppler, full_set  same name     nothing, the case is played without stalls (workload also
                                                  prints ``report_latency_cycles``)
stalls                              full_set      occasions cut short by the enable bits and by repeated
                                                  starts, then the whole case with ingress gaps, report
                                                  stalls, one long report stall and a bus reset
reset_core                          workload      a core reset in mid-beat with a register write pending,
                                                  and one in pass 2 of a hop set's occasion, before the case
                                                  is replayed
reset_reg                           doppler       register and core resets at every point of the register
                                                  handshake, then the case with register resets and a bus
                                                  reset in its traffic
settings                            workload      other values in ``HOP_CFG(K)`` from the first word of each
                                                  hop set's first occasion to the end of that symbol group,
                                                  which the occasion must not take
==================================  ============  ===========================================================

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
