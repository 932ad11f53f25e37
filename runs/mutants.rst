Mutants
=======

``make mutants`` runs the tool's mutant check at both levels, once the testbench passed.

The first run failed before drawing any mutant, because the workload run did not pass on the RTL as Yosys
reads it back::

  error run: with no mutant on, run test=workload of nprach_tb does not pass on the RTL as Yosys reads it:
  BENCH FAIL ... ERROR hop set 0 report 1 is 41254000000001a0, expected 413490540000015a

Replacing one RTL unit at a time by its Yosys-written form found the cause in ``diff_corr``: the Doppler step
was stored through a variable part-select (``doppler_steps[16*cordic_candidate +: 16] <= ...``), which
simulated differently once written back without technology mapping. With mapping it was right, so synthesis was
never affected. The store is now a loop over constant part-selects, the same logic.

Then, with the levels case added for one survivor (a repetition count that hop set 0 never ran):

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
   * - nprach_top
     - 25 of 30 (83%), bar 85%
     - passed, bar 70%
   * - nprach_part
     - 24 of 30 (80%), bar 85%
     - passed, bar 70%

Survivors at the top are the register-access condition ``request_seen && !core_ack`` inverted (the access then
happens one cycle later, with the same held data, and no test can see it), the noise estimator's clock enable
stuck at 1 and a clock gate's test enable inverted (power only), the first stage of a partition's reset
synchronizer left without reset (the partition leaves reset one cycle earlier, hidden behind the ingress rule
that waits for the next ``ing_first``), and one bit of the zero operand that the lane gives its second
multiplier in the gap step, whose product is zero either way.

Survivors in the partition are the report hand-over flag between the two lanes in ``det_out``, the reset
synchronizer's first stage, the format latch at ``smp_start`` re-armed for one cycle, a clock gate's test
enable, bit 0 of lane 0's fold column, and the end-of-capture compare of ``smp_ready``. Both levels stand in
signoff/pending with these figures, and the testbench is being extended for the killable ones.
