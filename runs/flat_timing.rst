Flat timing
===========

``make flat-timing`` times ``nprach_top`` with its four partitions as one design. OpenSTA reads the top netlist
and the partition netlist, links ``nprach_top`` so that ``u_part0`` to ``u_part3`` are copies of the
``nprach_part`` module, reads the top's parasitics and the partition's once for each copy (``read_spef -path``),
and then the top's constraints with ``clock_tree_built`` set, so clocks are propagated. Each mode runs at each
corner in a session of its own, because OpenSTA mixes generated-clock latencies and Liberty figures between
corners in one session. Reports and logs go to build/flat_timing/, and the target prints one line per session
and ends with ``flat-timing: PASS`` only when setup and hold are met in all four.

Running it
----------

The defaults point at the final databases and at the sign-off tool's extracted parasitics. You override any of
them on the command line, and the netlists are written from the databases unless you give them.

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - use
   * - ``TOP_ODB``, ``PART_ODB``
     - each level's 6_final.odb
     - databases from which the netlists (and estimated parasitics) are written
   * - ``TOP_NETLIST``, ``PART_NETLIST``
     - empty
     - netlists to read instead of writing them from the databases
   * - ``TOP_SPEF_slow``, ``TOP_SPEF_fast``, ``PART_SPEF_slow``, ``PART_SPEF_fast``
     - build/signoff/LEVEL/parasitics/CORNER.spef
     - extracted parasitics for each level and corner
   * - ``FLAT_PARASITICS``
     - ``spef``
     - ``estimate`` writes placement estimates from the databases (the platform's setRC.tcl) and uses them at
       both corners
   * - ``FLAT_CONSTRAINTS``
     - constraints
     - folder of nprach_top.func.sdc and nprach_top.shift.sdc
   * - ``FLAT_CLOCK_TREE``
     - 1
     - value of ``clock_tree_built``, 0 for ideal clocks
   * - ``FLAT_PARTIAL_MAX``
     - 0
     - partially annotated drivers allowed
   * - ``FLAT_TIMEOUT``, ``FLAT_JOBS``, ``FLAT_THREADS``
     - 1800, 2, 2
     - seconds per session, sessions at once, threads per session

A session stops with an error, and the target fails, when an input file is missing or empty, the link leaves
a module unresolved, a copy does not resolve to the partition module, a SPEF does not parse, a driver with loads
has no parasitics, more drivers than ``FLAT_PARTIAL_MAX`` are partially annotated, an object in the constraints
matches nothing, or the session runs out of time. Drivers that reach no load (the clock tree's dummy loads and
unused ports) are left out of the annotation count. Negative slack is reported with its figures, and the target
fails on it.

Each report (build/flat_timing/MODE_CORNER.rpt) lists the setup and hold worst slack, total negative slack and
failing endpoints, the five worst paths of each kind that pass a partition pin, and the worst path between two
registers of the same partition, followed by each of these paths in full. The check_setup output has a file of
its own.

Run flat-1 on the placed databases
----------------------------------

No final database exists yet, so the first run took the top's placed database and the partition's clock tree
database of the earlier floorplan, with placement estimates for parasitics:

.. list-table::
   :header-rows: 1

   * - level
     - database
     - parasitics
   * - nprach_top
     - build/nprach_top/results/ihp-sg13g2/nprach_top/base/3_place.odb (placed, no clock tree)
     - placement estimate
   * - nprach_part
     - build/snap_old/4_cts.odb (clock tree, no scan chains)
     - placement estimate, read once for each copy

::

  make flat-timing FLAT_PARASITICS=estimate FLAT_PARTIAL_MAX=1064 \
    TOP_ODB=build/nprach_top/results/ihp-sg13g2/nprach_top/base/3_place.odb PART_ODB=build/snap_old/4_cts.odb

The link resolves every copy to the partition module, and every loaded driver is annotated::

  flat-timing func_slow: linked 214575 instances
  flat-timing func_slow: u_part0 resolves to module nprach_part with 45727 instances
  flat-timing func_slow: parasitics read, 8512 nodes naming no pin were dropped
  flat-timing func_slow: every loaded driver is annotated, 1064 partially

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WS / TNS (ns), failing
     - hold WS / TNS (ns), failing
     - worst across a boundary, setup / hold (ns)
     - worst inside, setup / hold (ns)
     - time
   * - func, slow
     - -46.790 / -20990.1, 3780
     - -49.278 / -64946.6, 10370
     - -40.783 / -6.610
     - -0.418 / -2.089
     - 187 s
   * - shift, slow
     - -17.407 / -4214.8, 329
     - -49.278 / -22633.1, 8565
     - -11.400 / -6.610
     - +28.966 / -2.089
     - 171 s
   * - func, fast
     - -19.390 / -6141.99, 733
     - -26.870 / -43814.7, 12524
     - -17.315 / -4.475
     - +5.171 / -1.419
     - 206 s
   * - shift, fast
     - +9.986 / 0, 0
     - -26.870 / -17824.3, 10102
     - +12.061 / -4.475
     - +34.555 / -1.419
     - 195 s

The run ends in ``flat-timing: FAIL``, and the figures say nothing about the design, because the placed top has
no clock tree. With propagated clocks the unbuffered ``clk`` net reaches the port at 10 to 16 ns and a clock
gate's output 24 to 44 ns later, so every path between the top and a partition carries tens of nanoseconds of
skew::

  15.80   15.80 ^ clk (in)
  44.09   59.88 ^ u_noise_est/u_clock_gate/u_cell/GCLK (sg13g2_slgcp_1)

The four sessions took 382 s, two at a time with two threads each (21 minutes of processor time), at
214,575 instances. The same inputs with ideal clocks (``FLAT_CLOCK_TREE=0``) took 184 s:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WS (ns)
     - hold WS (ns), failing
     - worst across a boundary, setup / hold (ns)
   * - func, slow
     - +0.126
     - -0.560, 1024
     - +4.482 / +0.607
   * - shift, slow
     - +10.447
     - -0.560, 1024
     - +33.865 / +0.607
   * - func, fast
     - +2.571
     - -0.232, 1024
     - +7.378 / +0.222
   * - shift, fast
     - +15.434
     - -0.232, 1024
     - +36.762 / +0.222

The 1,024 hold failures with ideal clocks are the SRAM inputs (256 a copy, for example
``g_lane[1].u_lane/u_grid/u_sram/A_BM[48]``), whose registers rely on the tree's 0.8 ns skew, so only the
propagated run judges them.

Findings
~~~~~~~~

The partition's SRAM skew chains name each delay net after its driving instance (``u_store2/sram_skew_delay16118``
is both). SPEF writes a net's inner nodes as ``NET:N``, and OpenSTA reads ``u_store2/sram_skew_delay16118:1`` as
a pin of that instance, finds none and drops the node::

  Warning 1652: nprach_part.estimate.spef line 861241, pin u_store2/sram_skew_delay16118:1 not found.

