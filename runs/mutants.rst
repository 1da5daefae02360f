Mutants
=======

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic, and asks for 26 and 14 of them caught. At 12 lanes it was run
three times on the RTL of that landing:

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

At 8 lanes
----------

The move to 8 lanes and 48-bit accumulators changed the draw. We ran the
check three times more:

.. list-table::
   :header-rows: 1

   * - run
     - RTL and testbench
     - all (bar 26 of 30)
     - control (bar 14 of 20)
   * - verif-mut
     - RTL 5e4fc61, testbench of 3d026ae
     - 26 of 30 (2 proved equivalent)
     - 19 of 20 (1 proved, 1 set aside)
   * - verif-mut2
     - RTL b310369, CTRL.clear after the triple (f7ca13d) and the cases
       regenerated with the solver's exact length (960cb32)
     - 25 of 30
     - 19 of 20
   * - verif-mut3
     - RTL b310369, the workload's input timing checked (488e741)
     - 26 of 30
     - 19 of 20

The RTL commits b310369 and 4584592 (arrays declared zero-based and
descending) moved the draw between verif-mut and verif-mut2. A caught mutant
of the scheduler's job queue left it, and a new one in ``kse_out`` came in
and survived. That took the count to 25 of 30.

The miss was closed with a better test for the one survivor that changes
anything at the ports. In verif-mut2 the scheduler's mutant (``kse_sched``,
``fetch_row_mod3 == 2'd2`` with its constant's bit 1 inverted, in
``stream_extra``) gives the last window of some calibration row pairs an
extra point. The aligner then reads a window word that no lane uses. Every
output beat stays the same, but the extra read takes a cycle of the window's
port, so a line that loads as a triple starts is taken two cycles later. In
the workload, line 14 takes 547 cycles instead of 545. The interface now
gives the input timing of the workload line by line (Input stream), and the
workload run checks every line's wait and load time against that table. That
check caught the mutant in verif-mut3 (run ``test=workload``). With the RTL
it passes in both simulators, and the mutant's own bench fails on it with
``input line 3 after a wait of 7 cycles and taken in 547, expected 7 and
545``.

The table is measured on the RTL, since the model does not time the window's
port, so a change of the window reads or of the input buffer must come with a
new table.

Survivors of verif-mut3
-----------------------

Each of these left all 12 runs unchanged in a trace of every output beat,
every change of ``s_axis_tready`` and ``irq`` and every ring byte, with the
mutant on and off. We take them as equivalent for the reasons given:

.. list-table::
   :header-rows: 1

   * - survivor
     - finding
   * - 9, ``kse_fp_add``: the significand of a zero larger operand becomes
       0x080000 instead of 0
     - Proved equivalent at the adder's output, for 3 and 4 stages, by Yosys's
       temporal induction on a miter of the adder and its mutant from a zero
       start. The zero result of two zero operands is chosen by
       ``both_zero_2`` ahead of the sum, so the significand is never used.
       The same script fails on the mutant that changes the smaller operand
       instead.
   * - 13, ``kse_axis_in``: ``main_valid`` dropped from the condition that
       takes the port from draining to idle
     - The final beat of a line is the last one accepted, so when it leaves
       the main entry the skid entry is empty and the main entry empties too.
       ``pop_done`` therefore never sits with ``main_valid`` set. The
       induction did not close without more lemmas on the beat counts.
   * - 14, ``kse_lane_round``: bit 37 of the shifted accumulator stuck at 1
       in the test for a result that fits
     - It changes a result only for a shifted value between -2^38 and -2^37.
       A sum of 48 products has a magnitude of at most 48 x 2^31 =
       1.5 x 2^36, and a right shift only makes it smaller, so no input gets
       there.
   * - 29, ``kse_out``: bit 0 of ``pending_next`` set whenever a chain loads
     - It matters only when chain 1 loads while chain 0 is empty. Chain 0 of
       a pair always loads first, and the output empties chain 1 of the pair
       before it starts on chain 0 of the next, which holds 8 samples. Chain
       1 loads within the even stall that follows, so chain 0 is never empty
       then.
   * - 105 (control), ``kse_seq``: ``last_planned`` without reset
     - It is loaded at every line's grant. A line ends only after its grant
       (the sequencer's own assertion), and a core reset also resets the
       input port, so the register is always loaded before it is used.

Each survivor now has a proof in ``make mutant-proofs``, with a control that fails
(runs/mutant_proofs.rst). Those of 9, 13, 29 and the ``last_planned`` survivor are complete.
That of 14 holds only for accumulator values within the bound above, which nothing checks. No
RTL was changed for any mutant. The kse:mutants:all row is off signoff/pending.

Coverage of the same testbench (verif-cov3): 99.39% of lines (1,955 of
1,967) and 97.84% of branches (817 of 835). All 12 runs took 23.3 s in
Verilator together.
