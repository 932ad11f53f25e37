Partition clock tree and routing
================================

Run part-route-5
----------------

Run part-route-5 took the partition from an empty build/ to GDS with ``make part-gds`` (eight threads), at
commit 8b34c29 for synthesis to detailed route and 44985b3 for the second ECO round: the RTL of part-route-4,
the kit's corner RC in the set-up, and the stage margins of doc/floorplan.rst. Two things were done by hand
and are listed here. A top build started while the partition was being synthesized, and its make rebuilt the
partition's synthesis, floorplan and global placement in the same folder at the same time (same inputs, same
thread count); the partition's own run carried on, and the global-placement database that the second make
wrote 8 s later was dated back to before placement's next step. The second ECO round stopped on RSZ-0074 in its
last design-rule repair (below); flow/eco.tcl now goes on past that error, and round 2 was run again by hand
with the Makefile's command on the same sign-off parasitics.

==========================================  ==========================  ============  ===============
stage                                       setup WNS (ns), slow        hold (ns)     time
==========================================  ==========================  ============  ===============
placement (3_place), margin +0.10           +0.003                                    5 min 37 s
clock tree and repair (4_cts), margin 0.30  +0.32                       +0.08         2 min 56 s
global route, before / after repair         -0.776 / +0.010             +0.100        6 min 1 s
detailed route (5_route)                    0 violations                              82 min 33 s
ECO round 1 on sign-off's parasitics        +0.08 / +0.15               +0.03 / ...   about 10 min
ECO round 2 on sign-off's parasitics        +0.20 / +0.20               -0.345 /      6 min 46 s
                                                                        +0.08
==========================================  ==========================  ============  ===============

The times are with other runs on the machine (a top placement beside the global route, about 20 minutes in
all). Detailed routing went from 27,619 violations after the first pass to 16,861, 15,593, 687, 2 and 0, then
repaired antennas (74 nets on the global routes) in two more routing passes. Global routing lost 1.1 ns on the
tree's estimate (from +0.32 to -0.776 ns, led by lane 1's ``held_word``), more than the tree's margin, and its
repair closed it to +0.010 ns, short of its margin of 0.10 ns on one endpoint.

Round 1 found 13 capacitance and 13 fanout violations at its 15% margin and added 19 buffers, one upsize and
9 hold buffers. Round 2 read hold -0.345 ns on the shift path into ``u_store0/write_data_q[18]`` (its scan
input), which round 1 had not seen, and mended it with 3 hold buffers.

Runs part-route-5a and 5b (stopped at global route)
---------------------------------------------------

Both started from an empty build/ at commit 023420a, with the technology set-up's new slow and fast layer RC
(flow/tech/corner_rc.py), the stage margins of doc/floorplan.rst, and one RTL change to close the write-data
misses of part-route-4: each storage SRAM had a write-data register of its own in ``store_write``, loaded only
with its own words, placed beside its SRAM's input registers instead of one register driving 1.1 mm of wire to
all three.

.. list-table::
   :header-rows: 1

   * - run
     - placement setup (ns)
     - delay cells after the tree (all / write data)
     - global-route overflow
   * - part-route-5a: per-SRAM registers
     - +0.003
     - 1,965 / 547
     - 3,317
   * - part-route-5b: the same registers lagged with their SRAM's input registers
     - +0.003
     - about 1,970 / 564
     - 3,250

The input registers of each SRAM are clocked about 0.8 ns after it for the SRAM's input hold
(flow/nprach_part/sram_skew.tcl). The single register's 1.1 mm of wire had given its paths that delay; the
registers beside the SRAMs needed it as delay cells, about three for each of the 192 bits, and hold repair put
them in the SRAM channels, where the congestion report's overflows lie (usage 45% on Metal2 and 55% on Metal3,
against 40.5% and 45.7% in part-route-2). Lagging the new registers with the input registers (5b) only moved
the hold delay to their inputs (280 cells) and to the lag differences between leaf nets (284). The RTL change
was taken back (commit 8b34c29); the write-data misses are left to the repairs, which now read the kit's
maximum capacitance at the slow corner.

