nprach_part floorplan
=====================

The partition is a hard block of 1,907.52 um by 1,134.00 um, used four times at the top as ``u_part0`` to
``u_part3``. It is described here as ``u_part0`` in R0, with the spine along its south edge and the die centre to
the east. The five SRAMs stand in a column on the outer (west) half and in the north-east corner. The logic fills
the rest of the inner (east) half, and every signal pin sits on the south edge under the inner half, nearest the
die centre.

The figures below come from run part-place-5 (run record "Partition placement") on the RTL with 3,476 scan flip-flops.

Outline
-------

Two conditions set the outline. The rows must hold the standard cells at the starting utilization of 52%, and
the die that four partitions and the spine make must come out at 1.5 to 1. Utilization is the standard-cell
area after scan replacement over the rows that remain once the SRAMs, their halos and any cut rows are taken out
of the core.

=================================================================  ============
area item                                                          value
=================================================================  ============
standard cells after scan replacement                              570,431 um2
rows for them at 52%                                               1,096,983 um2
SRAMs, halos and cut rows                                          1,038,671 um2
core area needed                                                   2,135,654 um2
=================================================================  ============

The die is twice the partition width plus the 39.84 um channel, by twice the partition height plus the 302.40 um
spine (top floorplan document, "Die and spine"). For 1.5 to 1 the partition width W and height H must satisfy
2W + 39.84 = 1.5 (2H + 302.40), so W = 1.5H + 206.88, with (W - 9.60)(H - 7.56) at least the core area above.
That gives H = 1,134.00 um (300 rows of 3.78 um) and W = 1,907.52 um (3,974 sites of 0.48 um), with a core of
1,897.92 um by 1,126.44 um at 51.9%.

The SRAM column fills the core height as follows.

=================================================================  ==========
column item                                                        height, um
=================================================================  ==========
S0, S2, G0 and G1 (336.46 + 336.46 + 118.78 + 118.78)              910.48
four halos of 7.56 at the pin edges                                30.24
gap between S2 and G0 (two halos, rounded up to a row)             17.30
channel A and channel B between their halos                        83.12 + 81.56
S0 rounded down to a row                                           3.74
core (298 rows of 3.78)                                            1,126.44
die, with one row of margin at the top and the bottom              1,134.00
=================================================================  ==========

The first estimate was 1.70 mm by 1.02 mm for 16,000 cells. The synthesized partition has 39,040 cells. The
floorplan step prints the utilization and the core width that 52% would need (messages FLW-0831 and FLW-0832).
When the RTL moves the utilization away from 52%, you solve the two conditions again and change ``DIE_AREA``
and ``CORE_AREA`` in the partition's flow configuration, keeping the width a multiple of 0.48 um and the height
a multiple of 3.78 um.

SRAM column and channels
------------------------

The macro hook finds the SRAMs by master name and gives each its role from the instance name (``u_storeK`` for
storage, lane K for grid), so no instance list is kept in the flow.

====  ==================================  ===========  ==========================  ==================
role  instance                            orientation  pins face                   lower left, um
====  ==================================  ===========  ==========================  ==================
S0    u_store0/u_sram                     R0           down, into channel A        (4.80, 790.02)
S2    u_store2/u_sram                     MX           up, into channel A          (4.80, 355.32)
G0    g_lane[0].u_lane/u_grid/u_sram      R0           down, into channel B        (4.80, 219.24)
G1    g_lane[1].u_lane/u_grid/u_sram      MX           up, into channel B          (4.80, 3.78)
S1    u_store1/u_sram                     R0           down, into the logic area   (1,117.92, 790.02)
====  ==================================  ===========  ==========================  ==================

All SRAM signal pins lie on one edge on Metal2. The halo is 7.56 um (two rows) above and below each SRAM, which
keeps the first row of cells clear of the pin escapes, and 4.80 um at its sides. The rows under the SRAMs and
their halos are cut, so no cell can land there.

