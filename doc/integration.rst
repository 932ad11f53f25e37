Dungarvan-NPRACH integration notes
==================================

``nprach_top`` is delivered to the payload chip as a hardened block. It contains four copies of the partition
``nprach_part`` (``u_part0`` to ``u_part3``), one for each hop set, and the top logic in a spine that runs from
west to east between them. Each partition holds three RM_IHPSG13_1P_1024x64_c2_bm_bist and two
RM_IHPSG13_1P_256x64_c2_bm_bist macros of IHP SG13G2. ``A_DLY`` is tied high and the BIST inputs are tied
inactive inside the partition, and no memory test port reaches the top. The 261-signal beam bus of the
neighbouring channelizer passes through the block from west to east on ``bus_clk``.

Ports, registers and report formats are given in the interface description, and the arithmetic behind the reports
in the specification.

Views
-----

``make handoff`` writes the views of both levels to build/handoff/. The table lists the files of its run in
release 1.4's ``make signoff`` (run signoff-release-5, commit e2ae4ac, 2026-12-26), with their sizes. The
partition's files are those of releases 1.0 to 1.3 but for their dates, since its layout is theirs (run
part-route-5); the top's are new, from its layout with the mended RTL and its own layer RC.

============================================  ===================================================================  ===========
file (build/handoff/)                         contents                                                             size
============================================  ===================================================================  ===========
nprach_top/nprach_top.gds                     full layout, the partitions' GDS and the kit's SRAMs merged           113.5 MB
nprach_top/nprach_top.lef                     abstract of the top: outline, pins with their layers, obstructions   136.9 kB
nprach_top/nprach_top_{slow,typ,fast}.lib     timing model, one for each corner, each written in a session of      617 kB each
                                              its own from sign-off's parasitics of that corner
nprach_top/nprach_top.v                       gate-level netlist after routing (partitions as instances)           10.7 MB
nprach_top/nprach_top_CORNER.spef             sign-off's extraction, slow_1p08V_125C, typ_1p20V_25C,               39.6 MB each
                                              fast_1p32V_m40C
nprach_top/nprach_top.{func,shift}.sdc        clocks, port budgets and case analysis of each mode                  5 kB, 4 kB
nprach_part/nprach_part.gds                   the partition's layout, the one that passed its own DRC and LVS      62.5 MB
nprach_part/nprach_part.lef                   the partition's abstract, Metal1 to Metal5 obstructed over the        35.0 kB
                                              outline, TopMetal1 supply stripes as pins
nprach_part/nprach_part_{slow,typ,fast}.lib   the partition's timing model per corner (clock-tree-path arcs at     154 kB each
                                              its port registers' mean clock arrival)
nprach_part/nprach_part.v, _CORNER.spef,      netlist, sign-off's extraction per corner, constraints               13.7 MB,
nprach_part.{func,shift}.sdc                                                                                        49.9 MB each
tech/setRC.tcl, layer_rc_corners.tcl          the set-up's layer and via RC, and each layer's slow and fast RC
                                              from the kit's corner extraction rules (flow/tech/corner_rc.py)
tech/setRC_top.tcl,                           the top's set-up and corners, with Metal2 to Metal5 from OpenRCX's
layer_rc_corners_top.tcl                      fits on the routed top (flow/nprach_top/setRC.tcl)
tech/project.mk, make_tracks.tcl,             the cells kept from the optimizer, the routing tracks and the
fastroute.tcl                                 global-route layer adjustments
tech/stage_slack_{nprach_part,nprach_top}     the slack of each stage at the slow corner (make flow-figures)
============================================  ===================================================================  ===========

The top's flow reads another copy of the partition's abstract (build/top_flow/nprach_part_flow.lef), obstructed
only to Metal4, with Metal5 obstructed over each partition in the top's floorplan; that copy is a flow file and
is not handed off. The top's Liberty times the partitions by their own views, so its slack leaves out paths
inside a partition; flat timing needs the netlists and SPEF of both levels (``make flat-timing``).

The partition's abstract carries no antenna values, so a top's ``check_antennas`` does not see the gates behind
its input pins. Each input of the partition has an antenna diode beside its pin and one beside each gate that it
drives, and each SRAM input with a driver other than a tie cell has one beside its pin (doc/floorplan.rst,
"Antenna diodes"). The diode beside a Metal2 input pin may be joined inside the partition only through Metal3,
so a top whose wire reaches such a pin on Metal1 or Metal2 needs a diffusion of its own on the net, joined below
Metal3; nprach_top puts a diode under each of these 68 pins (doc/floorplan_top.rst, "Pins"). ``make
antenna-strict-top`` checks the merged GDS with the partitions' and SRAMs' metal and gates in it.