Run part-route-2 took the partition from the new SRAM column to GDS with eight threads: S0 and S2 face
channel A, G0 and G1 face channel B, soft blockages keep global placement out of both channels, the four scan
chains are stitched after global placement, and the technology set-up takes its wire resistance from OpenRCX.
Global route finished with no overflow, and detailed routing with no violation.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ns)
     - hold WNS (ns)
     - time
   * - placement, ideal clocks (3_place.odb)
     - +0.218 / 0
     - -0.291
     - 5 min 25 s
   * - clock tree and repair (4_cts.odb)
     - +0.12 / 0
     - +0.05
     - 2 min 32 s
   * - global route and its repair (5_1_grt.odb)
     - -0.516 / -2.9 (stopped at the stage margin of -0.45)
     - +0.060
     - 4 min 47 s
   * - detailed route (5_route.odb)
     - see the sign-off record
     - 
     - 52 min 28 s
   * - final report, fill and GDS
     - 
     - 
     - 2 min 12 s

The clock tree clocks every SRAM's port registers 0.66 to 0.85 ns after the macro (the SRAM clock arrives at
2.66 to 2.73 ns for G0 and G1 and at 3.54 ns for S0 to S2). Global placement diverged once near the end and went
back to the snapshot of iteration 1,390 (overflow 0.19), as in earlier runs. The global route's repair left two
endpoints under -0.45 ns, both in lane 1's fold (``held_word``, ``pending_half``), read on global-route
parasitics.

Global route
------------

The first global route of the new column (old wire resistance, logic free to enter the channels) still
overflowed by 769. Nearly all of it was capacity-0 edges over G0: lane 0 nets left channel B northwards over
the SRAM, because global placement had put 2,231 lane cells into channel B and 403 into channel A, and the mouth
of channel B was full. With the soft blockages and the tie cells placed beside the port registers, the channels
hold only the port registers, their tie cells, and the clock and hold cells that legalization puts there.

============================  =========  ========  ========  ========  ========
global route                  total      Metal2    Metal3    Metal4    Metal5
============================  =========  ========  ========  ========  ========
part-route-1 (old column)     2,736      1,051     596       973       116
new column, first try         769        107       127       492       43
part-route-2                  0          0         0         0         0
============================  =========  ========  ========  ========  ========

Usage at the end of global route was 40.5% on Metal2, 45.7% on Metal3, 3.5% on Metal4 and 11.1% on Metal5, for
3,022,171 um of wire.

Detailed route
--------------

=========  ===========
iteration  violations
=========  ===========
0          26,954
1          16,531
2          15,776
3          611
4          0
=========  ===========

The antenna repair then added diodes and routed them in four more iterations, from 3,436 violations to none.

