Dungarvan-NPRACH design review
==============================

The plan for Dungarvan-NPRACH was reviewed against the requirements and the plan alone, before any RTL or layout
existed. Later work that changes the architecture is reviewed in the same way. Each row below gives the case that
fails, its severity, the fix (or the reason for none) and the test or run that covers it. A covering run that does
not exist yet is marked "planned".

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 38 7 30 21

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Ingress stalled the whole link whenever one partition was not capturing. With hop set 3 at 8 repetitions
       and hop set 0 at 128, beats 18 to 23 stalled after group 32, and hop set 0 did not receive group 33. A
       disabled hop set hung the link from reset.
     - High
     - Each hop set is framed separately. Beats of a disabled or idle hop set are accepted and dropped.
     - Bench run ``test=mixed`` (hop sets at 1, 8 and 128 repetitions, one hop set disabled), passing at both
       levels (run record "Testbench on the RTL").
   * - 2
     - Pass 1 multiplied y(r, g) by conj(y(r-1, g)) across a hop. Each product carried a delay phase of
       2 pi x 3.75 kHz x tau x dn, where the subcarrier step dn lies between -11 and +11. At 22 us of delay the sum
       of 508 products kept only 2% to 13% of its coherence, and the Doppler estimate was 45 to 67 Hz off, which is
       outside the grid's range of +/-22 Hz.
     - High
     - The products are binned by subcarrier step in the idle grid SRAMs. A 32-point transform across the bins
       removes the delay term, and the Doppler step is taken from the angle of the largest bin. This adds about
       5,500 cycles.
     - Case ``doppler`` (22 us, 30 Hz) compared with a floating-point calculation by model/float_check.py (D off
       by 3 units of 65536 against a tolerance of 207), and bench run ``test=doppler``, passing.
   * - 3
     - With G0 and G1 side by side (1,569 um), 81 um of the 1,650 um partition width remained for north-south
       wiring. This gives about 200 to 336 tracks for about 430 nets.
     - High
     - The SRAMs are placed in one column on the outer half (S0, G0, G1, S2), which leaves two channels, each
       faced by two macros. S1 is placed at the north edge of the inner half, and the logic forms a single area.
     - Trial placement of ``nprach_part`` (run record "Partition placement") with its layout picture, and the
       congestion report of its first global route (run part-route-1, overflow 2,736, nearly all over the SRAM
       column), which led to the re-planned column of finding 18; the global routes of runs part-route-2 and
       later end with no overflow (run record "Partition clock tree and routing").
   * - 4
     - A spine 150 um high has 714 west-east tracks on Metal3 and Metal5. The beam bus (261 nets) and the
       partition port nets (about 310) need about 570 of them before any wiring of the top itself.
     - High
     - The spine height is derived from a track budget (about 270 um). Spine area that the logic does not use is
       blocked for placement and kept as routing halo. The die is 3.44 x 2.31 mm.
     - Global route of ``nprach_top`` with zero overflow in runs top-route-2 to top-route-4 after the pin
       columns were kept clear of the TopMetal1 stripes (run record "Top clock tree and routing"). The
       congestion map itself is not kept in runs/; the routed top's picture (runs/nprach_top_routed.png) shows
       the spine's wiring. In top-route-8b, on the floorplan of the locked die (3.85 x 2.57 mm), the first global
       route ends with one overflow, on Metal5 (its log, GRT-0096), and the incremental reroutes of the repairs
       allow overflow; those reroutes are where the ECO's port-net detours came from (run record "Top clock tree
       and routing"). Still open as a cause.
   * - 5
     - About 189 pins on the south side (reports 66, register port about 75, scan 44, clocks and resets 4) meet
       183 tracks in the 40 um channel mouth. The north side has the same problem.
     - High
     - North and south pins are placed near the centre on TopMetal1 over the partitions. The port registers sit
       at the spine edge, 1.1 mm of wire is counted in the port budgets, and antenna diodes are added. The scan
       pins move to the ends of the spine.
     - Pin sides: ``make floorplan-check-top`` (in ``make ci``) checks every port's side, passing. Port budget
       slack: the top's sign-off run top-signoff-8b (top-route-8b) meets setup (+0.103 ns, on ``rpt_ready``
       into ``report_merge``) and hold (+0.060 ns) on every port path, with the port budgets counted from the
       registers' mean clock arrival, and flat timing (flat-7) meets them across the partitions' pins.
   * - 6
     - Pass 1 at 2,100 cycles needed three complex multipliers (about 8,400 to 12,000 cells) to save about
       4,000 cycles, against about 40,000 cycles of slack.
     - High
     - Pass 1 has one complex multiplier, and each lane has one. Processing an occasion of 128 repetitions then
       takes about 45,500 cycles with two lanes and about 90,000 with one, and ``LANES`` is set to 2.
     - Cells by unit from the first synthesis (specification, "Levels and sizes": pass 1 now borrows the lanes'
       multipliers), and the workload figure ``report_latency_cycles`` of 43,865 cycles (run record "Testbench on the RTL").
   * - 7
     - A core reset alone during a register access. Only request and acknowledge crossed between the domains, and
       the core could not tell a lost acknowledge from an acknowledged request. An access was then repeated, or the
       port hung.
     - High
     - The core reset resets the front end's synchronizer of it, so that the front end sees it at once, and is
       released into ``reg_clk`` through that synchronizer. While it is asserted, the request is withdrawn and
       ``csr_ack`` is held low. An access that was not acknowledged is performed once after the reset, and an
       acknowledged access is not repeated.
     - Bench run ``test=reset_reg`` (core and register resets during writes and reads at 28 points of the
       handshake each, and 40 core resets between a write's edge and its acknowledge) and the two
       ``test=reset_core`` runs, passing.
   * - 8
     - A register reset 0.2 ns before the core's capture edge cleared the held address and data while the core
       was writing them, and a register that was not addressed changed. A core reset did the same to read data
       being sampled on ``reg_clk``.
     - High
     - The holding registers take no reset and load only while no request is in flight. Only the request and
       acknowledge flags are reset.
     - Bench run ``test=reset_reg``, which reads back every read/write register after each reset, passing.
   * - 9
     - The fold hazard was compared by grid point, but two points share one 64-bit word. Groups 0 and 1 reach the
       same word two cycles apart, and a full-word write-back restored a stale half (256 of 512 accumulations
       lost at 128 repetitions). Reads also collided with write-backs on the single port.
     - Medium
     - Reads are made on one cycle phase and write-backs on the other. Word addresses are compared in flight,
       the pending word is forwarded to a read of the same word, and only the updated half is written through
       ``A_BM``.
     - Bench runs ``test=workload``, ``test=doppler`` and the levels case against the model, passing. Back-to-back
       hits on one word occur in every occasion with R >= 16, and these cases contain them.
   * - 10
     - A core reset while the front end held beat 7 left the beat counter shifted by 7 for good.
     - Medium
     - ``ing_first`` reloads the beat counter. After a core reset, ingress drops beats until the next
       ``ing_first``.
     - Bench run ``test=reset_core`` (core reset during a beat in mid symbol group, then the case replayed and
       fully checked), passing.
   * - 11
     - The SRAM inputs need up to 1.05 ns of hold at the slow corner, against about 0.35 ns of clock to output.
       About 700 delay cells per partition were missing from the budgets.
     - Medium
     - The registers that drive each macro's inputs are clocked about 0.8 ns after it; its read registers are
       not, since run part-route-2 showed the lag cost the read paths 0.81 ns. The hold cells that are still
       needed are counted in the budgets.
     - Sign-off of run part-eco-3 (run record "Sign-off runs"): every SRAM input meets hold at all three
       corners, and hold is met everywhere in the partition (+0.041 ns). The first ECO round had left one
       storage write-data path 0.13 ns short; the second round mended it.
   * - 12
     - In the mirrored placements, a 1,650 um partition with a 40 um channel put the Metal2 and Metal4 pins of
       ``u_part1`` and ``u_part3`` 0.16 um off the 0.48 um tracks.
     - Medium
     - The partition width is a multiple of 0.48 um and its height a multiple of 3.78 um. The channel is
       39.84 um wide.
     - Floorplan check script (``make floorplan-check``: partition outline on the 0.48 by 3.78 um grid), passing.
       The mirrored copies' pins on the top's tracks: ``make floorplan-check-top`` checks every Metal2 to
       Metal5 pin of each copy against the top's track grid (211 pins a copy on the top's floorplan, passing; a
       copy moved by 0.16 um fails with all 211 off their tracks, runs/checks.rst).