The storage SRAMs S0 and S2 face channel A and the grid SRAMs G0 and G1 face channel B. A storage address
or write-data net reaches both of its column SRAMs from channel A, and a grid net stays in channel B, so no
net has to cross an SRAM, over which no layer runs north to south. An earlier order (S0, G0, G1, S2) made the
storage nets cross both grid SRAMs, and its global route overflowed (design review finding 18).

Each channel holds the port registers of the two SRAMs that face it. Every SRAM pin that the RTL uses is
registered in the SRAM's wrapper:

=====================================  =========  ========
registered pins                        S0 to S2   G0, G1
=====================================  =========  ========
strobes (A_MEN, A_WEN, A_REN)          3          3
address                                10         8
half mask (A_BM, 32 pins each)         0          2
write data                             64         64
read data                              64         64
total                                  141        141
=====================================  =========  ========

A scan flip-flop (sg13g2_sdfrbpq_1) is 16.8 um wide, so the 141 registers of one SRAM take 2,369 um of row.
Filled to 60% along the 784.48 um pin edge, they need 5.03 rows, which makes six rows (22.68 um) on each side of
a channel. The three to four rows left in the middle take the clock buffers, the hold cells of the SRAM inputs
and the tie cells of the unused BIST inputs. The 282 register nets of a channel leave it to the east on Metal3,
and over the SRAMs on Metal5, which the SRAMs leave free.

Port registers
--------------

The specification asks for every SRAM output to go straight into a register at its pins and for every input to
come from one (section "Memories and timing-critical paths"). The flow places these 705 registers itself after
the macros and fixes them. Each goes into one of the six rows beyond its SRAM's halo, under its pin, in the row
where it moves least. A register that serves several pins (a grid half mask drives 32) goes to their mean, and
the farthest one ends 190 um from a pin it drives. The placer then fits the other cells around them. Inclusive
regions for the wrappers made global placement diverge (GPL-0307), which is why the registers are placed
outright.

Pins
----

All 211 signal pins are on the south edge over the inner half, from x = 976.80 um at a pitch of 4.32 um (nine
tracks). They alternate between Metal2 and Metal4, the vertical layers, so that the top reaches them without a
jog. Each pin is 0.20 um by 0.80 um and centred on the 0.48 um track grid. From west to east the order is
``smp_``, ``hop_``, ``cfg_``, ``rst_n``, ``scan_en``, ``test_mode``, ``clk``, ``scan_in``, ``scan_out``,
``nf_`` and ``det_``, so ``clk`` lands at x = 1,421.76 um, two pins from the middle of the row. Partition
signals route on Metal2 to Metal5 only, and TopMetal1 carries the supplies alone.

Antenna diodes
--------------

The top joins each input's gates in here only at the pin, and sees the partition through an abstract without
antenna values, so neither the top's antenna repair nor its ``check_antennas`` sees those gates under the top's
wire. An SRAM's own wire to its input gates lies inside the macro, where ``check_antennas`` does not see it either.
Ahead of global routing, once the clock tree and its repair are done, flow/nprach_part/diodes.tcl therefore puts an
``sg13g2_antennanp`` beside each input pin (``pin_diode_*``), beside each gate that an input drives
(``gate_diode_*``), and beside each SRAM input whose net has a driver other than a tie cell (``sram_diode_*``,
across the nearest edge of the SRAM's halo), and legalizes them with the rest. A tie-driven SRAM input has its own
tie cell beside it, which joins it at once. In run signoff-antenna-2 that gave 134 pin diodes, 137 gate diodes and
514 SRAM diodes, with 908 tie-driven SRAM inputs left without. The flow's own antenna repair after global and
detailed routing then works on what it sees, as before.

The router joins a diode where it likes, and on some Metal2 inputs it joins the pin diode through Metal3, so
that the gates behind the pin see the top's Metal2 wire with no diffusion joined. The top therefore puts a
diode of its own under each Metal2 input pin (doc/floorplan_top.rst, "Pins").

``make antenna-strict-part`` and ``make antenna-strict-top`` check the result on the GDS
(scripts/antenna_strict.sh). They run the kit's antenna deck from a run-time copy in which a diffusion, a driver's
or a diode's, counts only at the stages whose metal already joins it to the gate; the kit's deck counts it at every
stage. On the top's merged GDS the check also reads the metal and gates inside the partitions and SRAMs. It fails
on any gate whose cumulative ratio is over 220 (the kit's limit is 200; the sign-off tool's notes on this kit allow
up to 220 on this deck) and on any item of the deck's other antenna rules, and it lists every gate over 200 in
build/antenna_strict/LEVEL/summary.txt. ``make antenna-strict-cases`` runs it on small layouts
(tests/antenna/make_cases.py): it fails where a gate's net has no diffusion and where the diffusion joins only on
Metal2, and passes where it joins on Metal1. The same target runs the top's pin antenna check (doc/floorplan_top.rst,
"Pins") on a gate behind a Metal2 pin: it fails with no diffusion on the net and passes with one joined on Metal1. In run signoff-antenna-2 the partition's GDS gave two transistor
gates of one cell input between 200 and 220 (201.5 on Metal4, an internal net of lane 1) and none above.

