Top placement
=============

The top was synthesized with ``nprach_part`` as a black box from the placed partition's Liberty views (one
session a corner), floorplanned with the four mirrored partitions around the spine from the partition's
abstract, and placed (``make top-place``, eight threads). The resize step with setup repair takes most of the
run (about 16 minutes of 20).

.. list-table::
   :header-rows: 1

   * - run
     - partition outline (um)
     - die (um)
     - WNS / TNS (ns)
     - hold at fast (ns)
   * - top-place-1
     - 2332.80 x 1088.64
     - 4705.44 x 2460.78 (1.91 to 1)
     - -2.339 / -39.2
     - +0.062
   * - top-place-2
     - 1985.76 x 1088.64
     - 4011.36 x 2460.78 (1.63 to 1)
     - +0.087 / 0.0
     - +0.063
   * - top-place-3
     - 1907.52 x 1134.00
     - 3854.88 x 2570.40 (1.50 to 1)
     - +0.090 / 0.0
     - +0.064

Run 1 failed on 46 endpoints, every one from ``u_ingress/sample_data`` into ``u_noise_est/parts``: the
magnitude of each sample and its partial squares were formed in one stage, about 45 cell levels. The magnitude
now has a pipeline stage of its own, which moves the floor one cycle later and changes no report. Run 2 met
timing with ideal clocks and placement parasitics::

  worst slack max 0.087
  tns max 0.000
  worst slack min 0.063

Its worst path is the recovery check from the bus reset synchronizer to the beam stage-4 flip-flops. Every other
group meets: bus_clk by 2.25 ns and reg_clk by 9.06 ns in run 1, which the change did not touch.

The spine is 283.50 um (75 rows), set by its wiring. 625 nets cross the cut 200 um west of the centre (261 beam
wires and 364 partition port nets), and the logic needs only 65 rows at 48%. The plain channels are 39.84 um.
The floorplan check fails on run 2's outline, whose 1.63 to 1 is far from the required 1.5 to 1::

  check aspect_ratio: FAIL (4011.36 by 2460.78 um, 1.630 to 1)

For the die to come out at 1.5 to 1, the partition must satisfy 2W + 39.84 = 1.5 (2H + S) at the area that 52%
needs, where S is the spine. A first attempt (part-place-4, 1899.36 by 1137.78 um for S = 283.50 um) left the
top's logic 18.44 um of rows short of 48%::

  [WARNING FLW-0863] spine rows are 18.44 um short of the target utilization
  check utilization: FAIL (51.2% of 1059212 um2 free rows, target 48% within 3 points)

The spine therefore grew to 302.40 um (80 rows), and the partition to 1907.52 by 1134.00 um (part-place-5).
Run 3 built both levels from a clean checkout, as CI does, in 21 minutes, and passes the floorplan check::

  [INFO FLW-0862] 27840 cells of 542419 um2 need 293.14 um of rows at 48%, halos 0.00 um
  check utilization: pass (47.7% of 1136573 um2 free rows, target 48% within 3 points)
  check aspect_ratio: pass (3854.88 by 2570.40 um, 1.500 to 1)
  check channel_u_part0_u_part1: pass (39.84 um)
  worst slack max 0.090
  tns max 0.000
  worst slack min 0.064

The north pins (32) and south pins (106) sit on TopMetal1 over the partitions near the centre, 39 of each in the
channel mouth on Metal2 and Metal4, and the beam and scan pins at the spine ends (286 west, 282 east). The beam
stages are fenced at 0, 1/3, 2/3 and 1 of the spine.

.. image:: nprach_top_placed.png
   :width: 600

The top's checks after global placement (``make top-gpl-check``) fail on 16 unconstrained endpoints,
``scan_out[0..15]``: the partitions' scan outputs are tied to 0 in the RTL until their chains are stitched, so the
partition views have no arc to them. The top's own chains (16 to 20) are stitched after global placement.