That leaves 266 drivers per copy partially annotated. This run allowed them with ``FLAT_PARTIAL_MAX=1064``. The
default of 0 fails on them, and so will the final run unless the chains get net names of their own. The
partition's own timing from a SPEF with these names loses the same nodes.

Every object in both constraint files resolves in the flat design. The one difference from the top alone is the
reference of the port budgets: flat, the mean arrival of ``clk`` counts every partition register, so the budgets
of ``clk`` count from a partition register (``u_part3/u_store1/write_data_q[13]`` at the slow corner,
``u_part3/g_lane[1].u_lane/u_grid/write_data_q[0]`` at the fast one) instead of a register of the top. The
budgets of ``bus_clk`` and ``reg_clk`` count from the same top registers as before. The partition's own reset
exception is not read flat, and the top's exception from ``rst_n`` covers the same path, since the port feeds the
partitions' synchronizers directly.

check_setup lists 27,808 unconstrained endpoints in both modes, the SCD and SCE pins of the partition snapshot's
scan flip-flops (3,476 a copy), whose chains are not stitched yet, and the three reset ports without an input
delay, which the ``set_max_delay`` bounds cover.

Failure checks
~~~~~~~~~~~~~~

Each bad input stops its sessions and the target::

  func   slow  error: read_spef failed: Error: 1670 .../nprach_part.truncated.spef line 435051, syntax error
  func   slow  error: drivers without parasitics by level: u_part0 23633 u_part1 23633 u_part2 23633 u_part3 23633
  func   fast  error: timed out after 120 s
  func   fast  error: missing or empty input: 'build/flat_timing/bad/no_such.spef'
  func   slow  error: link of nprach_top failed: Warning 199: ... module nprach_part not found for instance u_part0.
  func   slow  error: 2 objects in build/flat_timing/bad/constraints/nprach_top.func.sdc resolve to nothing flat

