Static IR drop split
====================

The specification allows 3% of the supply per rail, 2% inside a partition and 1% at the top. ``make ir-split``
measures each share on its own with OpenROAD's static solver (psm) at the slow corner, 1.08 V, and judges the
worst drop as a percent of 1.08 V. The run below was made on placed databases, because neither level had a
final database yet.

========  ==============================================================  ==================================
level     database                                                        feed points
========  ==============================================================  ==================================
part      3_place.odb of the partition rebuild (new SRAM column, scan     a point every 100 um along each
          chains stitched), 1,985.76 x 1,088.64 um                        TopMetal1 supply pin, 275 a net
top       3_place.odb of the top (die 4,011.36 x 2,460.78 um, from the    the west and east end of every
          partition abstract of 1,985.76 x 1,088.64 um)                   TopMetal2 stripe, 50 a net
========  ==============================================================  ==================================

The partition points stand for the vias of the top's TopMetal2 stripes, one of each net every 100 um. The top
database on disk is the one of the 1,985.76 um partition, not the die of run top-place-3.

Load
----

Every signal net toggles 0.2 times per cycle of its clock (``set_power_activity -global``) and every clock
twice, with the func constraints. OpenSTA's propagation from an input activity was tried first and rejected.
With 0.2 at the inputs the two lane multipliers alone took 92 mW of 155 mW on the earlier partition, and their
product registers read 0.38 mW each, over 30 times a register that sees only its clock. The partition
Liberty view has no power data, so each partition instance at the top is given the partition run's total
power with ``set_pdnsim_inst_power``.

=====================  ===============  =================
figure                 partition        top
=====================  ===============  =================
own cells              40.5 mW          51.1 mW
partitions             none             4 x 40.5 mW
total                  40.5 mW          213.1 mW
=====================  ===============  =================

The sign-off power check uses the workload on the final netlist, and it has not run on either level, so no
figure is compared here.

Results
-------

The run took 81 s wall time (partition 43 s, top 38 s), two threads each.

::

   level  net  load              drop mV  percent   limit result
   part   VDD  any grid node        5.28    0.489   2.0 % pass
   part   VDD  own cells            5.28    0.489   2.0 % pass
   part   VSS  any grid node        3.76    0.348   2.0 % pass
   part   VSS  own cells            3.76    0.348   2.0 % pass
   top    VDD  any grid node        9.85    0.912   1.0 % pass
   top    VDD  own cells            9.85    0.912   1.0 % pass
   top    VDD  partition pins       2.29    0.212   1.0 % pass
   top    VSS  any grid node       16.60    1.537   1.0 % fail
   top    VSS  own cells           16.58    1.536   1.0 % fail
   top    VSS  partition pins       2.28    0.211   1.0 % pass
   ir-split: FAIL top VSS any grid node 1.537 % over 1.0 %, top VSS own cells 1.536 % over 1.0 %

The partition passes with a wide margin. The top fails on VSS. Its worst cell is the noise_est clock gate
(``u_noise_est/u_clock_gate/u_cell``) at x = 1,013.7 um, y = 1,262.2 um in the spine. Before the clock tree
that gate drives all 1,825 pins of its gated clock alone and draws 0.62 mW at one Metal1 spot, and the cells
around it share the same rail segment. The partition's worst cell is its pass 1 clock gate for the same
reason. About 50 um from the gate the top's cells drop 6.5 mV (0.60%). The figure must be taken again on the
database after the clock tree, which spreads that current over the tree's buffers.

Sensitivity to the activity, same databases:

===========  ===============  ================  ===================  ====================
activity     partition power  partition worst   top power (total)    top worst (net)
===========  ===============  ================  ===================  ====================
0.2          40.5 mW          0.489% (VDD)      213.1 mW             1.537% (VSS)
0.5          65.4 mW          0.527% (VDD)      364.6 mW             2.023% (VSS)
===========  ===============  ================  ===================  ====================

The partition pins at the top stay near 0.35% at 0.5, so the TopMetal2 stripes carry the load easily and the
top's share is spent in the spine, between the Metal1 rails and TopMetal1.

Checks of the check
-------------------

A source file without points and a limit set below the measured drop both fail:

::

   $ make ir-split-part PART_ODB=... IR_VSRC_VDD=build/ir_split/bad/empty.vsrc
   ir-split: FAIL part VDD has no feed points in build/ir_split/bad/empty/part/VDD.vsrc

   $ make ir-split-part PART_ODB=... IR_PART_LIMIT_PCT=0.4
   part   VDD  any grid node        5.28    0.489   0.4 % fail
   ir-split: FAIL part VDD any grid node 0.489 % over 0.4 %, part VDD own cells 0.489 % over 0.4 %

A missing database gives ``ir-split: FAIL missing file build/nope.odb``.

Not checked
-----------

* The final databases of both levels, with the clock tree and the routed supply wires.
* The drop along each partition pin at the top. psm gives a macro terminal as a single node, so the row
  "partition pins" is that node's voltage, and "any grid node" bounds every via on the pins.
* The partition feed points sit at a fixed 100 um pitch from the pin ends, not at the crossings of the
  TopMetal2 stripes in the top, which differ for each partition orientation.
* On the earlier partition after the clock tree, psm summed 37.1 mW where report_power gave 47.1 mW. On the
  placed databases above the two agree (40.2 mW and 40.5 mW, 213 mW at the top). The cause was not found.
* Current density and electromigration.

Run ir-split-2: routed partition, top after its clock trees
-----------------------------------------------------------

``make ir-split-part`` read the partition of run part-route-3 after its ECO (94 s), and ``make ir-split-top
TOP_ODB=.../5_1_grt.odb`` the top of run top-route-1 after its clock trees and global route (126 s), with the
activity of 0.2 as before.

=====  ====  ================  =======  =======  ======  ======
level  net   load              drop mV  percent  limit   result
=====  ====  ================  =======  =======  ======  ======
part   VDD   any grid node     2.41     0.223    2.0 %   pass
part   VSS   any grid node     2.33     0.216    2.0 %   pass
top    VDD   any grid node     6.22     0.576    1.0 %   pass
top    VDD   partition pins    3.41     0.316    1.0 %   pass
top    VSS   any grid node     6.54     0.606    1.0 %   pass
top    VSS   partition pins    3.39     0.314    1.0 %   pass
=====  ====  ================  =======  =======  ======  ======

With the clock trees built, the noise_est clock gate no longer draws its current at one spot, and the top's VSS
drop fell from 1.54% to 0.61%. The partition figure agrees with the sign-off tool's own ``ir`` check on run
part-route-2 (0.213%), which feeds the partition over its pins.

Run ir-split-3: part-route-5 and top-route-8b, final databases
--------------------------------------------------------------

``make ir-split`` on the final databases of part-route-5 and of top-route-8b after its drive step (commit
e70d246), activity 0.2, beside the partition's sign-off run: 4 partitions at 49.6 mW each, the top's own cells
48.6 mW, 247.0 mW in all; the top took 105 s. ``ir-split: PASS``.

=====  ====  ================  =======  =======  ======  ======
level  net   load              drop mV  percent  limit   result
=====  ====  ================  =======  =======  ======  ======
part   VDD   any grid node     2.35     0.218    2.0 %   pass
part   VSS   any grid node     2.33     0.216    2.0 %   pass
top    VDD   any grid node     6.10     0.565    1.0 %   pass
top    VDD   partition pins    2.86     0.264    1.0 %   pass
top    VSS   any grid node     6.11     0.566    1.0 %   pass
top    VSS   partition pins    2.82     0.261    1.0 %   pass
=====  ====  ================  =======  =======  ======  ======