Second review
-------------

A second review of the plan found four more cases. The specification now settles them.

.. list-table::
   :header-rows: 1
   :widths: 4 38 7 30 21

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - The 40 ms gap after 64 repetitions of formats 0 and 1 was missing. At 128 repetitions with 12.5 Hz of
       residual Doppler the gap adds half a cycle of phase, and repetitions 64 to 127 folded with the opposite
       sign. The correct bin cancelled, and its neighbours reached only 0.64 of the amplitude.
     - High
     - The partition takes the format. Ingress drops the gap groups (register ``GAP``), pass 1 leaves out the
       product between repetitions 63 and 64, and the derotator advances by the phase of the gap before
       repetition 64. The stimulus contains the gap.
     - Bench run ``test=workload``, whose case holds a weak 12.5 Hz preamble across the gap (detected), passing.
   * - 14
     - The noise floor was the mean power of all samples of the hop set. A busy hop set with all 12 preambles
       raised the floor to the preamble power and capped the ratio of each candidate at 4.
     - High
     - The floor is the smallest of the last eight occasion means.
     - Bench run ``test=full_set`` (seven quiet occasions at one repetition, then all 12 preambles in every hop
       set, all 48 detected), passing.
   * - 15
     - An occasion cut short (enable cleared, or ``ing_start`` repeated) left ingress and its partition out of
       step for good, because the partition saw only ``smp_first``.
     - High
     - ``smp_start`` marks the first word of an occasion and restarts capture at repetition 0, from idle or
       during capture. The settings are latched at that word, and clearing the enable aborts the occasion in both
       ingress and the partition.
     - Bench run ``test=stalls`` (occasions cut short by clearing ENABLE and by a repeated start) and the restarts
       of the ``mixed`` case, passing.
   * - 16
     - A stalled report link let the next occasion meet a busy partition, and two parts of the plan gave
       conflicting rules for this case.
     - Medium
     - Beats outside an occasion are dropped. Only an ``ing_start`` beat of an enabled hop set is held inside ingress until its
       partition is ready.
     - Bench run ``test=stalls`` with a report stall of 30,000 cycles, in which a start waited 55,693 cycles and
       nothing was lost, passing.