The layout picture is runs/nprach_part_routed.png (the flow's routing view, reduced): the SRAM column on the west
half with S1 in the north-east corner, and the port-register wires leaving both channels east on Metal5.

Timing ECO
----------

flow/eco.tcl repairs the routed database of run part-route-3 on the parasitics that sign-off extracts at the slow
and fast corners: it buffers the unbuffered input ports, repairs design rules, setup and hold, legalizes only
the cells it changed, clears their nets' wires and routes them again, then repairs antennas in the same routing
session. ``make part-final`` runs it twice, each round on fresh sign-off parasitics.

===============  =========================================  =======  =======  =================================
run              what changed                               cells    nets     ECO's own view at its end
                                                            changed  cleared  (setup / hold, nominal RC)
===============  =========================================  =======  =======  =================================
part-route-3     first ECO (commit 63ce017)                 38       62       +0.10 / +0.05
ECO
part-eco-2       round 1 of commit c055c3e: database        95       157      +0.15 / +0.08
                 written before extraction, antenna
                 repair after routing, fitted layer
                 capacitance, no pin swaps
part-eco-3       round 2 (commit c6dab1f), on part-eco-2's  3        0        +0.12 / +0.08
                 sign-off parasitics
===============  =========================================  =======  =======  =================================

The first ECO lost every minimum-area patch of the router (68,926 of them): OpenRCX's extraction, which the ECO
ran before writing its database, drops the patches from the database (a scratch session on 6_1_fill.odb read
68,926 patches before extract_parasitics and none after it), while detailed routing itself keeps them. The ECO now
writes its database and DEF first and extracts after.

The first ECO also misjudged its changes. It closed setup to +0.10 ns by its own timing and sign-off read -0.213
ns, and a hold buffer it inserted read +0.05 ns and -0.12 ns. By reasoning on the reports, two causes stand out:
the nets that it changed were estimated with the set-up's layer capacitance, which gives Metal5 less than half of
what OpenRCX extracts (runs/flow_figures.rst), and a net that it splits keeps the extracted parasitics of the whole
old net. The ECO now estimates with the fitted capacitance and swaps no pins. In part-eco-2, setup, antenna and
routing then passed at sign-off, and one write-data register into u_store1 (``write_data_q[50]``) missed hold by
0.13 ns: its far loads had gone behind a hold buffer, and the round had read the shortened net with the old net's
parasitics. Round 2 (part-eco-3) read it extracted and added one hold buffer. A hold buffer of part-eco-2,
``hold17333`` (a delay cell driving the three ``write_data_q[38]`` registers 1.1 mm apart), drives 310 fF against
sign-off's 300 fF; design-rule repair in round 2 saw it and changed nothing, and it is listed in signoff/pending.

In run part-eco-3, a second design-rule repair after hold stopped round 2 on RSZ-0074 (a net whose incremental
global route it could not read); it had changed nothing in round 1, so it was taken out and the round run again.
It is back in flow/eco.tcl since commit bc25dc4 for the hold buffers' loads, and ran without that error in both
rounds of run part-route-4, where it again changed nothing (see below).

Run part-route-4
----------------

Run part-route-4 took the partition from synthesis to GDS with ``make part-gds`` (commit bc25dc4, eight threads,
on a machine shared with the top's DRC run and its routing trials). It has two changes: the RTL of ``part_ctrl``
opens the pass-1 and lane clock gates during the core reset (specification, section "RTL freeze";
runs/random_start.rst), and the technology set-up's layer capacitance is OpenRCX's fit on part-route-2
(runs/flow_figures.rst). The second ECO round's sign-off folder held files from an earlier session, sign-off
refused it, and the round was run by hand with the same command; the Makefile now clears the folder first.

========================================  ==========================  =============  ===============
stage                                     setup WNS / TNS (ns)        hold (ns)      time
========================================  ==========================  =============  ===============
placement (3_place), nominal estimate     +0.011 / 0                                 about 6 min
clock tree and repair (4_cts)             +0.121 / 0                                 about 1 min
global route and its repair (5_1_grt)     -0.075 / -0.19                             4 min
detailed route, antenna repair (5_route)  +0.116 / 0 (extracted)                     62 min
ECO round 1, at its start (sign-off       -0.34 / -3.08               +0.01          23 min
parasitics), at its end (own view)        +0.11 / 0                   +0.08
ECO round 2, at its start, at its end     +0.03 / 0, +0.16 / 0        +0.01, +0.08   10 min
sign-off (slow corner, max RC)            pass at every corner        -0.158
========================================  ==========================  =============  ===============

Detailed routing reached no violation at its fourth iteration. Round 1 added or resized 102 cells (21 buffers
for 50 design-rule nets, 41 upsized cells for setup, 36 hold buffers) and routed 163 nets again; round 2 changed
12 cells and 15 nets. The design-rule repair after hold saw 37 capacitance violations at its 15% margin in round
1 and changed none of them. The sign-off run (runs/signoff.rst) passes setup, gate-level simulation from random
starts, LVS, antenna and routing, and misses hold by 0.158 ns on one write-data register into u_store1
(``write_data[16]`` to ``write_data_q[16]``) and the capacitance limit on four write-data registers (up to
315.8 fF): the same long write-data wires from ``u_store_write`` to the SRAM input registers as in part-eco-3.
A third ECO round on fresh parasitics was not run in this session.
