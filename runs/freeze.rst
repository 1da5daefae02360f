RTL freeze
==========

The RTL is frozen at commit 0bf6e89. The changes that led there from the first layouts were
each driven by a report or a failing check:

.. list-table::
   :header-rows: 1

   * - commits
     - report or check
     - change
   * - a2335ac to fae5051
     - floorplan check: die 7.9 mm2 against 7 mm2 (runs/synth_first.rst, place_first.rst)
     - lane, aligner, calibration and solver area work (runs/area_engine.rst, area_solver.rst): cells from 2.17 to 1.77 mm2, registers from 17,339 to 11,635, die 6.979 mm2
   * - 9f37e91, bd256f9, 46d0db9, c07c81c
     - placed paths of 39 to 67 levels (runs/place_first.rst)
     - lane controls registered in each lane, the stall registered, the calibration sum as a tree
   * - 550622e
     - four-state reset check: ``m_axis_tlast`` unknown after reset in the RTL and the netlist
     - the output's tlast register is reset
   * - 0bf6e89
     - the testbench's core reset within eight solver cycles of a pivot fired the reciprocal square root's latency assertion, on the solver's gated clock
     - the assertion checks each result back to its input, which a reset between two gated edges cannot break

From here on an RTL change needs a reason from a report, a review or a failing test, named in
its commit.
