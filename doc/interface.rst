Dungarvan-NPRACH interface
==========================

This is what you see at the ports and registers of ``nprach_top`` and ``nprach_part``. The arithmetic behind the
reports is in the specification.

Top ports
---------

==================  =====  ========  =======  ===============================================================
port                dir    width     clock    function
==================  =====  ========  =======  ===============================================================
clk                 in     1                  core clock, 103 MHz
rst_n               in     1         async    core reset, active low
bus_clk             in     1                  beam bus clock, 156.25 MHz
bus_rst_n           in     1         async    beam bus reset, active low
reg_clk             in     1                  register port clock, 25 MHz
reg_rst_n           in     1         async    register port reset, active low
ing_valid           in     1         clk      ingress beat valid
ing_ready           out    1         clk      ingress beat accepted (from a register)
ing_data            in     64        clk      two subcarriers, even one in 31:0
ing_first           in     1         clk      beat 0 of a symbol group
ing_start           in     4         clk      with ing_first: bit K starts an occasion of hop set K
rpt_valid           out    1         clk      report valid
rpt_ready           in     1         clk      report accepted
rpt_data            out    64        clk      report word
csr_req             in     1         reg_clk  register request (four-phase)
csr_ack             out    1         reg_clk  register acknowledge
csr_write           in     1         reg_clk  1 for a write
csr_addr            in     8         reg_clk  word address
csr_wdata           in     32        reg_clk  write data
csr_rdata           out    32        reg_clk  read data, valid while csr_ack is high
beam_in             in     261       bus_clk  beam bus from the west
beam_out            out    261       bus_clk  beam_in delayed by exactly four bus_clk cycles
scan_en             in     1                  scan shift enable
test_mode           in     1                  bypasses the reset synchronizers
scan_in             in     21                 chain inputs: 4K to 4K+3 to u_partK, 16 and 17 clk, 18 and 19
                                              bus_clk, 20 reg_clk
scan_out            out    21                 chain outputs, numbered as scan_in
==================  =====  ========  =======  ===============================================================

Ingress transfers
~~~~~~~~~~~~~~~~~

A beat is transferred on a rising edge of ``clk`` with ``ing_valid`` and ``ing_ready`` both high. ``ing_data``,
``ing_first`` and ``ing_start`` must be stable while ``ing_valid`` is high and ``ing_ready`` low. ``ing_ready``
is low during the core reset and rises at the third rising edge of ``clk`` after ``rst_n`` rises. Apart from a
start beat that waits for a busy partition or for a new hopping table, and the core reset, ``ing_ready`` is low
for at most four cycles at a time.

When requests meet:

* ``ing_start[K]`` for a hop set whose partition is still processing or reporting: ingress takes the beat and at
  most one beat behind it, then holds ``ing_ready`` low until partition K is idle. All hop sets wait with it. The
  occasion starts when the beat leaves ingress, and takes the enable bits and ``HOP_CFG``, and raises its
  ``STATUS`` bit, then.
* ``ing_start[K]`` for an enabled hop set once ``STATUS[0]`` has risen on a new hopping table, while a partition
  is still in an occasion of the table before: with no hop set in capture (``STATUS[7:4]`` = 0), the beat waits in
  ingress in the same way, until no partition is in an occasion. With a hop set in capture, the beat goes on and
  its occasion reads the table in use at its first beat (beat 6K; see "Registers").
* ``ing_start[K]`` during an occasion of hop set K, its gap groups included: the occasion starts again at
  repetition 0, and what was captured is discarded.
