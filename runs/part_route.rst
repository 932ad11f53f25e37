Partition clock tree and routing
================================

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