They are a partition SPEF cut in the middle of a net, one cut after a net's end (half of the nets), a
120 s limit, a missing SPEF, the top netlist given as the partition's, and a misspelled ``ing_first``.

Not checked
~~~~~~~~~~~

* The final databases and extracted parasitics. The estimate is the same at both corners, and the top has no
  clock tree, so the figures above are not a timing result.
* Flat against the partition alone. Hold inside a partition is expected a few picoseconds worse flat.
* Slew, capacitance, fanout and pulse width, which the report leaves out.
* Scan shift through the partitions, since the snapshot has no chains.

Run flat-2: routed partition, globally routed top
-------------------------------------------------

``make flat-timing TOP_ODB=.../5_1_grt.odb FLAT_PARASITICS=estimate`` read the top of run top-route-1 after its
clock trees and global route, and the partition of run part-route-3 after its ECO, in 323 s. Both levels were
timed on estimated parasitics, because the top has no extracted layout yet.

======  ======  ========  =========  ======  =========  =========  ======  ===========  ==========
mode    corner  setup WS  setup TNS   fail   hold WS    hold TNS   fail    across hold  inside hold
======  ======  ========  =========  ======  =========  =========  ======  ===========  ==========
func    slow    +0.151    0           0      -0.671     -69.23     148     +0.201       -0.023
shift   slow    +13.469   0           0      -2.828     -364.10    281     +0.201       -0.023
func    fast    +2.422    0           0      -0.292     -27.88     148     +0.037       -0.070
shift   fast    +16.625   0           0      -1.274     -162.14    281     +0.037       -0.070
======  ======  ========  =========  ======  =========  =========  ======  ===========  ==========

Setup is met flat in every mode and corner. The hold misses lie in the top's own logic, which had no repair after
global routing, and not on paths across the partition boundary (+0.201 ns and +0.037 ns). Inside a partition
flat hold reads -0.023 ns at the slow corner and -0.070 ns at the fast one on estimated parasitics. The run ends
in ``flat-timing: FAIL``. It is to be repeated on the final parasitics of both levels.

Run flat-3: final databases and extracted parasitics of both levels
-------------------------------------------------------------------

``make flat-timing`` read the top of run top-route-4 and the partition of run part-eco-3, each with the
parasitics that its own sign-off run extracted (build/signoff/NAME/parasitics), in 333 s, on a loaded machine.
Every loaded driver was annotated, with no partial nets.

