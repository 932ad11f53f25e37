Partition clock tree and global route
=====================================

The first pass beyond placement took the partition of run part-place-3 (1985.76 by 1088.64 um) through the
clock tree and into global routing, with eight threads. It stopped at global route, because the overflow never
reached zero, so there is no detailed route, no GDS and no layout for the sign-off checks yet.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ns)
     - hold WNS / TNS (ns)
     - time
   * - placement
     - +0.327 / 0
     - -0.309
     - 
   * - clock tree and repair (4_cts.odb)
     - +0.046 / 0
     - +0.017 / 0 (slow corner +0.030)
     - 3 min 53 s
   * - global route, before its repair (scratch session)
     - -4.140 / -132.1
     - -0.484 / -26.05
     - about 10 min

The clock tree clocks the registers around each SRAM 0.65 to 0.85 ns after the macro, on 18 to 24 leaf nets per
SRAM (flow/nprach_part/sram_skew.tcl), and hold at the fast corner closes after the tree. The tree has 773 clock
buffers, the skew added 100 buf_2 and 281 delay cells, and hold repair 623 buffers: 45,722 instances and
608,559 um2 of standard cells. Setup after the tree is +0.046 ns, under the stage margin of +0.15 ns, because
legalizing the repair's buffers lost about 0.1 ns.

Global route overflowed in every attempt:

.. list-table::
   :header-rows: 1

   * - attempt
     - settings
     - total overflow
   * - 1
     - the platform's 30% track reserve, the tree's double spacing on clock nets
     - 8,743 to 13,141, not converging, stopped after 12 minutes
   * - 3
     - reserve 0.15, 0.05, 0.15, 0.05 on Metal2 to Metal5, clock spacing removed, 15 iterations
     - 1,745
   * - 4
     - as 3, with 129 buffers where nets leave each channel, 30 iterations
     - 3,691
   * - 5
     - as 3, 30 iterations
     - 2,736 (Metal2 1,051, Metal3 596, Metal4 973, Metal5 116)

About 90% of the overflow lies over the SRAMs, where no layer runs north to south: the SRAMs block Metal1 to
Metal4, and Metal5 runs west to east. The worst of it is straight over G0 and G1. A write-data bit of the storage
SRAMs feeds S0, whose pins face channel A, and S2, whose pins face channel B, so its net must cross the two grid
SRAMs between the channels. The rest cuts the corners of S0 and S2 near the column's east edge, and the channels
themselves are about 80% full of cells. The setup paths after global route are the same nets: lane 0's
``pending_half`` and G0's ``write_data_q``.

The cause is the column order of the plan, which pairs each storage SRAM with a grid SRAM in one channel. The next
floorplan should let S0 and S2 face one channel and G0 and G1 the other, so that no storage net crosses a grid
SRAM, and leave room in the channels for about 1,000 hold and skew cells. That is a change of the plan, and it
gets the design review before it is built. The clock tree, its SRAM skew and the repair after
it (flow/nprach_part/post_cts.tcl) stay as they are.

A sign-off run on this state (all checks) passed lock, design, size, bench and coverage, left mutants open, and
failed every layout, timing and deck check for want of 6_final.odb. The early run on 4_cts.odb passes sdc,
constrained and exceptions, with 6,952 scan pins undriven: the scan chains are not stitched yet.