* ``ing_start[K]`` for a disabled hop set: ignored.
* The enable bit of hop set K cleared during its occasion, by a write performed at ``clk`` edge W (see "Register
  port"): if the occasion's last beat is transferred at W or later, the occasion ends, nothing is reported or
  counted, and the next ``ing_start[K]`` after the bit is set again starts a new one. If the last beat was
  transferred before W while ingress held no other beat, the occasion is complete: ``OCCASIONS(K)`` counts it, the
  noise floor takes its mean, and it is reported.
* ``ing_start`` without ``ing_first``: ignored.

Report transfers
~~~~~~~~~~~~~~~~

A report is transferred on a rising edge of ``clk`` with ``rpt_valid`` and ``rpt_ready`` both high. ``rpt_valid``
and ``rpt_data`` are held while ``rpt_ready`` is low. Reports of one hop set come in order (candidates 0 to 11,
then the end-of-occasion report). Reports of different hop sets interleave, and their order is free: the merge
serves the partitions round robin, one report each. The report format is in the specification.

Register port
~~~~~~~~~~~~~

The port is a four-phase handshake on ``reg_clk``.

1. The master sets ``csr_write``, ``csr_addr`` and ``csr_wdata``, then raises ``csr_req``. They must stay
   stable while ``csr_req`` is high.
2. The design performs the access and raises ``csr_ack``. For a read, ``csr_rdata`` is valid while ``csr_ack``
   is high.
3. The master lowers ``csr_req``, and the design then lowers ``csr_ack``.

An access takes about eight ``reg_clk`` cycles. The design performs it once, at the third rising edge of ``clk``
after the rising edge of ``reg_clk`` at which it first sees ``csr_req`` high: a write takes effect at that edge,
and a read returns the register's value from just before it. A value that changes at that edge or later is not
returned, even while ``csr_ack`` has not yet risen. A write of ``ENABLE``, ``HOP_CFG(K)`` or ``GAP`` performed at
edge W applies to every beat transferred at W or later, and to no beat transferred before W while ingress held no
other beat. An occasion takes ``HOP_CFG(K)`` with hop set K's first beat (beat 6K). When requests meet:

* Core reset during an access that is not yet acknowledged: ``csr_ack`` stays low during the reset, and the
  access is performed once after the core reset ends, so a write lands in the reset register file. This holds
  also for a write that the core performed just before the reset began.
* Core reset after ``csr_ack`` has risen: ``csr_ack`` falls within two rising edges of ``reg_clk`` after ``rst_n``
  falls, is held low during the reset and rises again after it, as long as ``csr_req`` is still high. The access
  is not repeated.
* Register reset during an access: ``csr_ack`` falls, and the access may or may not have been performed. No
  other register changes. ``csr_req`` is low while ``reg_rst_n`` is low (the master shares the register reset).
* Register access during a core reset: it waits, as above.
* Register write and the hardware on one register: a hardware update and a software write of the same field in
  one cycle is not possible, since every writable field is written by software only.

Beam bus
~~~~~~~~

``beam_out`` equals ``beam_in`` four ``bus_clk`` rising edges earlier. ``beam_out`` is zero during the bus reset.
The stages leave reset through the two-stage reset synchronizer, so ``beam_out`` is zero through the sixth rising
edge of ``bus_clk`` after the release and equals ``beam_in`` four edges earlier from the seventh: ``beam_in`` is
taken from the third edge after the release on.

Registers
---------

Addresses are word addresses on ``csr_addr``. Reading an unlisted address returns 0, and writing one does nothing.
Fields not listed read as 0.

=======  ==============  ======  ===========  ==================================================================
address  name            access  reset        fields
=======  ==============  ======  ===========  ==================================================================
0x00     ID              RO      0x4E505201   design identity and version
0x01     ENABLE          RW      0x0          3:0 hop set enable, bit K for hop set K
0x02     CELL_ID         RW      0x0          8:0 cell identity (c_init). A write starts building a hopping
                                              table beside the one in use.
0x03     STATUS          RO      0x0          0 hopping table ready, 7:4 hop set K in an occasion (bit 4 + K),
                                              11:8 smp_ready of partition K (bit 8 + K)
0x04     GAP             RW      0x0          5:0 symbol groups dropped after repetition 63 of a 128-repetition
                                              occasion, taken by the occasion as its group 255 ends
0x08+K   HOP_CFG(K)      RW      0x0DC00000   2:0 REPS (e, R = 2^e), 4 FORMAT (0 or 1), 31:16 THRESHOLD T
0x0C+K   FLOOR(K)        RO      0x0          noise floor F last sent to partition K
0x10+K   OCCASIONS(K)    RO      0x0          15:0 occasions of hop set K completed by ingress, modulo 65536
=======  ==============  ======  ===========  ==================================================================

Building the hopping table takes about 3,000 ``clk`` cycles after a write of ``CELL_ID``, and ``STATUS[0]`` is low
meanwhile. The build fills a second table beside the one in use, which takes it over at the first cycle in which
no partition is in an occasion: an occasion reads the table in use from its start to its reports, so a write of
``CELL_ID`` leaves the occasions in capture or in processing as they are. From the rise of ``STATUS[0]`` until
that cycle, a start beat waits in ingress as for a busy partition while no hop set is in capture. A start beat
that comes while a hop set is in capture goes on, because that occasion needs the beats behind it, and the
occasion it starts reads the table in use at its first beat (beat 6K). The new table then takes over only once no
partition is in an occasion, so you should leave a break between occasions after a write of ``CELL_ID``.
``STATUS`` bit 4 + K rises at the first rising edge of ``clk`` after the transfer of hop set K's first beat of an
occasion (beat 6K of the symbol group whose ``ing_first`` beat has ``ing_start[K]`` set), when ingress holds no
other beat at that transfer and no start beat waits (for a busy partition or a new table), and falls at the first
rising edge of ``clk`` after the transfer of the occasion's last beat, on the same condition. ``FLOOR(K)`` and
``OCCASIONS(K)`` take an occasion within 128 ``clk`` cycles after the transfer of its last beat. An occasion that
starts while a table is being built reads the one before it, which after a core reset is no table, so you should
write ``CELL_ID`` with every hop set disabled. A partition takes the repetition count, format and threshold at the
first word of an occasion, so a change of ``HOP_CFG`` takes effect at the next occasion.

Requests that meet
------------------

Each case where two requests can meet on one resource, its outcome, and the bench run that exercises it
(``designs/nprach_top.json`` lists the runs; all pass on the RTL, run record "Testbench on the RTL"). Where the
outcome is left free, the bench accepts either order.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
     - bench run
   * - start beat for a hop set whose partition is still processing or reporting
     - ingress takes the beat and at most one beat behind it, then holds ``ing_ready`` low until the partition is idle; all hop sets wait with it; the occasion starts when the beat leaves ingress; a start beat can wait in the same way for a new hopping table (row on ``CELL_ID`` below)
     - ``test=mixed +case=back_to_back``, ``test=stalls``
   * - start beat during an occasion of the same hop set
     - the occasion starts again at repetition 0
     - ``test=stalls``
   * - enable bit cleared during an occasion
     - the occasion ends, and nothing is reported or counted, unless its last beat was transferred before the write's edge W: the occasion is then complete, counted and reported
     - ``test=stalls`` (both runs): the write's edge W from seven cycles after to 18 cycles before the last beats of four occasions of one repetition, one cycle apart across the trials
   * - ``HOP_CFG`` written during an occasion
     - the occasion keeps the settings of its first word; the new ones take effect at the next occasion
     - ``test=settings``
   * - ``GAP`` written as group 255 of a 128-repetition occasion ends
     - the occasion drops the old number of groups if that group's last beat was transferred before the write's edge W while ingress held no other beat, and the new number if it was transferred at W or later
     - ``test=settings``: ``GAP`` = 14, then ``GAP`` = 0 written at W from three cycles after to one before that beat, one cycle apart across the trials
   * - ``CELL_ID`` written while occasions run
     - an occasion reads the table in use from its start to its reports; the new table takes over at the first cycle with no partition in an occasion; from the rise of ``STATUS[0]`` until then a start beat waits in ingress while no hop set is in capture, and one that meets an occasion in capture goes on and its occasion reads the table in use at its first beat (beat 6K); an occasion that starts during a build reads the table before it
     - ``test=workload``: ``ENABLE`` = 0 and a new ``CELL_ID`` 50 cycles after the last beat, then, once the new table is ready, a start beat for hop set 0, whose occasion must not start before the last report. ``test=mixed``: a new ``CELL_ID`` six symbol groups into an occasion of hop set 1, then, once the new table is ready, a start beat for the idle hop set 0, which must go on and start its occasion while hop set 1 is in capture, and every report must stay that of the old table
   * - reports of two hop sets ready together
     - order free; the merge serves the partitions round robin, and the reports of one hop set stay in order
     - every run
   * - report stall (``rpt_ready`` low)
     - ``rpt_valid`` and ``rpt_data`` are held, and no report is lost or reordered within its hop set; a start beat for a partition that still holds reports waits, as above
     - ``test=stalls`` (30,000 cycles), ``test=stalls +case=workload``
   * - core reset during a register access
     - ``csr_ack`` stays low during the reset; an access that was not acknowledged is performed once after it, and one that was is not repeated
     - ``test=reset_reg`` (28 points of the handshake for writes and for reads, and 40 resets between a write's edge and its acknowledge), ``test=reset_core``
   * - core reset in mid occasion or mid beat
     - every unit returns to reset; ingress drops beats until the next ``ing_first``; a register access in flight follows the register-port rules above
     - ``test=reset_core`` (two runs)
   * - register read while the register changes (``STATUS`` as an occasion starts)
     - the value from just before the third ``clk`` edge after the ``reg_clk`` edge that first sees ``csr_req``; a change at that edge or later is not returned
     - the plain runs (``test=workload``, ``mixed``, ``doppler``, ``full_set``, ``mixed +case=levels``, ``mixed +case=back_to_back``): the first occasion's first beat is taken at the second ``clk`` edge after that ``reg_clk`` edge, so its ``STATUS`` bit rises at the read's own edge and must read 0, and 1 in the next read
   * - register reset during an access
     - ``csr_ack`` falls; the access may or may not have been performed; no other register changes
     - ``test=reset_reg``
   * - bus reset during beam traffic
     - ``beam_out`` clears at once and is zero through the sixth ``bus_clk`` edge after the release; nothing else is affected
     - ``test=stalls``, ``test=reset_core``, ``test=reset_reg``

Partition ports
---------------

Every partition port is registered inside the partition next to its pin, and the matching port of the top is
registered in the top.

================  =====  =====  ========================================================================
port              dir    width  function
================  =====  =====  ========================================================================
clk               in     1      core clock
rst_n             in     1      core reset, synchronized again inside the partition
smp_valid         in     1      sample word valid
smp_ready         out    1      high while the partition is idle or capturing
smp_data          in     64     the beat, as on ing_data
smp_first         in     1      beat 6K of a symbol group (the hop set's first beat)
smp_start         in     1      first word of an occasion (with smp_first)
hop_addr          out    7      repetition r whose hop h(r) is wanted
hop_offset        in     4      h(hop_addr), at the pins two cycles after hop_addr
nf_valid          in     1      one-cycle pulse: nf_floor holds the floor F of the current occasion
nf_floor          in     32     noise floor F
cfg_enable        in     1      hop set enable; low during capture aborts the occasion
cfg_reps          in     3      e (R = 2^e), taken at smp_start
cfg_format        in     1      NPRACH format (0 or 1), taken at smp_start
cfg_threshold     in     16     threshold T, taken at smp_start
det_valid         out    1      report valid
det_ready         in     1      report accepted
det_data          out    64     report word, bits 61:60 zero
scan_en           in     1      scan shift enable
test_mode         in     1      bypasses the reset synchronizer
scan_in           in     4      chain inputs
scan_out          out    4      chain outputs
================  =====  =====  ========================================================================

A word is transferred on ``smp_`` in a cycle in which ``smp_valid`` and ``smp_ready`` are both high at the pins,
and a report on ``det_`` in a cycle with ``det_valid`` and ``det_ready`` both high. Both ends register their
pins, so the top sends a word only while it has seen ``smp_ready`` high, apart from the last word of an occasion.
The partition keeps ``smp_ready`` high while it captures, except ahead of the last word of an occasion, where it
drops ``smp_ready`` so that no word is in flight when capture ends. The top holds that last word and sends it again
until it has been taken, whatever the hop set's enable bit, and keeps ``cfg_enable`` high until then. Once the
occasion's last word has been transferred, no word is transferred until the end-of-occasion report has been
accepted; the partition's own bench checks this with a sender that sends in every cycle in which it sees
``smp_ready`` high (``+test=occasion_end``).
After ``rst_n`` rises at the partition's pin, ``smp_ready`` rises with the third rising edge of ``clk`` and is
low before it (specification, "Partition control"); the partition's own bench (``tb/part_tb.sv``) checks that edge
after 25 resets in each of its runs. ``det_ready`` is the one partition input that is not registered first. It enables the report register
directly, because a registered ready cannot hold a report while ready is low without sometimes sending it
twice, and the top drives it from a register. ``nf_valid`` comes after the last word of the occasion and before the
partition needs the floor. The partition keeps the last floor that it received since ``smp_start``.
