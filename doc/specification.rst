Dungarvan-NPRACH specification
==============================

Dungarvan-NPRACH detects NB-IoT random-access preambles (NPRACH formats 0 and 1) for four beam groups of the
payload chip. The front end delivers one combined complex value (16-bit I, 16-bit Q) per symbol group for each of
the 48 preamble subcarriers. The design splits them into four hop sets of 12 subcarriers. Each hop set is
handled by one partition (``nprach_part``), which stores a whole occasion of up to 128 repetitions, estimates the
residual Doppler of each of the 12 candidate preambles, folds the corrected symbol groups onto a delay and frequency
grid, and reports the peak of each candidate against a threshold. The top (``nprach_top``) distributes the samples,
generates the hopping pattern, estimates the noise floor, merges the reports and holds the registers. A
261-signal beam bus of the neighbouring channelizer passes through the top from west to east on its own clock.

Ports and registers are listed in the interface document. This document gives the data
flow, the arithmetic that the reference model and the RTL share bit for bit, the cycle budget, the memories, the
clocking and resets, and the floorplan.

Levels and sizes
----------------

======================  =============  ====================  ===========================================
level                   module         instances             memories
======================  =============  ====================  ===========================================
partition               nprach_part    u_part0 to u_part3    3 x RM_IHPSG13_1P_1024x64_c2_bm_bist (S0 to S2),
                                                             LANES x RM_IHPSG13_1P_256x64_c2_bm_bist (G0, G1)
top                     nprach_top     1                     none of its own
======================  =============  ====================  ===========================================

Partition ``u_partK`` owns hop set K, which is subcarriers 12K to 12K+11. The parameter ``LANES`` sets the number
of candidate lanes in a partition. It is 2, because the cycle budget below needs two lanes.

The first synthesis gave far more than the planned 16,000 cells per partition and 13,000 at the top. Yosys
alone (slow library, hierarchy kept, no timing-driven mapping) counts about 29,000 per partition and 18,200 at
the top. The flow's synthesis, which maps for the 103 MHz target, counts 39,040 per partition (run part-place-3
in the run records). The partition's excess is in the lanes: each has about 7,000 cells of its own datapath (the grid read,
add and write-back with forwarding, the in-place butterflies, the peak search and the threshold test) and a
multiplier pair of about 4,200 cells, since the kit has no full-adder cell. Pass 1 borrows the lanes'
multipliers, which saves about 8,000 cells over a multiplier of its own. The top's excess is in the four read
ports of the hopping table (about 2,500 cells of multiplexers), the four squarers of the noise-floor estimator
at full beat rate (about 3,000) and the floor history. The corrected planned sizes are therefore 39,000 cells
per partition and 18,500 at the top. The partition is above the 32,000 that the specification's limits give as
its ceiling, and within the 48,000 that the synthesis size check allows for it. No function was added or cut to
reach these figures.

Cells by unit in the flow's synthesis of the partition (run part-place-4 in the run records, before scan replacement):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - lane 0 (own logic 9,607, multiplier pair 5,061, sine table 731, grid SRAM wrapper 148)
     - 15,547
   * - lane 1 (own logic 9,690, multiplier pair 5,061, sine table 686, grid SRAM wrapper 148)
     - 15,585
   * - diff_corr (CORDIC 1,344 included)
     - 4,033
   * - part_ctrl
     - 1,071
   * - det_out
     - 701
   * - store_read
     - 578
   * - store_write
     - 439
   * - storage SRAM wrappers (3 x 148)
     - 444
   * - port registers, reset synchronizer and clock gates
     - 642
   * - total
     - 39,040

Data flow
---------

Normal operation of one hop set runs as follows.

1. Software programs the cell identity, waits for the hopping table to be ready, programs the hop set's
   repetition count, format and threshold, and sets its enable bit.
2. The front end marks the first symbol group of an occasion with ``ing_start[K]``. Ingress forwards the hop
   set's six beats of every symbol group of the occasion to the partition on its ``smp_`` port, and the noise-floor
   estimator accumulates their power.
3. The partition writes the samples into its three storage SRAMs (capture).
4. Pass 1 forms the differential products of consecutive repetitions for every candidate, bins them by subcarrier
   step, transforms the bins and takes the Doppler step of each candidate from the angle of the largest bin.
