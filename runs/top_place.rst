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

Report pins and report fence (scratch placement top-place-10)
-------------------------------------------------------------

Trial rc-trial-1 failed sign-off setup by 0.456 ns on the ``rpt_ready`` enable paths into the 64 report
registers (runs/flow_figures.rst). Read on that trial's placed database (3_place.odb, scratch session), the
registers stood from x = 1,469 to 3,717 um along the spine's lowest rows, although their pins spanned only
1,933 to 2,611 um and their data registers ``next_data`` 1,946 to 2,765 um: ``rpt_data[57]`` to ``[63]`` were
placed at 3,504 to 3,717 um, up to 1.1 mm from both. Global placement had pushed these registers, which have
only their data, their pin and the enable, along the crowded south edge of the spine. The report pins stood at
the east end of the south list and so spread over 680 um east of the channel.

Candidate 1.2 changes two things in the floorplan. pins.tcl puts the report pins in the middle of the south
list, with ``rpt_ready`` and ``rpt_valid`` between ``rpt_data[31]`` and ``rpt_data[32]``, so that they take the
channel mouth and the nearest TopMetal1 tracks, and the register port's pins stand on either side. spine.tcl puts
the 65 report registers in an exclusive fence, ``report_out``, on the six lowest spine rows at the die centre,
removed after global placement like the beam stages' fences.

The scratch placement top-place-10 took a clone of the candidate with release 1.1's set-up (flow/tech/setRC.tcl
and flow/eco.tcl as on main) and a copy of release 1.1's build (signoff-release-2), so that only the top's
floorplan and placement ran again on the same synthesis and partition views. Its floorplan log::

  [INFO FLW-0867] report_out: 65 registers in x = 1738.08 to 2117.28 um, y = 1141.56 to 1164.24 um
  [INFO FLW-0874] north: 34 pins on TopMetal1 from x = 1720.58 to 2149.22 um, 37 in the channel mouth
  [INFO FLW-0874] south: 108 pins on TopMetal1 from x = 1285.10 to 2612.06 um, 37 in the channel mouth

After detailed placement the report registers stand from x = 1,775 to 2,123 um and their pins from 1,720 to
2,139 um (``rpt_ready`` at 1,925 um). ``make top-timing`` and a scratch ``report_checks -from rpt_ready`` on
3_place.odb (slow corner, placement parasitics, ideal clocks)::

  worst slack max 0.397
  worst slack min -1.698
  u_report_merge/rpt_data[57]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    9.04    7.59    1.45 (MET)
  rpt_ready (in) 5.599, input3091/X 5.820, _0579_/Y 6.005, _0580_/Y 6.269, place10018/X 6.750,
  place10016/X 7.209, _1003_/X 7.589 (data arrival, ns)

Every ``rpt_ready`` path meets by 1.45 ns after placement, where release 1.0 had +0.388 ns on ``rpt_data[60]``
(diagnosis top-diag-9), and the worst setup endpoint is now ``u_hop_gen/hop_offset[8]`` at +0.397 ns. Hold at
placement is timed with ideal clocks and is repaired after the tree, as in every earlier run. The clock tree,
routing and sign-off of these changes are those of candidate 1.2's make signoff (runs/signoff.rst).

Candidate 1.2's make signoff (run rc-trial-2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran from a clean clone of branch cand-1.2 (commit 77f2186) with an empty build/ from 09:37 on
2026-12-24 and ended after 9,120 s with every stage but the two GDS builds failing (build/signoff_logs/times.txt
of that build). The lines read from its logs:

* partition: ``SIGNOFF FAIL nprach_part (not signed off): 28 passed; failed: clocks``, setup +0.31009 ns, hold
  +0.080593 ns; ``fail port_skew/func/slow_1p08V_125C/clk: 0.52324 ns (at most 0.5), smp_data_q[1]$_DFF_P_/CLK
  at 3.74, mean 3.217; 9 of 223 port registers over``; own checks: ``layer_rc_worst_percent 5.7 miss``
  (``layer_c_ratio_Metal4 0.943 miss``; an earlier version of this record named Metal5's 1.044, which is
  inside 5%). The top's own checks miss the layer RC on Metal4 too (``layer_c_ratio_Metal4 0.930 miss``,
  ``layer_rc_worst_percent 7.0 miss``), and the hand-off stops because the partition's stage figures were not
  made.
