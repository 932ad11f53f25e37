Partition placement
===================

The partition was synthesized, floorplanned and placed at full size three times on the day of the trial
netlist (``make part-place``, four threads). Each run used the floorplan of flow/nprach_part, with the SRAM
column on the west half, S1 in the north-east corner and the pins on the south edge's east half.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - global placement
     - cells
     - outline (um)
     - WNS / TNS (ns)
     - hold at fast (ns)
   * - part-place-1
     - first synthesis, pass 1 with its own complex multiplier
     - not timing-driven
     - 52,821 (synthesis)
     - 2332.80 x 1088.64
     - -1.782 / -41.0
     - -0.312
   * - part-place-2
     - pass 1 on the lanes' multipliers
     - not timing-driven
     - 39,002 (synthesis)
     - 1985.76 x 1088.64
     - -1.156 / -15.8
     - -0.309
   * - part-place-3
     - the same
     - timing-driven
     - 39,040 (synthesis), 43,664 placed
     - 1985.76 x 1088.64
     - +0.327 / 0.0
     - -0.309

Run 1 counted 52,821 cells, over the 48,000 that the size check allows for the limits' 32,000. Most of it was
two multiplier pairs of about 4,700 cells each in ``diff_corr``. Pass 1 then moved its products onto the lanes'
multipliers, which are idle in pass 1, and the count fell to 39,002 at the same cycle budget.

Run 2 still missed by 1.156 ns. The worst paths ran from the lane's state register through the operand
selection into the multiplier's input registers (46 logic levels), and the repair step had left chains of
``buf_1`` on them. Run 3 turned on timing-driven global placement, which drew the lane logic towards the
registers at the grid SRAM pins::

  setup at slow: worst slack 0.327 ns, total negative slack 0.000 ns
  hold at fast: worst slack -0.309 ns
  g_lane[0].u_lane/u_mult/a0_q[16]$_DFF_P_/D (sg13g2_sdfrbpq_1)    8.92    8.59    0.33 (MET)
  g_lane[0].u_lane/u_grid/write_data_q[43]$_DFF_P_/D (sg13g2_sdfrbpq_1)    9.08    8.64    0.44 (MET)

The SRAM paths are reported one by one in build/nprach_part/reports/.../3_place_timing.rpt. With ideal clocks
the storage read (S0, 7.655 ns clock to output with the 5% derate) meets by 1.427 ns, the grid read by 3.65 ns,
and the address and write-data inputs by more than 9 ns. Hold at the fast corner fails by 0.309 ns at the SRAM
write-data pins, where the kit asks 0.43 ns of hold against 0.12 ns from the registers beside the pins. The
clock tree's 0.8 ns delay on those registers is meant to clear this, and it has not been built yet.

Global placement did not converge in run 3. The timing-driven pass diverged and went back to an earlier
snapshot::

  [WARNING GPL-0323] Divergence detected between consecutive iterations
  [WARNING GPL-0999] Revert to iter: 1019 overflow: 0.192 HPWL: 1925683468

Detailed placement legalized the result, and the floorplan check (``make floorplan-check``) passes on it, but
the placement density overflow of 0.19 is above the usual 0.10 and stays listed as a weakness until the first
global route shows whether it costs routing resources.

Runs 4 and 5 changed only the outline, so that the die comes out at 1.5 to 1 (partition floorplan document, "Outline").
Run 3's partition made the die 1.63 to 1 (run record "Top placement"). Run 4 (1899.36 by 1137.78 um) was derived for a
spine of 283.50 um, which then left the top's logic at 51.2% of its rows. Run 5 (1907.52 by 1134.00 um) goes with
the taller spine of 302.40 um that the top's 48% needs. It ran from a clean checkout, as CI does::

  [INFO FLW-0831] standard cells 570431 um2 on 1099222 um2 of rows: utilization 51.9%
  [INFO FLW-0804] channel A 81.56 um, channel B 83.12 um of rows between halos
  setup at slow: worst slack 0.116 ns, total negative slack 0.000 ns
  hold at fast: worst slack -0.309 ns

In run 3, utilization by the plan's definition is 52.0% of the free rows at the floorplan (standard cells with scan
flip-flops over the core less the SRAMs, their halos and the cut rows).

.. image:: nprach_part_placed.png
   :width: 600