5. Pass 2 runs in rounds of ``LANES`` candidates. Each lane derotates the candidate's symbol groups by its Doppler
   estimate, folds them onto a 16 by 32 grid, transforms the grid in place, finds the peak and tests it against
   the threshold times the noise floor.
6. The partition sends one report per candidate and one end-of-occasion report. The top merges the four report
   streams onto ``rpt_``.

Sample and beat format
~~~~~~~~~~~~~~~~~~~~~~

A complex value is a 32-bit word with I in bits 15:0 and Q in bits 31:16, both two's complement. An ingress beat
carries two adjacent subcarriers, the even one in bits 31:0 and the odd one in bits 63:32. A symbol group is 24
beats in subcarrier order. Beat b (0 to 23) holds subcarriers 2b and 2b+1, so hop set K is beats 6K to 6K+5. In a
hop set, the local subcarrier k (0 to 11) of beat j (0 to 5) and half h is k = 2j + h.

All arithmetic below is two's complement. ``>>>`` is an arithmetic shift right (rounding towards minus
infinity). A result that is stored in a narrower field keeps its low bits (it wraps). The reference model and the
RTL agree bit for bit with these rules.

Hopping pattern
~~~~~~~~~~~~~~~

The pattern follows the NPRACH frequency hopping rule of 3GPP TS 36.211 (section "Narrowband physical random
access channel", frequency-hopping subsection). The top computes the pseudo-random hop f(t) for t = 0 to 127 from
the Gold sequence c(n) with c_init equal to the cell identity:

* f(-1) = 0, and f(t) = (f(t-1) + (sum over n = 1 to 9 of c(10t+n) 2^(n-1)) mod 11 + 1) mod 12.
* c(n) = (x1(n+1600) + x2(n+1600)) mod 2, x1(n+31) = (x1(n+3) + x1(n)) mod 2,
  x2(n+31) = (x2(n+3) + x2(n+2) + x2(n+1) + x2(n)) mod 2, x1(0) = 1, x1(1..30) = 0, and x2(0..30) are the bits of
  c_init, least significant first.

The hopping table holds h(0) = 0 and h(r) = f(r) for r = 1 to 127. Candidate c (0 to 11) of a hop set uses local
subcarrier n(4r+g) in symbol group g (0 to 3) of repetition r:

* n(0) = c, and n(4r) = (c + h(r)) mod 12 for r > 0,
* n(4r+1) = n(4r) + 1 if n(4r) is even, else n(4r) - 1,
* n(4r+2) = n(4r+1) + 6 if n(4r+1) < 6, else n(4r+1) - 6,
* n(4r+3) = n(4r+2) + 1 if n(4r+2) is even, else n(4r+2) - 1.

In every symbol group the 12 candidates occupy the 12 subcarriers of the hop set once each. The sample of
candidate c in (r, g) is written y(r, g) below.

Occasions and the 40 ms gap
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An occasion of hop set K has R = 2^e repetitions (e = 0 to 7, register field ``REPS``), so 4R symbol groups. It
starts with the symbol group that carries ``ing_start[K]``. Formats 0 and 1 insert a gap of 40 ms after 64
repetitions, so an occasion of 128 repetitions has a gap between repetitions 63 and 64. The front end keeps its
symbol-group framing through the gap, and ingress drops the ``GAP`` symbol groups that follow group 255 of such an
occasion (register ``GAP``, set to the number of groups that the front end sends during the gap). Gap groups are not
stored and not counted by the noise-floor estimator.

The gap enters the arithmetic in two places. Pass 1 leaves out the product between repetitions 63 and 64, and the
derotator of pass 2 advances its phase by the Doppler step times the gap's length before repetition 64. The gap is
28.5714 symbol groups in format 0 (1.4 ms groups) and 25 in format 1 (1.6 ms groups). In sixteenths of a group
these are G16 = 457 and G16 = 400.

Storage
~~~~~~~

Beat j of hop set K in symbol group (r, g) is written to storage SRAM S(j/2) at address 8r + 2g + (j mod 2). One
address read on all three SRAMs gives six subcarriers, and the two addresses 8r + 2g and 8r + 2g + 1 give all
twelve. Local subcarrier k is therefore in SRAM S(k/4), address 8r + 2g + ((k mod 4)/2), half k mod 2.

Pass 1: Doppler step
~~~~~~~~~~~~~~~~~~~~

For each candidate c, pass 1 accumulates 32 complex bins B(m) of 32-bit I and 32-bit Q, cleared at the start of
pass 1. For r = 1 to R-1 (leaving out r = 64 when R = 128) and g = 0 to 3, with k1 = n(4r+g), k0 = n(4(r-1)+g),
y1 = y(r, g) and y0 = y(r-1, g):

* pI = (y1.I y0.I + y1.Q y0.Q) >>> 10 and pQ = (y1.Q y0.I - y1.I y0.Q) >>> 10, computed at full width,
* B((k1 - k0) mod 32) += (pI, pQ), each part kept to 32 bits.

The subcarrier step k1 - k0 lies between -11 and +11, so 23 of the 32 bins are used. The bins are then brought to
16 bits with a common shift. For a value v, let w(v) be the number of bits of v if v >= 0, or of -v-1 if v < 0
(so w(0) = w(-1) = 0). With W the largest w over the 64 parts of the candidate's bins, the shift is
s = max(0, W - 15), and the 16-bit inputs are x(m) = B(m) >>> s.

The 32-point transform of x(m) (see "Transform" below, one axis of length 32) gives X(q). The largest X(q) is
chosen by power I^2 + Q^2; among equal powers, the one at the lowest storage position wins (position m of the
transform's in-place array, see below). Its angle, by the CORDIC below, is the Doppler step D of the candidate in
units of 2 pi / 65536 per repetition.

CORDIC (vectoring, 14 iterations, 20-bit x and y, 16-bit z that wraps):

* start: x = X.I, y = X.Q, z = 0; if x < 0, then x = -x, y = -y, z = 32768,
* for i = 0 to 13: if y >= 0, then x, y, z = x + (y >>> i), y - (x >>> i), z + A(i); otherwise
  x, y, z = x - (y >>> i), y + (x >>> i), z - A(i), with both new values formed from the old x and y,
* A(i) = round(atan(2^-i) 32768 / pi): 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1,
* D = z.

When X(q*) is zero, D = 0 and the CORDIC is not used. This is always the case for R = 1, where pass 1 has no
products.

Pass 2: derotation and fold
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane takes one candidate c with its Doppler step D. The grid has 16 by 32 complex points G(d, t) of 16-bit I
and Q, cleared at the start of the round. The phase accumulator P has 18 bits and starts at 0. The symbol groups
are taken in order, r = 0 to R-1 and g = 0 to 3. For each:

1. When R = 128 and r = 64 and g = 0, first P += (D x G16) >>> 4, with D sign-extended.
2. The phase is phi = P[17:2] and the table index is a = phi[15:6] (0 to 1023).
3. The sine and cosine come from the quarter-wave table Q(i) = round(32767 sin(pi i / 512)), i = 0 to 256, with
   quadrant u = a[9:8] and index v = a[7:0]:

   ======  ===========  ============
   u       cosine co    sine si
   ======  ===========  ============
   0       Q(256-v)     Q(v)
   1       -Q(v)        Q(256-v)
   2       -Q(256-v)    -Q(v)
   3       Q(v)         -Q(256-v)
   ======  ===========  ============

4. The derotated sample is z = y e^(-j phi): z.I = (y.I co + y.Q si) >>> sf and z.Q = (y.Q co - y.I si) >>> sf,
   each kept to 16 bits, with sf = 15 + max(0, e - 3).
5. The sample lands at d = n(4r+g) and t = ((4r+g) << 3) >> e, and G(d, t) += z, each part kept to 16 bits.
6. P += D, with D sign-extended, kept to 18 bits.

The shift sf keeps the grid from overflowing for inputs of magnitude up to 2^15, because at most R/8 samples
(one when R <= 8) land on one point. Grid rows d = 12 to 15 stay zero.

The grid SRAM word at address (d >> 1) x 32 + t holds G(d, t) with d even in bits 31:0 and d odd in bits
63:32 (each point with I in its low 16 bits). The storage position of a point is (word address) x 2 + (d mod 2).
Symbol groups 0 and 1 (and 2 and 3) of one repetition land on the same word whenever R >= 16, two cycles apart.

Transform
~~~~~~~~~

The grid is transformed in place by radix-2 decimation in frequency, first along d (spans 8, 4, 2, 1), then along
t (spans 16, 8, 4, 2, 1). In a stage of span s on an axis of length N, a point at index i with (i mod 2s) < s is
paired with the point at i + s, and with j = i mod s and k = j N / (2s):

* a' = (a + b) >>> 1, each part from the 17-bit sum,
* with the 17-bit difference (dI, dQ) = a - b and the twiddle wc = round(32767 cos(2 pi k / N)),
  ws = round(32767 sin(2 pi k / N)): b'.I = (dI wc + dQ ws) >>> 16 and b'.Q = (dQ wc - dI ws) >>> 16.

Both results are kept to 16 bits. The twiddles for N = 16 are those for N = 32 at twice the index. The output at
position (dp, tp) is the transform at natural indices (bitrev4(dp), bitrev5(tp)). The pass 1 transform of the
32 bins uses the same butterfly on a 32-point array x(m) with positions m = 0 to 31 and natural output index
q = bitrev5(m).

Peak and threshold
~~~~~~~~~~~~~~~~~~

The peak is the point with the largest power P = I^2 + Q^2 (32 bits, unsigned). Among equal powers, the lowest
storage position wins. The report gives its delay index bitrev4(dp) and frequency index bitrev5(tp), P and D.

The noise floor F (32 bits) comes from the top for the occasion. The candidate is detected when
(P << S) > T x F, compared at full width, where T is the hop set's 16-bit threshold and S = 24 - e for e < 3 and S = 18 + e for e >= 3.
S scales F to the expected noise power of one grid point, so T is that power ratio in units of 1/256. The reset
value of T is 3520 (a ratio of 13.75). Because the peak is the largest of 512 points, this gives about 0.1%
false reports per candidate for noise alone at every repetition count (one complex Gaussian point exceeds 8.31
times its mean power with probability e^-8.31, about 0.025%, and the largest of 512 such points with about 12%).

Noise floor
~~~~~~~~~~~

For each hop set, ``noise_est`` sums I^2 + Q^2 over both subcarriers of every beat that ingress forwards in the
occasion (48R values). At the end of the occasion it forms the mean
M = (((sum >> (e + 4)) x 21846) >> 16), where 21846 / 65536 stands for 1/3. The estimator keeps the means of the
last eight completed occasions of the hop set, and the floor F is the smallest of them, the new one included. A
mean taken alone would include the preambles. With all 12 candidates present at power P and no noise, it reads P,
and no candidate can pass a threshold for low false reports. The smallest of eight means follows the quiet
occasions. The core reset empties the history, so the floor of the first occasion after it is that occasion's own mean, and an aborted occasion adds nothing to it. The smallest
of eight means of 48R values reads low by about 20% at R = 1 and under 2% at R = 128, which the threshold's reset
value allows for.

Derived figures
~~~~~~~~~~~~~~~

The delay of a peak at delay index d is ((16 - d) mod 16) x 16.67 us, since the 16-point transform across
3.75 kHz subcarriers spans 266.7 us. The frequency index q gives a residual frequency of q / (32 Ts) for q < 16
and (q - 32) / (32 Ts) otherwise, where Ts = R / 8 symbol groups (1.4 ms in format 0, 1.6 ms in format 1). For
R = 128 in format 0 this is 1.395 Hz a bin, plus or minus 22 Hz in all. The Doppler step D gives
D / 65536 / Trep, with Trep = 5.6 ms (format 0) or 6.4 ms (format 1).

Reports
-------

A partition sends 13 reports per completed occasion: one per candidate in candidate order 0 to 11, then one
end-of-occasion report. The partition leaves bits 61:60 zero, and ``report_merge`` writes the hop set number
into them.

==========  ==========================================  ==========================================
bits        candidate report                            end-of-occasion report
==========  ==========================================  ==========================================
63:62       01                                          10
61:60       hop set K                                   hop set K
59:56       candidate c                                 0
55          detected                                    detected mask, bit 44 + c for candidate c
54:51       delay index                                 (55:44)
50:46       frequency index                             0 (43:40)
45:32       D[15:2]                                     e (39:37), format (36), occasion count
                                                        modulo 16 (35:32)
31:0        peak power P                                noise floor F
==========  ==========================================  ==========================================

The occasion count is the number of occasions that the partition has completed since the core reset, this one
included.

Cycle budget
------------

The budget counts from the last symbol group of an occasion to its last report, for R = 128 and two lanes.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - pass 1 products (12 x 4 x 127 = 6,096, one a cycle, binned in G0 and G1)
     - about 6,150
   * - Doppler: normalization, 12 transforms of 32 points, 12 CORDIC runs
     - about 1,550
   * - pass 2, each of 6 rounds: clear 256, fold 1,024, transform 9 x 512, peak 256, report
     - about 6,300
   * - pass 2 total
     - about 37,800
   * - total
     - about 45,500

The target is 80,000 cycles. With one lane, pass 1 binning halves in rate and the 12 rounds run one at a time,
for about 90,000 cycles, so ``LANES`` is 2. The testbench's workload run measures the figure
(``report_latency_cycles``).

Partition units
---------------

============  ==============================================================================================
unit          job
============  ==============================================================================================
part_ctrl     occasion state machine (idle, capture, pass 1, Doppler, pass 2 rounds, report) and sequencing
store_write   writes the six beats of each symbol group into S0 to S2
store_read    reads one (r, g) as two cycles of three words and broadcasts the 12 samples to pass 1 and the
              lanes
diff_corr     pass 1 and Doppler sequencing, sample buffers, CORDIC (products, bins and the 32-point
              transforms run in the lanes, whose multipliers are idle in pass 1)
lane          pass 2 for one candidate at a time: derotator, fold by read, add and write-back, in-place
              transform, peak search, threshold test; one complex multiplier for derotation, twiddles and power
det_out       reports
============  ==============================================================================================

A grid SRAM has one port, and the fold is a read, an add and a write-back. A lane issues reads on one cycle phase
and write-backs on the other, compares word addresses in flight, forwards the pending word to a read of the same
word, and writes only the updated half through ``A_BM``. Pass 1 binning uses the same discipline: candidate c is
binned in the SRAM of lane c mod LANES.

Partition control
~~~~~~~~~~~~~~~~~

The partition is idle after reset, and ``smp_ready`` is high while it is idle or capturing. ``smp_ready`` and
``det_valid`` are low while ``rst_n`` is low at the partition's pin. After ``rst_n`` rises there, ``smp_ready``
rises with the third rising edge of ``clk`` (two edges for the partition's reset synchronizer, one for the ready
register), so that a sender sampling it at the edges first sees it high at the fourth. A word with
``smp_start`` always starts a new occasion at repetition 0, in idle or during capture, and the partition latches
the repetition count, the format and the threshold at that word. Clearing ``cfg_enable`` during capture aborts the
occasion, and the partition returns to idle with nothing reported. Once the last symbol group is stored, the
partition processes and reports regardless of ``cfg_enable``, and ``smp_ready`` stays low until the last report
has been accepted on ``det_``. A word without ``smp_start`` that arrives while the partition is idle is accepted
and dropped.

Top units
---------

============  ==============================================================================================
unit          job
============  ==============================================================================================
ingress       skid buffer, beat counter, occasion framing per hop set, gap drop, demultiplexing to the four
              ``smp_`` ports
hop_gen       Gold sequence from the cell identity, table h(0..127) with four registered read ports, and a
              second table that a build fills, copied into the first once no partition is in an occasion
noise_est     power of each hop set's forwarded samples, mean per occasion, floor over eight occasions
report_merge  round-robin merge of the four ``det_`` streams onto ``rpt_``, with the hop set number
csr           register port front end on ``reg_clk``, handshake crossing, register file on ``clk``
beam_pipe     four register stages of 261 bits on ``bus_clk``, spread from west to east, each later stage leaving
              the bus reset a cycle after the stage before
============  ==============================================================================================

Ingress framing
~~~~~~~~~~~~~~~

``ing_first`` marks beat 0 of a symbol group and reloads the beat counter. After a core reset, ingress drops beats
until the next ``ing_first``. ``ing_start[K]``, valid with ``ing_first``, starts an occasion of hop set K if its
enable bit is set when that beat leaves ingress; otherwise it is ignored. Each hop set is framed on its own. Its occasion lasts 4R symbol groups,
plus the dropped gap groups for R = 128.

* A beat of a hop set that is disabled or outside its occasion is accepted and dropped.
* A beat with ``ing_start[K]`` for an enabled hop set K is held inside ingress until partition K shows
  ``smp_ready``. While a new hopping table waits for the occasions that read the one in use, the beat is also
  held, but only while no hop set is in capture, since an occasion in capture needs the beats behind it. The next
  occasion normally finds its partition idle, because a symbol group lasts at least 1.4 ms (144,200 cycles). The
  hold only matters when the report link has stalled a partition for longer than that, and it then stalls the
  whole link until partition K has reported.
* A beat inside an occasion is forwarded when ``smp_ready`` of its partition is high, and otherwise waits. The
  occasion's last beat is forwarded at once, and its ``smp_`` port holds the word until the partition takes it.
* Clearing a hop set's enable bit ends its occasion at once, in ingress and in the partition, unless ingress has
  taken the occasion's last beat. The occasion is then complete: ingress counts it, the noise estimator takes its
  mean, and ingress keeps the partition's ``cfg_enable`` high until the last word has been transferred, so that the
  partition processes and reports it.

Clocks, resets and modes
------------------------

===========  ==========  =======  ===================================================================
clock        frequency   period   contents
===========  ==========  =======  ===================================================================
clk          103 MHz     9.708    partitions, ingress, hop_gen, noise_est, report_merge, register file
bus_clk      156.25 MHz  6.4      beam_pipe
reg_clk      25 MHz      40       register port front end
===========  ==========  =======  ===================================================================

Each clock runs within 2% of its frequency in the table.

The three clocks are asynchronous. Each has an active-low reset (``rst_n``, ``bus_rst_n``, ``reg_rst_n``),
asserted asynchronously and released through a two-stage reset synchronizer in its domain. Each partition
synchronizes ``rst_n`` again locally.

Core reset alone (``rst_n``). Ingress, the partitions, hop_gen, noise_est, report_merge and the register file
return to their reset state, and the hopping table must be built again by a write of ``CELL_ID``. ``ing_ready`` and
``rpt_valid`` are low while the core is in reset. The core reset also resets the register port front end's
synchronizer of it, so that the front end sees the reset at once and its release two ``reg_clk`` edges late: it
holds ``csr_ack`` low and withdraws its request to the core. An access that was requested but not
acknowledged is performed once after the core reset ends, and an access that was acknowledged is never repeated.

Bus reset alone (``bus_rst_n``). The four stages of ``beam_pipe`` clear. They leave reset through the two-stage
reset synchronizer, so ``beam_out`` is zero through the sixth rising edge of ``bus_clk`` after the release and
equals ``beam_in`` four edges earlier from the seventh: ``beam_in`` is taken from the third edge after the release
on. Nothing else is affected.

Register reset alone (``reg_rst_n``). The front end clears its request and acknowledge flags, and ``csr_ack`` is
low. An access in flight may or may not have been performed by the core, and the master must repeat it. The
holding registers for address, write data and read data take no reset and load only while no request is in
flight, so a reset on one side never changes what the other side is capturing. The front end starts no new
request while the core still shows the acknowledge of the old one.

Modes. In ``func`` the clocks run at their periods. In ``shift``, ``scan_en`` and ``test_mode`` are 1, every
clock runs at 40 ns, and the reset synchronizers are bypassed so that the reset ports reach the flip-flops.
Clock gates are ``sg13g2_slgcp_1`` cells behind the ``clock_gate`` wrapper, one for pass 1 (``diff_corr``), one
for each lane, one for ``noise_est`` and, behind it, one for each of the four floor histories (open while the
history rotates or takes a new mean), and two in ``hop_gen``, in front of the build's shift register and of the
hopping table in use, with the test enable tied to ``scan_en``. Every gate in front of registers with a reset is
open while its core reset is asserted, so that the gated registers see clock edges during the reset. The two
gates of ``hop_gen`` are closed during the reset, because the tables take no reset and ``STATUS[0]`` tells when a
table is complete. A simulator that starts
with the reset already low sees no falling edge on it, and only those clock edges then clear the registers.

Memories and timing-critical paths
----------------------------------

.. list-table::
   :header-rows: 1

   * - memories
     - macro
     - slow clock to output
     - use
   * - S0 to S2
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 7.27 ns of 9.708
     - capture, pass 1, pass 2
   * - G0, G1
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 5.15 ns
     - pass 1 bins, fold, transform

Every SRAM output goes straight into a register placed at its pins. Every SRAM input comes from a register,
through hold cells only. ``A_DLY`` is tied high and the BIST inputs are tied inactive in the wrapper. The
registers that drive an SRAM's inputs are clocked about 0.8 ns after it, which gives the SRAM inputs their hold
time at the slow corner. The read registers stay on the plain tree, because the lag would come off every path
from the read data into the logic, and the 7.27 ns read still has about 1.4 ns to spare without it. Multipliers
take two pipeline stages and adders one.

RTL freeze
----------

The RTL is frozen. The first full pass through both flows, with sign-off at both levels, called for no RTL change,
and line and branch coverage stands at 99% and 98% at both levels (sign-off check ``coverage``). From here on an
RTL change needs a reason from a report, a review finding or a failing test, and ``make ci`` runs the coverage
check at both levels.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - ``part_ctrl``: the pass-1 and lane clock gates are open while the partition's core reset is asserted,
       as the gate of ``noise_est`` already was
     - failing test: the top's gate-level runs from random starts (sign-off check ``gatesim``, run
       top-route-4) and the RTL bench from random starts (``make random-start``) gave wrong reports whenever a
       partition's reset synchronizer started low, because the registers behind the closed gates kept their
       random values in simulation
   * - ``floor_history``: the seven entries sit behind a clock gate of their own (enabled by rotate or insert,
       and during the core reset), in place of an enable on each of the 224 registers
     - sign-off report: at the top (run top-route-4) the four histories' rotate and insert enables missed setup
       by up to 2.08 ns, buffered to 224 registers each across the spine. The entries are unchanged: ``make
       formal-floor-history`` checks the gated history against the earlier RTL for every input sequence of 10
       clock cycles from reset (bounded; induction did not close), and fails on a copy whose gate leaves out
       insert; the bench passes at both levels
   * - ``beam_pipe``: stages 2 to 4 leave the bus reset one ``bus_clk`` cycle after the stage before, each from
       a release register named after its stage (so the floorplan's stage fence holds it); the bus reset still
       clears all four stages at once
     - sign-off report: at the top (run top-route-4) the one released reset into all 1,044 stage registers
       across the 3.85 mm spine missed recovery by 0.45 ns on 36 endpoints. ``beam_out`` is unchanged on every
       cycle: ``make formal-beam-pipe`` proves the pipe equal to the earlier RTL by induction, for every input
       and reset sequence (and fails on a copy that releases stage 2 a cycle late); the four stages stay, as
       the beam bus's owner fixed them. The release registers had no ``test_mode`` bypass, so in shift
       they cleared the later stages and the ``bus_clk`` chains broke (scan-shift check on run top-route-7,
       runs/scan_shift.rst); see the next row
   * - ``beam_pipe``: in test mode stages 2 to 4 take the bus reset directly, as the reset synchronizers bypass
       theirs (new input ``test_mode``)
     - failing check: ``make scan-shift-top`` on run top-route-7, both ``bus_clk`` chains stuck at 0 from cycle
       172, because the release registers are scan flip-flops whose outputs reset the later stages.
       ``make formal-beam-pipe`` (k-induction) still proves the pipe equal to the earlier RTL with
       ``test_mode`` at 0, and fails on a copy that releases stage 2 a cycle late; it does not judge test mode,
       which the scan-shift check judges once the top is built again. No layout of this RTL exists yet: run
       top-route-7 and its sign-off are of the RTL before this change

The outlines that the starting utilizations give are:

=================  ===========================  ==============  ===================================
level              outline (width x height)     area            utilization at floorplan
=================  ===========================  ==============  ===================================
``nprach_part``    1,907.52 um x 1,134.00 um    2.163 mm2       51.9% of the rows (target 52%)
``nprach_top``     3,854.88 um x 2,570.40 um    9.909 mm2       47.7% of the spine rows (target 48%)
=================  ===========================  ==============  ===================================

The utilization is the standard-cell area after scan replacement over the rows left once the SRAMs, their halos
and the cut rows are taken out (partition), or over the spine rows less the routing halos (top), as the floorplan
documents derive it.