* top: ``SIGNOFF FAIL nprach_top (not signed off): 27 passed; failed: clocks, levels; open: mutants``, setup
  +0.15813 ns (rc-trial-1: -0.456 ns on the rpt_ready paths), hold +0.063637 ns; ``fail
  slew/func/typ_1p20V_25C: 286.8 ps (at most 150), u_csr/u_front/hold_wdata[27]$_DFFE_PP_/CLK; 2 of 5485 pins
  over``; levels fails because the partition's run failed.

The report fence cured the top's setup miss. The candidate was not merged; its failures are read in diagnosis
clock-diag-1 below.

Diagnosis clock-diag-1: rc-trial-2's clock and layer RC failures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Scratch OpenROAD sessions on rc-trial-2's databases (4_cts.odb on placement parasitics, 6_final.odb on
sign-off's slow SPEF) and on release 1.1's (signoff-release-2). The port registers are the endpoints of paths
from the data inputs and the startpoints of paths to the outputs (223 in both builds, the count sign-off gives);
each one's arrival is taken midway between early and late at the slow corner, against the mean over all
registers from the SDC helper that the constraints source. This reproduces sign-off's figure to the last digit
(rc-trial-2: +0.523 ns on smp_data_q[6], mean 3.2167 ns).

Partition port skew. 219 of the 223 port registers are on the plain register tree (clk_regs, 777 sinks of about
3,500), which the tree builder feeds through a chain of 16 delay buffers (delaybuf_81 to delaybuf_96, each
about 0.1 ns at the slow corner). The other four are lane registers at the scan chains' ends, on a lane's gated
tree. The spread runs from one to the other:

.. list-table::
   :header-rows: 1

   * - build, stage
     - latest port register
     - earliest port register
   * - release 1.1, 4_cts (placement parasitics)
     - +0.465 (smp_data_q[43])
     - -0.405 (lane 1 magnitude[24])
   * - release 1.1, 6_final (sign-off SPEF)
     - +0.424
     - -0.390
   * - rc-trial-2, 4_cts
     - +0.508 (smp_data_q[8])
     - -0.473 (lane 1 pending_half[10])
   * - rc-trial-2, 6_final
     - +0.523 (smp_data_q[6])
     - -0.496 (lane 1 magnitude[23])

Release 1.1 passed by 0.076 ns on the same shape; the changed placement of rc-trial-2 took the plain tree's
smp_data leaf (clkbuf_leaf_146_clk_regs, 8 registers on the south edge at y = 7.56 um, behind a level-5 buffer
that drives 0.21 pF) 0.1 ns later. The spread itself (1.02 ns) is wider than the two-sided limit allows, so
moving only the late side or only the mean cannot pass; taking a delay buffer out of the chain does both, since
the plain tree's port registers come earlier by about 0.08 ns and the mean, a fifth of whose registers are on
that tree, by about 0.02 ns, which brings the lane registers closer. Tried on rc-trial-2's 4_cts.odb with the
new step flow/nprach_part/port_balance.tcl (two corners loaded, as in the flow)::

  [INFO FLW-0994] port registers: 223, latest smp_data_q[1]$_DFF_P_/CLK at +0.508 ns from the mean, earliest at -0.473 ns
  [INFO FLW-0996] took out delaybuf_96_clk: latest smp_data_q[1]$_DFF_P_/CLK at +0.439 ns, earliest at -0.447 ns
  [INFO FLW-0996] took out delaybuf_95_clk: latest g_lane[1].u_lane/u_grid/write_data_q[0]$_DFF_P_/CLK at +0.447 ns, earliest at -0.422 ns
  [INFO FLW-0997] port balance: 2 delay buffers taken out

After two buffers the latest is a grid SRAM's write register, which the SRAM skew clocks 0.8 ns after its SRAM
(+0.396 ns in rc-trial-2's 4_cts, +0.359 ns at sign-off) and which no delay buffer moves. In the flow the step
runs after the tree and before the SRAM skew, and the repair after the tree sees the new arrivals.

Top clock slew. The two pins over the limit are on the leaf net clknet_4_15_0_reg_clk, driven by
clkbuf_4_15_0_reg_clk at x = 1,947 um. flow/nprach_top/clock_far.tcl buffered its two far registers
(u_csr/u_front/hold_addr[5] and [7] at x = 3,700 um) at their centre, but the wire to that buffer still runs
1.75 mm along the spine, with hold_wdata[27] and hold_wdata[8] near its start; at about 0.44 ohm/um and
0.18 fF/um that wire alone has an RC near 120 ps, which gives the 286.8 ps read at the typical corner whatever
drives it. Release 1.1 had no register that far from its leaf buffer (FLW-0896 "clock nets with far registers
buffered: 0"). The step now places repeaters evenly on the line from the leaf buffer to the far buffer, one per
further 600 um; on rc-trial-2's 4_cts.odb it places three (x = 3,264, 2,826 and 2,389 um, in the spine). The
far registers are clocked four buffers later; reg_clk's port-skew limit is 1.2 ns, and hold_addr[7] stood at
+0.474 ns in rc-trial-2.

Layer RC. The miss is Metal4's capacitance at both levels: OpenRCX reads 0.1369 fF/um in the partition (90 nets)
and 0.1387 fF/um in the top (60 nets) against the set-up's 0.129. The set-up now takes their mean, 0.138 fF/um,
and the placement estimate, the length-weighted mean of the layer values, moves from 0.1813 to 0.1820 fF/um.
Every other layer is within 4.4% at both levels on rc-trial-2.

These three changes are commit 3a9c809 on branch cand-1.2; its make signoff is run rc-trial-3.

Candidate 1.2's second make signoff (run rc-trial-3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` from a clean clone of commit 3a9c809 (clock-diag-1's three changes) with an empty build/, from
15:08 on 2026-12-24; it ended after 5,759 s with these lines (build/signoff_logs of that build):

* partition (part-gds 2,944 s): the port balance step took four delay buffers out after the tree::

    [INFO FLW-0994] port registers: 223, latest smp_data_q[9]$_DFF_P_/CLK at +0.535 ns from the mean, earliest at -0.373 ns
    [INFO FLW-0996] took out delaybuf_93_clk: latest smp_data_q[9]$_DFF_P_/CLK at +0.263 ns, earliest at -0.272 ns
    [INFO FLW-0997] port balance: 4 delay buffers taken out

  ``SIGNOFF FAIL nprach_part (not signed off): 28 passed; failed: clocks``, setup +0.16918 ns, hold
  +0.081795 ns, power 45.713 mW; ``fail port_skew/func/slow_1p08V_125C/clk: 0.51216 ns (at most 0.5),
  g_lane[1].u_lane/u_grid/write_data_q[0]$_DFF_P_/CLK at 3.666, mean 3.154; 1 of 223 port registers over``.
  The plain tree's port registers now stand at +0.12 ns and the lane registers at -0.416 ns (scratch
  measurement as in clock-diag-1). The one register over is the first flip-flop of scan chain 0: in the func
  mode scan_in[0] is a data port, the chain began at a grid SRAM's write register, and the SRAM skew clocks that
  register 0.8 ns after its SRAM, so it did not move with the tree and the mean moved away from it. The four lane
  registers at -0.4 ns are the chains' last flip-flops. Own checks: ``layer_c_ratio_Metal5 1.053 miss``,
  ``layer_rc_worst_percent 5.3 miss`` (Metal4 now within 5%).
* top (top-gds 785 s): global routing stopped after its antenna repair converged::

    [INFO GRT-0012] Found 0 antenna violations.
    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

  In every earlier run the repair had stopped on GRT-0232 or left a few violations, and the step's own
  incremental route followed. A scratch rerun of the step on the same 4_cts.odb, which printed
  ``grt::have_routes`` after the repair (0) and after an incremental route of the changed nets (1), went on to
  ``worst slack max 0.22``, ``worst slack min 0.06`` on the global routes; no far clock register was buffered in
  this placement (``FLW-0999 clock nets with far registers buffered: 0``).

The scan chains now start and end at flip-flops on the plain clock that drive no SRAM (flow/nprach_part/chains.tcl,
commit e30e96e), and the global-route step routes the changed nets again when the antenna repair leaves no routes
(commit a5fa6b2). Run rc-trial-4 is their make signoff.

Run rc-trial-4, the make signoff of those commits, is recorded in runs/signoff.rst ("Candidate 1.2's make
signoff"). The scan chains now end on the plain tree (``FLW-1003 scan chain 0: ends at
u_store2/read_data\[47\]$_DFF_P_ and smp_data_q\[50\]$_DFF_P_, moved from places 218 and 654``), so every
port register is on that tree, and the port balance step stopped after one delay buffer::

  [INFO FLW-0994] port registers: 219, latest smp_data_q[46]$_DFF_P_/CLK at +0.539 ns from the mean, earliest at +0.344 ns
  [INFO FLW-0996] took out delaybuf_96_clk: latest smp_data_q[46]$_DFF_P_/CLK at +0.471 ns, earliest at +0.276 ns
  [WARNING FLW-0998] the earliest port register moved earlier too; the step stops

Its guard stopped it whenever the earliest port register moved earlier, which was meant for a register below
the mean; here all stood above it. Sign-off read port skew 0.36558 ns all the same (smp_data_q[7] at 3.544 ns,
mean 3.178), since the routed tree came out 0.1 ns earlier than the placement estimate, as in rc-trial-3. A
guard on the largest deviation either side of the mean would have taken out more; it is not in the candidate.

Placement of the mended RTL (run top-place-10)
----------------------------------------------

The top's RTL mends after release 1.2 (ENABLE after the last beat, the core reset ahead of an
acknowledge, CELL_ID in processing; runs/bench.rst, run rtl-mend-1) were placed as CI places them, from the
partition's placed views (``make top-place PART_VIEW_STAGE=3_place``), before the full build.