Power grid
----------

=========  ========  ===============================  ==============================================
layer      width     pitch                            purpose
=========  ========  ===============================  ==============================================
Metal1     0.44 um   every row                        standard-cell rails
Metal4     1.0 um    a pair every 75.6 um             joins the rails to Metal5, outside the SRAMs
Metal5     2.0 um    a pair every 75.6 um             core stripes, each over a rail of its own net
Metal5     2.0 um    a pair every 16.0 um             SRAM grid across the SRAM supply pins
TopMetal1  2.2 um    a pair every 75.6 um             core stripes and the partition's supply pins
=========  ========  ===============================  ==============================================

The SRAM supplies (VDD!, VDDARRAY! and VSS!) run upright on Metal4. The 16 um pitch puts at least two VDD
stripes across each VDD! band, which is only 38.8 um long at the pin edge. The Metal4 stripes are needed
because Metal5 runs parallel to the rails, and pdngen can't repair the rails under Metal5 stripes when they
connect straight to TopMetal1 (PDN-0179). They take 2.6% of the Metal4 tracks, the core Metal5 stripes 5.3% of
Metal5 and the TopMetal1 stripes 5.8% of TopMetal1. The top joins the TopMetal1 pins from TopMetal2, and the
rest of TopMetal1 is left to the top's routing.

Clocking
--------

The partition has one clock, ``clk``, with its pin near the middle of the pin row. Three ``sg13g2_slgcp_1``
clock gates (pass 1 and the two lanes) take ``scan_en`` as their test enable. The Liberty fanout limit of 8
also binds the clock tree, so the tree uses leaf clusters of 8 sinks and a root buffer every 100 um. Clocks are
ideal up to placement.

The specification clocks the registers that drive an SRAM's inputs about 0.8 ns after their SRAM. At placement, with ideal clocks,
the SRAM paths read as follows at the slow corner, except the last row, which is at the fast corner:

==========================================================  ========
path                                                        slack
==========================================================  ========
S0 to S2 read (7.66 ns clock to output, with derate)        +1.43 ns
G0, G1 read                                                 +3.65 ns
address into any SRAM (the Liberty setup is -0.46 ns)       +9.50 ns
write data into any SRAM                                    +9.82 ns
write data into any SRAM, hold (the Liberty hold, 0.43 ns)  -0.31 ns
==========================================================  ========

The 0.8 ns skew takes that hold to about +0.5 ns. The read registers are left out of it. In run part-route-2
they had the lag too, which gave the storage read 0.8 ns more but took the same 0.8 ns from the paths out of the
read registers, and sign-off found lane 1's fold 0.81 ns short on exactly those paths. You build the skew after
the clock tree by delaying the leaf nets of the input registers with ``insert_buffer -load_pins``, because the
tree builder ignores ``set_clock_latency`` on pins.

Stage margins
-------------

