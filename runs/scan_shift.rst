Scan shift simulation
=====================

The shift check writes a gate-level netlist from each database, traces every chain through it from ``scan_in`` to
``scan_out``, and then shifts a pseudo-random sequence through all chains at once in shift mode (``scan_en`` and
``test_mode`` at 1, every reset port high, every clock at 40 ns). A chain passes when ``scan_out`` follows the
delayed ``scan_in`` from its first match to the end of the run and the delay equals the number of traced scan
flip-flops. The run fails if any chain does not, or if the chains together miss a scan flip-flop of the netlist.
You start it with ``make scan-shift-part`` or ``make scan-shift-top``, and you pick the databases with
``PART_ODB`` and ``TOP_ODB`` (the 6_final.odb of each level by default). The top run places the partition netlist
in every ``u_partK``.

Netlists
--------

The final databases do not exist yet, so the runs below are on the placed databases of the rebuilt partition and
of the top.

.. list-table::
   :header-rows: 1

   * - level
     - database
     - cells written
     - scan flip-flops
   * - nprach_part
     - 3_place.odb of the rebuilt partition (chains stitched after global placement)
     - 43,993
     - 3,476
   * - nprach_part
     - 4_cts.odb of the same build, with its clock tree
     - 46,919
     - 3,476
   * - nprach_top
     - 3_place.odb of the top (die 4011.36 x 2460.78 um, as in run top-place-2)
     - 31,667 and four ``nprach_part``
     - 5,482 of its own, 19,386 in all

Results
-------

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - traced and shifted length
   * - partition 0 to 3
     - clk
     - 869 each
   * - top 0 to 15, through ``u_partK`` chain k
     - clk
     - 869 each
   * - top 16 and 17
     - clk
     - 2,181 and 2,180
   * - top 18 and 19
     - bus_clk
     - 523 each
   * - top 20
     - reg_clk
     - 75

Every chain's simulated length equals its traced length, and the chains hold all 3,476 scan flip-flops of the
partition and all 19,386 of the top (5,482 + 4 x 3,476)::

  scan-shift: chain 16: shifted 2181, traced 2181, ok
  scan-shift: 19386 of 19386 scan flip-flops on the chains
  scan-shift: PASS

.. list-table::
   :header-rows: 1

   * - run
     - cycles shifted
     - compile
     - simulation
     - total
   * - scan-shift-part on 3_place.odb
     - 1,125
     - 5 s
     - 34 s
     - 43 s
   * - scan-shift-part on 4_cts.odb
     - 1,125
     - 5 s
     - 43 s
     - 51 s
   * - scan-shift-top, partition 3_place.odb
     - 2,437
     - 21 s
     - 757 s
     - 787 s
   * - scan-shift-top, partition 4_cts.odb
     - 2,437
     - 19 s
     - 791 s
     - 817 s

Simulator and cell models
-------------------------

The check runs in Icarus Verilog with the kit's own standard-cell and SRAM models (``FUNCTIONAL``). Verilator
ignores the specify blocks of these models, which drive the flip-flops' delayed clock and data nets, and it has
no unknown state, so a chain that never fills could not be told apart. The top's 13 minutes are acceptable for a
check that runs once a database is final.

In zero-delay simulation the kit's flip-flops race each other behind a clock tree. The check therefore works on
a run-time copy of the models in which every flip-flop state changes 0.1 ns after its clock edge. Without that
delay the partition's 4_cts.odb netlist loses bits on every chain:

.. list-table::
   :header-rows: 1

   * - partition chain
     - 0
     - 1
     - 2
     - 3
   * - shifted length, kit models unchanged
     - 849
     - 820
     - 830
     - 838
   * - shifted length, flip-flop state delayed 0.1 ns
     - 869
     - 869
     - 869
     - 869

Net names after the clock tree
------------------------------

In the partition after the clock tree, 213 nets (250 in the later build) share their name with an instance, all
of them ``sram_skew_delay`` buffers and their nets. Verilog keeps nets and instances in one name space, so the
netlist that ``write_verilog`` gives does not compile (``'u_store0/sram_skew_delay...' has already been declared
in this scope``). The netlist writer renames such nets in its own session before it writes the file, and the
database is not changed. Any other tool that reads a netlist written from these databases meets the same
clash.

Broken chain
------------

``make scan-shift-bad`` writes the partition netlist, ties ``SCD`` of the 435th of the 869 flip-flops of chain 1
to 0 in a copy, and runs the partition check on the copy. On the rebuilt partition's 3_place.odb the check exits
with status 1::

  break_chain: SCD of u_diff_corr/previous_words[91]$_DFFE_PP_, flip-flop 435 of 869 on chain 1, tied to 0
  scan-shift: chain 1 traced: FAIL, broken after u_diff_corr/previous_words[111]$_DFFE_PP_: no scan flip-flop or scan_out follows (434 scan flip-flops before)
  scan-shift: 3041 of 3476 scan flip-flops on the chains
  scan-shift: chain 1: FAIL, scan_out never follows the delayed scan_in, stuck at 0 from cycle 434
  scan-shift: FAIL 3 error(s), first: chain 1 broken after u_diff_corr/previous_words[111]$_DFFE_PP_: no scan flip-flop or scan_out follows

A missing database and a tool time-out (``SCAN_TIMEOUT``) end in ``scan-shift: FAIL`` too.

Not checked
-----------

