Mutants
=======

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic, and asks for 26 and 14 of them caught. It was run three times
on the RTL of this landing, with the testbench as it stood each time:

.. list-table::
   :header-rows: 1

   * - run
     - testbench
     - all (bar 26 of 30)
     - control (bar 14 of 20)
   * - mutants-1
     - 11 runs, before the area work
     - 23 of 30
     - passed
   * - mutants-2
     - 11 runs, area work in
     - 24 of 30 (2 more proved equivalent)
     - passed
   * - mutants-3
     - 12 runs, with ``extremes``
     - 25 of 30
     - passed

mutants-3 is one short of the bar. The new run ``extremes`` (integer
calibration data that gives rounding ties in the solver, a dead target coil,
outputs that saturate at both limits in I and Q, input gaps of one cycle)
caught the multiplier's sticky-bit mutant (``kse_fp_mul``, trailing-zero
count). Each of the other survivors was tried with directed stimulus and is
listed with what was found:

.. list-table::
   :header-rows: 1

   * - survivor
     - finding
   * - ``kse_lane_round``: saturation check of a positive result stuck
     - It matters only for a sum of at least 2^37 - 2^15, and a sum of 48 products is below 1.5 x 2^36, so no input reaches it. The saturating outputs of ``extremes`` pass through the other term of the check.
   * - ``kse_fp_add``: significand of a zero larger operand
     - It changes only the sign of a sum that flushes to zero, and the sign of a zero reaches no output (weights of +0 and -0 both convert to 0, and a pivot of either zero aborts).
   * - ``kse_axis_in``: the skid buffer's state
     - No difference in any run, nor with input gaps of every pattern tried (none, every beat, random 0 to 3, odd or even beats) and stalls runs with ten seeds.
   * - ``kse_sched``: which window read of a source window is the extra one
     - Only timing changes: in 30 seeds of the stalls run, one showed five more output stall cycles, with the same data.
   * - ``kse_cal``: a store read in a fresh group
     - It adds a read whose data is never used, on the same bank schedule as an ordinary read.
   * - ``kse_seq``: a register without reset
     - The register is loaded at every line's first beat before it is used.

None of these was proved; the reasons are from directed runs and from the
arithmetic bounds above. The miss is listed in signoff/pending. The
testbench and the model were written from the specification by engineers who
did not write the RTL, and only the lines that the survivor notes quote were
read.