The top's own abstract carries no antenna values either, so the chip's ``check_antennas`` and
``repair_antennas`` see no gate behind a pin of nprach_top. Each west input of the top (``bus_clk`` among them,
on Metal3 and Metal5) has a diode beside its pin and one beside each gate that it drives, and each north and
south input below TopMetal1 (Metal2 and Metal4) has one beside the gate nearest its pin, so that the gates are
guarded whatever metal the chip's wire reaches the pin with (doc/floorplan_top.rst, "Pins"); ``make
antenna-pins-top`` checks this with 300 um of wire on each of these pins. The inputs on TopMetal1 are not put to
that check, and clk and reg_clk have no diode at their pins, since the chip's wire joins them on the highest
signal layer, at the same stage as its driver; a chip that joins its driver to such a wire only through TopMetal2
must guard them itself.

Three limits of these views are known. In release 1.2's top SPEF, seven input pin wires of 1.1 to 1.2 mm in the channel
between the west and east partitions carry almost none of their wire resistance (``csr_addr[0]``,
``csr_wdata[20]``, ``csr_wdata[21]``, ``csr_wdata[24]``, ``csr_wdata[26]``, ``csr_wdata[27]`` and
``ing_data[11]``, up to 499 ohm missing each), because OpenRCX drops it, and the top's Liberty is written from
that SPEF. With the resistance added, these inputs lose 24 to 26 ps of setup and keep at least 3.49 ns
(diagnosis rc-diag-2, runs/flow_figures.rst), so you can leave them as they are or add 30 ps to their input
delays. Release 1.3's top SPEF was not read for these wires. The partition's slow and fast models are written from its nominal extraction, and their setup and hold
constraints are taken at an ideal input slew. Both affect only the top's own timing of the partitions, which flat
timing checks.

Clocks and resets
-----------------

=========  ==========  ==========  ===========  ==================================================================
clock      frequency   period/ns   reset        domain
=========  ==========  ==========  ===========  ==================================================================
clk        103 MHz     9.708       rst_n        partitions, ingress, hop_gen, noise_est, report_merge, register
                                                file
bus_clk    156.25 MHz  6.4         bus_rst_n    beam_pipe
reg_clk    25 MHz      40          reg_rst_n    register port front end
=========  ==========  ==========  ===========  ==================================================================

The three clocks are asynchronous to each other. Each reset is active low, is asserted asynchronously and is
released through a two-stage synchronizer in its clock domain. The partitions synchronize ``rst_n`` once more.
A clock must therefore be running when its reset is released.

The resets are independent and can be released in any order. The recommended order is as follows.

1. Release ``bus_rst_n`` when the beam bus is needed. ``beam_out`` is zero through the sixth rising edge of
   ``bus_clk`` after the release and equals ``beam_in`` four edges earlier from the seventh: ``beam_in`` is taken
   from the third edge after the release on.
2. Release ``reg_rst_n`` and ``rst_n``, in either order. A register access made while the core is still in
   reset waits and is performed once after the release.
3. Program the registers as described below.
4. Let the front end mark occasions with ``ing_start``. ``ing_ready`` is low during the core reset and rises at
   the third rising edge of ``clk`` after ``rst_n`` rises, and ingress drops beats until the next ``ing_first``.

In the ``shift`` mode, ``scan_en`` and ``test_mode`` are 1, all clocks run with a 40 ns period, and the reset
synchronizers are bypassed so that the reset ports reach the flip-flops. The 21 scan chains are listed below.

===============  ==========================
scan_in bits     chains
===============  ==========================
4K to 4K+3       partition ``u_partK``
16, 17           top logic on ``clk``
18, 19           top logic on ``bus_clk``
20               top logic on ``reg_clk``
===============  ==========================

``scan_out`` is numbered as ``scan_in``. The clock gates have their test enable tied to ``scan_en``.

Pins
----

=================================================================  ======  ============================================
ports                                                              side    placement
=================================================================  ======  ============================================
ing_valid, ing_ready, ing_data, ing_first, ing_start               north   near the centre, on TopMetal1 over the
                                                                           partitions
rpt_valid, rpt_ready, rpt_data                                     south   near the centre, on TopMetal1 over the
                                                                           partitions
csr_req, csr_ack, csr_write, csr_addr, csr_wdata, csr_rdata        south   near the centre, on TopMetal1 over the
                                                                           partitions
clk, rst_n, reg_clk, reg_rst_n                                     south   near the centre, on TopMetal1 over the
                                                                           partitions
bus_clk, bus_rst_n                                                 west    spine end, beside beam_in
beam_in                                                            west    spine end
beam_out                                                           east    spine end
scan_in, scan_en, test_mode                                        west    spine end
scan_out                                                           east    spine end
=================================================================  ======  ============================================

The ingress, report and register port signals are registered at the edge of the spine. The wire from a north
or south pin to its register is counted in the port budgets of the SDC, and the long pin wires carry antenna
diodes. The ingress and report interfaces of the chip must meet the port budgets given in the SDC.

Power
-----

