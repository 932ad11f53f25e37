Four-state simulation after reset
=================================

``make fourstate`` simulates the RTL of ``nprach_top`` in Icarus Verilog 13 (``iverilog -g2012``) with every
file listed in designs/nprach_top.json, the kit's behavioural models of both SRAM macros (compiled with
``FUNCTIONAL`` from the kit's sg13g2_sram Verilog folder) and the kit's ``sg13g2_slgcp_1`` model for the clock
gates. Icarus reads the whole RTL without a change or a fallback, so the run is on the RTL itself. The bench is
tb/fourstate_tb.sv and the script is scripts/fourstate.sh.

Every input starts at a known value: data and the handshake inputs at 0, ``scan_en`` and ``test_mode`` at 0, and
the three clocks running at 9.708, 6.4 and 40 ns. ``rst_n``, ``bus_rst_n`` and ``reg_rst_n`` are low from time 0
for 380 ns (39 ``clk``, 59 ``bus_clk`` and 10 ``reg_clk`` edges), and each is released 1 ns after an edge of its
own clock. The link then stays idle for 200 ``clk`` cycles, one write of ``GAP`` and one read of ``ID`` are made
over the register port, one word passes through the beam bus, and the run ends at ``clk`` edge 600 (5.82 us).

Checked outputs
---------------

Each output is sampled on every rising edge of its own clock. Because the resets are low from time 0 and give
no falling edge, the synchronizers clear on the first edge, and judging starts on the third edge, while the
resets are still held. This is earlier than the release, so the outputs are also checked during reset.

===========  ========  =================  ====================================  ========
output       clock     judged from        condition                             edges
===========  ========  =================  ====================================  ========
ing_ready    clk       edge 3 (24.3 ns)   every edge                            598
rpt_valid    clk       edge 3 (24.3 ns)   every edge                            598
rpt_data     clk       edge 3 (24.3 ns)   while ``rpt_valid`` is high           0
csr_ack      reg_clk   edge 3 (100 ns)    every edge                            143
csr_rdata    reg_clk   edge 3 (100 ns)    while ``csr_ack`` is high on a read   2
beam_out     bus_clk   edge 3 (16.0 ns)   every edge                            907
===========  ========  =================  ====================================  ========

``scan_out`` is not judged, because the interface gives it no value after reset. It is tied to 0 in the RTL
until the flow stitches the chains, and the bench prints whether it was known.

Results
-------

``make fourstate`` took 1.4 s wall time, compilation included (``/usr/bin/time -f "%e s" make fourstate``,
three runs between 1.2 and 1.4 s)::

  2580.000 ns  csr_ack after 5 reg_clk edges
  2981.000 ns  ID reads 0x4e505201
  3012.200 ns  beam word at beam_out after 4 bus_clk edges
  5819.946 ns  checked 598 clk, 907 bus_clk and 143 reg_clk edges after the first 2 of each
  5819.946 ns  rpt_data  judged on 0 edges
  5819.946 ns  csr_rdata judged on 2 edges
  5819.946 ns  scan_out not judged (known on every bus_clk edge)
  fourstate: PASS

Icarus prints 1023 "sorry" notes, which the script counts and accepts by kind. 68 are ``ifnone`` timing paths
in the standard-cell models, which only matter to timing. The other 955 say that an ``always_comb`` with a
constant part-select is made sensitive to the whole vector (mostly in lane.sv), which can only add evaluations.
The script fails on any other kind of note.

Bad input
---------

``make fourstate-bad`` runs the same bench with ``rst_n`` held high from time 0 (``--skip-reset rst_n``). It
failed with exit status 2 from make (the script exits 1)::

  24.270 ns  UNKNOWN ing_ready at clk edge 3
  24.270 ns  UNKNOWN rpt_valid at clk edge 3
  fourstate: FAIL 2 unknown outputs: ing_ready (first 24.270 ns, 598 edges) rpt_valid (first 24.270 ns, 598 edges)

The other two resets were also left out once, with ``scripts/fourstate.sh --skip-reset NAME``:

=========================  ===================================================================================
reset held high            result
=========================  ===================================================================================
bus_rst_n                  ``fourstate: FAIL 1 unknown outputs: beam_out (first 16.000 ns, 2 edges)``
reg_rst_n                  ``fourstate: PASS``
=========================  ===================================================================================

Without ``bus_rst_n`` the beam stages fill with the zeros of ``beam_in`` after four edges, so only two judged
edges are unknown. Without ``reg_rst_n``, ``csr_ack`` is loaded from ``csr_req && core_up && (done || finish)``
on the first ``reg_clk`` edge, and ``csr_req`` is 0, so it is known before judging starts. The bench cannot
tell that the register reset is missing.

The script was also seen to fail on a design file list without csr_front.sv (``FAIL compile``, exit 1) and with
its time limit cut from 60 s to 0.3 s (``FOURSTATE_SECONDS=0.3``, ``FAIL time-out after 0.3 s``, exit 1).

Not checked
-----------

* Icarus resolves an unknown ``if`` condition to the ``else`` branch and an unknown ``case`` selector to the
  default, so an RTL run is optimistic. A run on the synthesized netlist with the cell models is still to do.
* No report is sent, so ``rpt_data`` is never judged, and ``rpt_ready`` is 0 for the whole run.
* Only the power-on reset is simulated. Resets asserted with a falling edge in mid-run, and one reset alone,
  are left to the testbench on the RTL.
* ``scan_en`` and ``test_mode`` stay 0, so shift mode and the bypassed synchronizers are not simulated.
* The X state of the gated clock domains (pass 1, the lanes and ``noise_est``) is not examined, because their
  clock gates stay closed in an idle run.