Changes after the plan
----------------------

The first synthesis moved work between units, and the change was reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - With a complex multiplier of its own, pass 1 cost two multiplier pairs of about 4,700 cells each, and the
       partition counted 52,821 cells, over the 48,000 that the size check allows for the limits' 32,000.
     - High
     - Pass 1 forms its products in the lanes' multipliers, which are idle until pass 2, at the same rate of one
       product a cycle over two lanes. The 32-point transforms and their peak search also run in the lanes, and
       ``diff_corr`` keeps the sequencing and the CORDIC. Pass 1 and pass 2 never overlap in one partition, so
       no arbitration is needed.
     - Synthesis of part-place-2 (39,002 cells, run record "Partition placement") and every bench run against the model.
   * - 18
     - The first global route of the partition (run record "Partition clock tree and global route") overflowed by 2,736, 90% of it over the SRAMs.
       A storage write-data bit feeds S0 in channel A and S2 in channel B, so its net crosses G0 and G1, over
       which no layer runs north to south.
     - High
     - S0 and S2 face channel A and G0 and G1 channel B, so that no storage net crosses a grid SRAM. The
       first global route of that column still overflowed by 769, 90% of it lane nets escaping channel B over
       G0, because global placement had put logic into both channels. Soft blockages over the channels now keep
       the logic out, and the SRAM tie cells are placed with the port registers.
     - Global route of run part-route-2 with zero overflow (run record "Partition clock tree and routing").