* The final databases (5_route.odb, 6_final.odb) have not been run.
* The bench drives clk, bus_clk and reg_clk from one 40 ns clock, so a chain that mixed clock domains would still
  shift. The domain of each chain is taken from the stitching, not checked here.
* The simulation has no delays, so shift timing (setup and hold on the scan paths) is left to static timing in
  shift mode.
* Capture, the reset paths and the SRAMs' behaviour in shift mode are not checked. Only ``SCD`` to ``Q`` and
  the buffers, delay cells and inverters between them are traced.
* Fill, decap and other cells without signal pins are left out of the netlists.

Run scan-shift-2: routed partition, globally routed top
-------------------------------------------------------

``make scan-shift-part`` shifted through the four chains of the partition of run part-route-3 after its ECO
(44 s), and ``make scan-shift-top TOP_ODB=.../5_1_grt.odb`` through the 21 chains of the top of run top-route-1
after its clock trees and global route, with that partition netlist in each ``u_partK``.

=====================  ======================================  =========
netlist                chains                                  result
=====================  ======================================  =========
partition, 6_final     4 of 869                                PASS
top, 5_1_grt           16 of 869 through the partitions,       PASS
                       2,181 and 2,180 (clk), 523 and 523
                       (bus_clk), 75 (reg_clk)
=====================  ======================================  =========

The top is not routed yet, so its final netlist is still to be shifted.

Run scan-shift-3: final databases of both levels
------------------------------------------------

``make scan-shift-part`` shifted through the four chains of the partition of run part-eco-3 (869 flip-flops
each, 3,476 in all) in 40 s, and ``make scan-shift-top`` through the 21 chains of the top of run top-route-4
with the partition's final netlist in every copy (19,386 flip-flops: 16 partition chains of 869, two ``clk``
chains of 2,181 and 2,180, two ``bus_clk`` chains of 523 and one ``reg_clk`` chain of 75) in 983 s, on a loaded
machine. Every chain shifted its traced length, and both ended in ``scan-shift: PASS``.

Run scan-shift-4 on top-route-7
-------------------------------

``make scan-shift-top`` on top-route-7's final database (commit ff291dd) and part-route-5's, 2,437 shift cycles
in 1,157 s, ended with ``scan-shift: FAIL 2 error(s)``. The 16 partition chains (869 flip-flops each), the two
``clk`` chains of the top (2,181 and 2,180) and the ``reg_clk`` chain (75) shifted their traced lengths. Both
``bus_clk`` chains failed::

  scan-shift: chain 18: FAIL, scan_out never follows the delayed scan_in, stuck at 0 from cycle 172
  scan-shift: chain 19: FAIL, scan_out never follows the delayed scan_in, stuck at 0 from cycle 172

Cause, read from the shift netlist (build/scan_shift/top/nprach_top.v): the beam pipe's staged reset release
(an RTL change after the freeze, specification "Changes after the freeze") made ``stage2_release``,
``stage3_release`` and ``stage4_release`` flip-flops whose outputs are the asynchronous resets of stages 2 to 4.
Scan replaced them like every other flip-flop and stitched them into the ``bus_clk`` chains
(``u_beam_pipe/stage2_release$_DFF_PN0_`` is an ``sg13g2_sdfrbpq_1`` with ``SCD`` from ``stage2[113]``), so in
shift the shifted data drives the reset of 261 flip-flops of each later stage and clears the chain. The
specification requires the reset ports to reach the flip-flops in shift, as the reset synchronizers' bypass
does; the release registers have no such bypass. The sign-off tool's checks do not trace chains, and the formal
check of the change (``make formal-beam-pipe``) compared functional behaviour only, so this was first seen
here. The earlier top run that passed scan shift (top-route-4) predates the change.

The fix is in the RTL: each stage takes its reset from ``bus_rst_n`` while ``test_mode`` is high, as the reset
synchronizers do (rtl/top/beam_pipe.sv, specification "Changes after the freeze"). ``make formal-beam-pipe``
still proves the functional behaviour unchanged with ``test_mode`` at 0. The top has not been built again with
it (its rebuild, ECO and sign-off take about three and a half hours), so the scan shift has not yet been seen
to pass, and the row scan_shift_top stands in signoff/pending.

Run scan-shift-5 on top-route-8b
--------------------------------

``make scan-shift-top`` on top-route-8b's database after its two ECO rounds and the port step (commit ecbb0c2,
the RTL with the beam pipe's test-mode bypass) and part-route-5's, 2,437 shift cycles in 1,059 s beside the
top's sign-off run, ended with ``scan-shift: PASS``. All 21 chains shifted their traced lengths: 16 partition
chains of 869, the ``clk`` chains of 2,181 and 2,180, the ``bus_clk`` chains of 525 and 524 (three flip-flops more
than top-route-4's 523 and 523: the three stage release registers, which were added with the staged release and
no longer clear their stages in shift), and the
``reg_clk`` chain of 75::

  scan-shift: chain 18: shifted 525, traced 525, ok
  scan-shift: chain 19: shifted 524, traced 524, ok
  scan-shift: PASS

Run scan-shift-6 on top-route-8b's final database
-------------------------------------------------

The drive step (commit e70d246) then sized one buffer on scan_en's tree and routed its two nets again.
``make scan-shift-top`` on that final database ended with ``scan-shift: PASS`` in 1,114 s, with the same
chain lengths as scan-shift-5 (every chain shifted its traced length). The row scan_shift_top is out of
signoff/pending.