======  ======  ========  =========  ====  ========  ========  ====  ==========  ==========  =========  =========
mode    corner  setup WS  setup TNS  fail  hold WS   hold TNS  fail  across set  across hld  in setup   in hold
======  ======  ========  =========  ====  ========  ========  ====  ==========  ==========  =========  =========
func    slow    -2.078    -328.73    620   -0.032    -0.092    6     -0.012      +0.074      +0.154     +0.270
shift   slow    +12.048   0          0     -0.032    -0.092    6     +14.226     +0.074      +29.537    +0.270
func    fast    +2.450    0          0     -0.075    -0.670    27    +2.853      +0.001      +5.780     +0.075
shift   fast    +16.462   0          0     -0.075    -0.670    27    +17.091     +0.001      +35.164    +0.075
======  ======  ========  =========  ====  ========  ========  ====  ==========  ==========  =========  =========

The setup miss is the top's own (``u_noise_est``, as at the top's sign-off, -2.078 ns). Paths across the
partition boundary miss setup by 12 ps flat at the slow corner and meet hold (+0.074 ns at the slow corner,
+0.001 ns at the fast one). The top's sign-off, on the partition's Liberty views, read the same paths (from
``det_data`` into ``report_merge``) as missing hold by 0.16 ns at the slow corner, so the views and the flat
netlist disagree by about 0.23 ns there. Inside a partition, flat timing
meets setup (+0.154 ns, equal to the partition's own sign-off) and hold (+0.075 ns at the fast corner, against
+0.041 ns at the partition's sign-off). The hold misses lie in the top's own logic. The run ends in
``flat-timing: FAIL``.

Run flat-4 on top-route-7
-------------------------

``make flat-timing`` on the final databases of part-route-5 and top-route-7 (after the top's ECO and port fix,
commit ff291dd), with sign-off's parasitics of run part-signoff-6 and of the top's last sign-off run, in 409 s:

======  ======  ========  =========  ========  =========  ==========  ==========
mode    corner  setup WS  setup TNS  hold WS   hold TNS   hold fails  time
======  ======  ========  =========  ========  =========  ==========  ==========
func    slow    +0.201    0          +0.029    0          0           250 s
shift   slow    +14.657   0          +0.029    0          0           240 s
func    fast    +2.444    0          -0.048    -0.828     41          169 s
shift   fast    +17.224   0          -0.048    -0.828     41          156 s
======  ======  ========  =========  ========  =========  ==========  ==========

The target ended ``flat-timing: FAIL``. Paths across the partition boundary hold by +0.057 ns at fast and paths
inside a partition by +0.075 ns; the 41 failing endpoints are the paths from the top's ``scan_in`` ports into the
first scan flip-flop of each partition chain (``scan_in[12]`` into ``u_part3/g_lane[1].u_lane/u_grid/
write_data_q[0]``, ``scan_in[5]`` into ``u_part1/smp_data_q[0]`` and so on), which flat timing counts in both
modes because its constraints hold no case analysis on ``scan_en`` in ``func``. In ``shift`` they are real
paths. The top's own sign-off, which times the partitions by their Liberty views, read hold +0.050 ns at fast in
both modes, so the views' hold arcs on the partitions' ``scan_in`` pins are about 0.1 ns more optimistic than
the flat netlist. The cause was not analysed in this session; one candidate is that the views are written from
the partition's nominal extraction (6_final.spef) at every corner. The row flat_timing stands in signoff/pending.

Runs flat-5 and flat-6: the failing endpoints found, and port budgets on the top's registers
--------------------------------------------------------------------------------------------

Run flat-4's report listed only the worst paths across a partition boundary and inside a partition, and neither
list held a failing endpoint, so its reading of the 41 misses was wrong. ``scripts/flat_timing.tcl`` now also
reports the five worst paths of the whole design, whatever their start and end. Run flat-5 repeated flat-4 with
that report, on the same netlists (written in flat-4 from part-route-5 and top-route-7) and the same parasitics.
Its figures equal flat-4's, and the failing endpoints are the top's own: the input ports ``ing_data`` into the
ingress entry registers (worst ``ing_data[54]`` into ``u_ingress/entry1[54]``, -0.048 ns at fast), not the
partitions' scan inputs.

The path shows the cause. The port budgets in the top's SDC count from the register nearest the mean clock arrival
(the sign-off tool's ``at_mean_arrival``). In the top's sign-off the partitions are macros, which that mean leaves
out; flat, the partitions' 4 x 12,000 registers count, and the reference became ``u_noise_est/parts[125]`` at
1.66 ns where the ingress register is clocked at 1.96 ns. The input therefore arrived 0.3 ns earlier than in the
top's sign-off. The script now wraps the tool's register list each time the SDC sources its sdc.tcl, so that
registers inside a partition are left out and flat timing measures the port budgets as the top's sign-off does;
a session whose SDC does not source sdc.tcl stops with an error. Run flat-6 (same inputs, 410 s):

======  ======  ========  =========  ========  =========  ==========  ==========  ==========
mode    corner  setup WS  setup TNS  hold WS   hold TNS   hold fails  across hld  reference
======  ======  ========  =========  ========  =========  ==========  ==========  ==========
func    slow    +0.172    0          +0.222    0          0           +0.315      history0
shift   slow    +14.410   0          +0.222    0          0           +0.315      history0
func    fast    +2.444    0          +0.028    0          0           +0.057      history0
shift   fast    +17.140   0          +0.028    0          0           +0.057      history0
======  ======  ========  =========  ========  =========  ==========  ==========  ==========

``reference`` is the register that port budgets of ``clk`` count from (``u_noise_est/u_history0/entry2[27]``).
The target ends ``flat-timing: PASS``. Setup at the slow corner now equals the top's sign-off (+0.172 ns). The
worst hold at fast, +0.028 ns, is on two of the top's own paths: ``ing_data[54]`` into ``u_ingress/entry1[54]``
and ``u_noise_est/nf_floor[5]`` into the scan input of ``u_csr/u_regs/core_rdata[13]``. The top's sign-off read
+0.050 ns as its worst hold; the 22 ps between the two on paths of the top alone were not analysed (the sign-off
tool's capture clock paths carry a derate and clock reconvergence pessimism removal, which this script does not
set up).

Run flat-7 on part-route-5 and top-route-8b
-------------------------------------------

``make flat-timing FLAT_DIR=build/flat7`` on the final databases of part-route-5 and of top-route-8b after its
drive step (commit e70d246), with the partition's parasitics from part-signoff-7 and the top's from its final
sign-off run, 374 s in all beside that run. ``flat-timing: PASS``:

=====  ======  ========  =======  ============  ============  ===========  ==========
mode   corner  setup WS  hold WS  across, set.  across, hold  inside, set  inside, hold
=====  ======  ========  =======  ============  ============  ===========  ==========
func   slow    0.085     0.231    0.085         0.328         0.201        0.241
shift  slow    13.973    0.231    14.323        0.328         29.585       0.241
func   fast    2.467     0.022    2.841         0.051         5.813        0.075
shift  fast    17.018    0.022    17.079        0.051         35.197       0.075
=====  ======  ========  =======  ============  ============  ===========  ==========

The worst setup path runs from ``scan_in[4]`` into partition 1's ``u_grid/write_data_q[0]`` (a scan input's
budget into the partition's first register, +0.085 ns), then ``rpt_ready`` into ``u_report_merge/rpt_data``
(+0.10 ns); the worst hold is at the top's ``scan_in`` ports into the beam pipe's stage 1 at the fast corner
(+0.022 ns). Sign-off's own timing of the top reads setup +0.103 ns before the drive step.

The difference between flat-7 and sign-off (analysed on 2026-12-23)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two worst figures come from different paths. Sign-off's worst setup path at the slow corner is ``rpt_ready``
into ``u_report_merge/rpt_data[21]``, +0.1029 ns; flat-7 reads the same path as +0.10 ns (its second path), so on
the top's own paths the two agree. Flat-7's worst path, ``scan_in[4]`` into partition 1's
``u_grid/write_data_q[0]`` (SCD pin), ends in sign-off at the partition's pin ``u_part1/scan_in[0]``, which is
timed against the partition's view. Sign-off's timing script of top-signoff-8b (func, slow), run again by hand in
a scratch folder with one more report through ``scan_in[4]``, reads that path at +0.306 ns:

==========================================  ===============  ===============
item                                        sign-off (view)  flat-7
==========================================  ===============  ===============
arrival at ``u_part1/scan_in[0]``           11.408 ns        11.41 ns
slew there                                  0.33 ns          (not printed)
clock at the partition's ``clk`` pin        10.932 ns        about 10.92 ns
view's setup of ``scan_in[0]`` (scalar)     -1.073 ns        
pin to SCD, inside the partition            (in the view)    1.70 ns (``hold17903``, a dlygate4sd3, 1.64)
clock latency inside, pin to the register   (in the view)    3.16 ns
slack                                       +0.306 ns        +0.085 ns
==========================================  ===============  ===============

Inside the partition the pin-to-register delay less the register's clock latency and setup gives -0.88 ns
where the view gives -1.07 ns: the view is 0.19 ns optimistic on this pin. Its setup and hold constraints are
scalars (build/top_flow/nprach_part_slow.lib), computed by write_timing_model from an SDC without
``set_driving_cell``, so at an ideal input slew, while the top drives the pin with 0.33 ns of slew into a delay
cell inside. At the top the view's hold constraints err the safe way (a slower input gives more hold margin),
and its setup constraints the unsafe way. Flat timing, which reads the partition's netlist and extracted
parasitics, still meets this path with +0.085 ns (and it is a scan input, which functional mode does not use),
so nothing fails; the weakness stands: the views do not carry input slew, and a partition input driven slowly
at the top can read up to about 0.2 ns better in the top's sign-off than flat. To size the effect, the slow view was
written once more into a scratch folder, with views.tcl on part-route-5's final database and the view SDC plus
``set_input_transition 0.33`` on the data, configuration and scan inputs. Against the view that the top uses:

==================  ============================  ============================
constraint          change, median of 262 pins    range
==================  ============================  ============================
setup               +0.174 ns (tighter)           0 to +0.175 ns
hold                -0.159 ns (looser)            -0.159 to 0 ns
==================  ============================  ============================

``scan_in[0]``'s setup goes from -1.073 to -0.935 ns, which closes 0.14 of the 0.19 ns between the view and flat
timing on that pin. Views written at the top's real input slews would make the top's sign-off read partition
inputs as flat timing does, for setup, and would give up hold margin that the top does not need. It was not
adopted here, because it changes the top's timing and needs a new top layout and sign-off.

Probe views-corner-1: the partition's views on nominal parasitics
-----------------------------------------------------------------

Each partition view is written in a session of its own corner (flow/nprach_top/views.tcl, ``CORNERS`` set to that
corner alone), so the fast view does not take the slow corner's clock-to-output: release 1.1's fast view gives
``det_data[0]`` 1.546 ns at the first index against 3.565 ns in its slow view. But every corner's session reads
the same parasitics, the flow's 6_final.spef, which the flow's final report extracts with the platform's
nominal rules, while sign-off extracts the partition once per corner. The probe wrote the fast and slow views
again in a scratch folder from release 1.1's partition database (signoff-release-2), with a copy of views.tcl
that reads sign-off's SPEF of the corner (build/signoff/nprach_part/parasitics/CORNER.spef) instead, and
compared the first table value of every arc (679 arcs in each view):

====================  =====  ================================  ================================
arc type              arcs   fast view, sign-off SPEF minus    slow view, sign-off SPEF minus
                             nominal (ns): mean, min, max      nominal (ns): mean, min, max
====================  =====  ================================  ================================
rising_edge (output)  150    -0.026, -0.048, -0.022            +0.063, +0.055, +0.116
setup_rising          263    +0.006, -0.128, +0.028            -0.015, -0.056, +0.319
hold_rising           262    -0.006, -0.028, +0.056            +0.017, -0.142, +0.055
clock_tree_path       4      -0.022, -0.023, -0.021            +0.053, +0.050, +0.057
====================  =====  ================================  ================================

So the views that the top's flow and its sign-off read give the partition's outputs about 0.06 ns too early
at the slow corner (setup at the top optimistic by up to 0.116 ns on paths from a partition output) and about
0.026 ns too late at the fast corner (hold optimistic by up to 0.048 ns), less the shift of the clock-tree arcs
that the top's tree balances to. The largest constraint changes are on ``scan_en``. Flat timing, which reads
sign-off's SPEF of each corner at both levels, is the check that covers these paths, and it met setup and hold
in release 1.1 (flat-7: +0.085 and +0.022 ns). This is listed as a weakness: the views should be written from
each corner's sign-off parasitics, which the make order allows only once the partition's sign-off has extracted
them. No view in the flow was changed, and the top was not timed again with the probe's views.

Views on corner parasitics (branch cand-views, run views-trial-1)
-----------------------------------------------------------------

On branch cand-views (commit 82e57ce), the slow and fast views read the final SPEF scaled to their corner.
flow/nprach_top/views.tcl there copies
6_final.spef with its capacitance and resistance units set to the set-up's corner ratios of Metal2 to Metal5, as
flow/tech/corner_rc.py derives them from the kit's maximum and minimum extraction rules and writes them into
layer_rc_corners.tcl (slow: capacitance x 1.1136, resistance x 1.1705; fast: x 0.8855 and x 0.8295). The typical
view keeps the nominal SPEF. Sign-off scales capacitance alone (x 1.12 and x 0.88), so the slow view is now a
little slower than sign-off's own extraction of the partition, and the fast view a little faster. The kit's
maximum and minimum rules were not used for an extraction of their own: the nominal file among them
(ihp-sg13g2.nom.magic.rules) gave 1,256 pF on the partition's final database, against 430 pF from
IHP_rcx_patterns.rules that the flow and sign-off use, so only their ratios are taken.

On release 1.1's partition database, against the views that release 1.1's top read (first table value of each
arc, 340 arcs in each view):

====================  =====  ==============================  ==============================
arc type              arcs   slow view, new minus old (ns)   fast view, new minus old (ns)
                             mean, min, max                  mean, min, max
====================  =====  ==============================  ==============================
rising_edge (output)  75     +0.073, +0.064, +0.125          -0.036, -0.062, -0.032
setup_rising          132    -0.021, -0.078, +0.288          +0.013, -0.112, +0.047
hold_rising           131    +0.023, -0.134, +0.078          -0.014, -0.047, +0.047
clock_tree_path       2      +0.066                          -0.033
====================  =====  ==============================  ==============================

The clock-tree-path arcs, to which the top's tree balances, move with the outputs, so a partition output seen
from the top's registers moves by +0.007 ns on average at the slow corner and -0.003 ns at the fast corner, and
by up to +0.06 and -0.03 ns.

The new steps were seen to stop on bad inputs. With the ratio lines taken out of a scratch copy of
layer_rc_corners.tcl, the slow view stopped with ``[ERROR FLW-0838] no placement-estimate ratios of the slow
corner``. With a scratch SPEF whose unit read ``*C_UNIT 1 FF``, the fast view stopped with ``[ERROR FLW-0839]
... has no capacitance unit of 1 PF or no resistance unit of 1 OHM``. Both runs ended with exit status 2.

The top built on these views (run views-trial-1, runs/signoff.rst) times better at both corners. Flat timing of
that layout, which reads sign-off's SPEF of each corner at both levels, gives:

=======================  ==================================  ==================================
flat timing, func        release 1.1 (signoff-release-2)     views-trial-1
=======================  ==================================  ==================================
setup, slow corner       +0.085 ns                           +0.143 ns
hold, fast corner        +0.022 ns                           +0.062 ns
=======================  ==================================  ==================================

The branch is not merged, because its top misses two of the stage margins that release 1.1 meets (runs/signoff.rst),
so main's views still read the nominal SPEF at every corner and the weakness above stands in main.

Release 1.3 (run signoff-release-4)
-----------------------------------

``make flat-timing`` inside the top's own checks of release 1.3's make signoff (211 s), on the partition's final
database (release 1.2's, file for file) and the top's, with each level's sign-off parasitics. ``flat-timing:
FAIL``:

=====  ======  ========  =======  ============  ============  ===========  ==========
mode   corner  setup WS  hold WS  across, set.  across, hold  inside, set  inside, hold
=====  ======  ========  =======  ============  ============  ===========  ==========
func   slow    -0.251    0.218    -0.251        0.300         0.201        0.241
shift  slow    13.987    0.218    13.987        0.300         29.585       0.241
func   fast    2.452     0.042    2.752         0.045         5.813        0.074
shift  fast    16.990    0.042    16.990        0.045         35.197       0.074
=====  ======  ========  =======  ============  ============  ===========  ==========

The one failing endpoint is flat-7's worst path: ``scan_in[4]`` into partition 1's
``g_lane[1].u_lane/u_grid/write_data_q[0]`` at its scan-data pin, behind the partition's hold delay cell
``hold17903`` (2.19 ns). The port budgets of ``clk`` now count from ``u_hop_gen/next_table[0][348]``, whose clock
arrives at 5.10 ns behind the clock gate of the hopping table's build buffer, where flat-7's counted from
``u_noise_est/u_history0/entry2[27]``; so the input's external delay ends later, and the path reads 0.336 ns
worse than in flat-7. The top's sign-off times the path at the partition's pin against its view and passes. The
miss stands in signoff/pending (flat_timing_top); no change was tried.

Release 1.4 (trials top-rc-1 and top-rc-2)
------------------------------------------

The flow's constraints (constraints/nprach_top.flow.sdc) now give scan_in[0] to scan_in[15], which enter the
partitions, an input budget 0.6 ns longer than sign-off's, so the flow and its ECO repair those inputs with the
margin that the partition's view hides: release 1.3's ``scan_in[4]`` path read +0.220 ns at sign-off and -0.251
ns flat. ``make flat-timing`` on each trial's final layout, with sign-off's parasitics of that layout
(``signoff run ... --only parasitics``) and the partition's of release 1.3's sign-off:

=====  ======  ========  =======  ============  ============  ===========  ==========
trial  corner  setup WS  hold WS  across, set.  across, hold  inside, set  inside, hold
=====  ======  ========  =======  ============  ============  ===========  ==========
rc-1   slow    -0.015    0.219    0.797         0.386         0.201        0.241
rc-2   slow    0.197     0.216    0.560         0.337         0.201        0.241
rc-2   fast    2.416     0.033    2.994         0.033         5.813        0.074
=====  ======  ========  =======  ============  ============  ===========  ==========

(func mode; top-rc-2's shift mode reads +14.496 / +0.216 ns slow and +17.232 / +0.033 ns fast.) Across the
hierarchy both trials now pass with margin. top-rc-1's one failing endpoint is inside the top, the path from
ing_valid that its sign-off failed too (runs/top_route.rst). top-rc-2 passes every mode and corner
(``flat-timing: PASS``, 243 s); its port budgets of ``clk`` count from ``u_hop_gen/hop_table[101][0]`` at the
slow corner and from ``u_report_merge/u_queue2/slot1[30]`` at the fast one. Its fast-corner hold across the
hierarchy, +0.033 ns, is the tightest figure: release 1.3 read +0.045 ns there.