Sign-off asks for zero setup and hold slack on the extracted layout, with the slow corner at the kit's maximum
interconnect and the fast corner at its minimum. The technology set-up now gives the flow the same two corners
(flow/tech/corner_rc.py, from the kit's extraction rules), so every stage reads the corner that sign-off reads.
Sign-off's corners check states how it derives its own: the flow platform's OpenRCX rules are nominal only, and
it takes their capacitance times 1.12 and 0.88 with nominal resistance (run part-route-5's sign-off). The kit's
maximum and minimum rules give the set-up capacitance times 1.11 and 0.86 to 0.90, and resistance times 1.17
and 0.83, so the flow's slow corner is within 1% of sign-off's capacitance and 17% above its resistance.
Each stage closes to the setup margin below at its own estimate, the margin being what the next stage lost
in the last run that measured it, so that the next stage starts with room.

=============================  ===================  =====================  ==========================
stage                          database             setup margin, slow     hold margin, fast
=============================  ===================  =====================  ==========================
placement (ideal clocks)       3_place.odb          +0.10 ns               not judged
clock tree and repair          4_cts.odb            +0.30 ns               +0.10 ns
global route and repair        5_1_grt.odb          +0.10 ns               (ORFS's default)
detailed route and ECO         6_final.odb          +0.15 ns               +0.08 ns
sign-off                       6_final.odb          0                      0
=============================  ===================  =====================  ==========================

The margins follow the losses that ``make stage-slack`` measured on run part-route-4 (runs/flow_figures.rst):

* placement to clock tree: 0.09 ns lost, so placement closes to +0.10 ns (flow/nprach_part/place_repair.tcl);
* clock tree to global route: 0.64 ns lost on the placement estimate. The tree's repair closes to +0.30 ns
  (flow/nprach_part/post_cts.tcl); the rest is left to the global-route repair, since repairing the tree's
  estimate to +0.64 ns would buffer paths that global routing does not lengthen;
* global route to detailed route: 0.16 ns gained on extraction, so global routing closes to +0.10 ns
  (flow/nprach_part/pre_global_route.tcl);
* detailed route to sign-off: 0.45 ns lost to sign-off's maximum RC while the flow read nominal values. The
  flow's slow corner is now the kit's maximum RC, and the ECO closes to +0.15 ns and hold to +0.08 ns on
  sign-off's own parasitics (Makefile, ECO_PART).

The clock tree's margin is below the loss at the next stage. Whether each stage now loses less than its
margin is measured by ``make stage-slack`` on the signed-off run.

Running the flow
----------------

You run every step from the project's root. The run-time platform is built from the installed flow platform and
the kit, and every output lands under build/.

================  ==========================================================================  ==========
target            what it does                                                                time
================  ==========================================================================  ==========
platform          copies the platform, takes the two SRAMs' views from the kit, and adds the  5 s
                  project's tracks, routing adjustment, layer RC and cell restrictions
part-synth        synthesizes the partition with the SRAMs and clock gates kept               1 min 24 s
part-floorplan    outline, scan replacement, pins, SRAMs, port registers, rows, power grid    44 s
part-place        timing-driven global placement, setup repair, detailed placement, and the   5 min 44 s
                  slow-corner timing report (3_place_timing.rpt)
part-gpl-check    the checks after global placement, in both modes                            47 s
part-picture      a picture of the placed partition (placed.png)                              7 s
================  ==========================================================================  ==========

Each stage writes its database (2_floorplan.odb, 3_3_place_gp.odb, 3_place.odb and the steps between), and
make restarts from the first stage whose inputs changed. A change in the platform, the flow configuration, the
RTL or the functional constraints starts again from synthesis.

The check after global placement fails the run on any of these: a constraint that matches nothing (every STA
warning while the SDC is read counts), an unconstrained endpoint or an input without a delay, a supply net that
check_power_grid rejects, an SRAM supply shape without a via, and a macro outside the die, off the
manufacturing grid, overlapping another or rejected by check_placement. Two cases are allowed and counted:
scan pins that nothing drives until the chains are stitched, and ``rst_n``, which only its ``set_max_delay``
bounds.

In run part-place-5 the partition closes setup at the slow corner with a worst slack of +0.116 ns and no negative
slack, and both modes pass the checks. The earlier outline of 1,985.76 um by 1,088.64 um (run part-place-3) gave
+0.327 ns, with 43,664 standard cells of 570,467 um2 on 52.0% of its rows.