* Two read tables (commit 4357057): the floorplan step needed more spine than there is, and the floorplan check
  failed::

    [INFO FLW-0862] 32203 cells of 606251 um2 need 327.64 um of rows at 48%, halos 0.00 um
    [WARNING FLW-0863] spine rows are 32.80 um short of the target utilization
    check utilization: FAIL (53.3% of 1136573 um2 free rows, target 48% within 3 points)

  Release 1.2's top had 27,840 cells of 542,419 um2 (47.7%). Every read port muxed over both tables: hop_gen
  alone, synthesized by Yosys and ABC on the slow library, came to 133,366 um2 against 71,855 before the mends.
  The die is at the locked maximum area, so the table was made smaller instead: commit 353477f builds into a
  second table and copies it into the one that the ports read (85,325 um2 for hop_gen alone).
* The copied table (commit 353477f): ``check utilization: pass (48.4% of 1136573 um2 free rows, target 48% within
  3 points)``, but timing-driven global placement stopped twice at the same point::

    [CRITICAL RSZ-2008] buffering pin u_rst_bus/_7_/Y: wire step options empty

  ``u_rst_bus/_7_`` drives ``bus_rst_sync_n``, the bus reset synchronizer's output to the 261 registers of the
  first beam stage and the stages' release registers (266 loads), which the RTL mends do not touch. Commit 654846c
  holds that net out of global placement's repairs (flow/nprach_top/pre_place.tcl, ``set_dont_touch``) and frees
  it after (flow/nprach_top/place.tcl).
* With that hold: placed, ``worst slack max 0.217``, ``tns max 0.000``, ``worst slack min 0.059``
  (3_place_timing.rpt, placement parasitics), and ``FLOORPLAN CHECK PASS`` with every check as in release 1.2 but
  the utilization (48.4%).

The top's crossings on this placed netlist, copied as the final one into a scratch folder (``signoff run
signoff/nprach_top.toml --only crossings -D top_results=...``): ``PASS crossings 10 of 10 items passed``, with the
new reset entry for the core reset into csr_front's synchronizer; the same check on the synthesized netlist of
the two-table RTL had found that crossing unlisted.