The block is supplied through TopMetal2 stripes, which run from west to east and are fed at their west and east
ends, 5 um inside the die edge: VDD stripes at y = 40 + 100k um and VSS stripes at y = 20 + 100k um (k = 0 to
25), 52 feed points for each rail, as the top's sign-off configuration lists them. The partitions route
signals up to Metal5 and carry their grid on TopMetal1, which the top's TopMetal2 stripes join. The budget for
static IR drop is 3% of the supply for each rail, 2% inside a partition and 1% in the top. Sign-off's static
analysis, with ideal supplies at the feed points, read 0.20% in the partition (run part-signoff-6, 2.4 mV) and
0.50% in the top (top-route-7, 6.0 mV at the noise estimator's clock gate), each against its own share; the
project's split of run ir-split-3 reads 0.22% in the partition and 0.57% in the top (top-route-8b, 6.1 mV).

Clock latency and beam bus
--------------------------

Mean clock arrival at the port registers, from the clock port, and the spread of those registers about it, as
the clock check of sign-off run top-signoff-8b (top-route-8b's final layout) printed them; the port budgets of
constraints/nprach_top.func.sdc count from these means:

=========  ==========  ==========  ==========  =======================================
clock      slow (ns)   typ (ns)    fast (ns)   port registers, skew at slow
=========  ==========  ==========  ==========  =======================================
clk        4.445       2.745       1.821       211 registers, 0.188 ns
bus_clk    2.816       1.749       1.167       522 registers (beam pipe), 0.049 ns
reg_clk    1.248       0.782       0.523       69 registers (register port), 0.037 ns
=========  ==========  ==========  ==========  =======================================

Inside each partition the port registers see ``clk`` 3.161 ns (slow), 1.953 ns (typ) and 1.293 ns (fast) after the
partition's clock pin (sign-off run part-signoff-7), and the top's tree reaches that pin accordingly. The chip
must give each clock a source with its period (9.708, 6.4 and 40 ns) and must time the ports against these
latencies; its own latency to the clock ports adds to them.

The beam bus crosses the spine from ``beam_in`` at the west end to ``beam_out`` at the east end through four
register stages of 261 bits on ``bus_clk``, each placed in a region of the spine (flow/nprach_top/spine.tcl; the
regions are lifted after global placement, and the stages stay near them): stage 1 at x = 0 to 120 um, stage 2
at 1,224 to 1,345 um, stage 3 at 2,509 to 2,630 um and stage 4 at 3,734 to 3,855 um, on the spine between
y = 1,134 and 1,436 um. ``beam_out`` follows ``beam_in`` by four ``bus_clk`` edges.

Register programming
--------------------

Program the registers after each core reset in the order below. Addresses are word addresses on ``csr_addr``.

====  =======  ==========  =====================================================================================
step  address  register    action
====  =======  ==========  =====================================================================================
1     0x00     ID          read, to confirm the design (0x4E505201)
2     0x02     CELL_ID     write the cell identity to bits 8:0, with all hop sets disabled
3     0x03     STATUS      read until bit 0 is 1 (hopping table ready, about 3,000 ``clk`` cycles)
4     0x08+K   HOP_CFG(K)  write REPS (e, R = 2^e) to bits 2:0, FORMAT to bit 4 and THRESHOLD to bits 31:16
5     0x04     GAP         write the number of symbol groups that the front end sends during the 40 ms gap
6     0x01     ENABLE      set bit K for each hop set in use
====  =======  ==========  =====================================================================================

For example, HOP_CFG(K) = 0x0DC00007 selects 128 repetitions in format 0 with the reset threshold of 3520. A
change of HOP_CFG takes effect at the next occasion of the hop set, because the partition takes its settings at
the first word of an occasion.

While the block runs, STATUS bits 7:4 show which hop sets are in an occasion and bits 11:8 which partitions are
ready on ``smp_``. FLOOR(K) holds the noise floor last sent to partition K, and OCCASIONS(K) counts the occasions
of hop set K.

Known limits
------------

* A core reset clears the register file and the hopping table. The whole programming sequence must be repeated,
  starting with the write of CELL_ID.
* The GAP register must match the framing of the front end during the 40 ms gap. With a wrong value, repetitions
  64 to 127 of a 128-repetition occasion are taken from the wrong symbol groups. One GAP value serves all four
  hop sets.
* An occasion that starts while the hopping table is being built reads the table before the write of CELL_ID,
  which after a core reset is no table. Once STATUS[0] has risen on the new table, an occasion that starts while a
  hop set is in capture reads the table in use at its first beat (beat 6K), and the new table takes over only at
  the first cycle in which no partition is in an occasion. While occasions follow one another without a break,
  that cycle does not come, so leave a break after a write of CELL_ID.
* A core reset clears the noise-floor history. Detection is reliable only after eight occasions of a hop set have
  completed since the reset.
* When ``rpt_ready`` is held low for longer than a symbol group, an ``ing_start`` for a partition that has not
  finished reporting holds the whole ingress link until that partition has reported.
* A register reset during an access drops ``csr_ack``, and the access may or may not have been performed. The
  master must repeat it.
