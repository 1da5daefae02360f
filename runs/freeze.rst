RTL freeze
==========

Second freeze
-------------

The RTL is frozen again at commit b310369, after one reopening for a review of the landed
design:

.. list-table::
   :header-rows: 1

   * - commits
     - reason
     - change
   * - 5e4fc61
     - 12 lanes synthesized to 139,215 cells against the planned 110,000, and the requirements
       state 48-bit accumulators
     - LANES = 8, 48-bit lane accumulators, logic for points above 255 generated only where 256
       is not a multiple of LANES
   * - 4584592, b310369
     - sign-off's rtl check paired the registers of ascending unpacked arrays wrongly
       (runs/rtl_check.rst)
     - the stage, ring and chain arrays declared zero-based and then descending

Synthesis of b310369 (synth-2): 111,516 cells, 10,251 of them registers, 3.264 mm2 with the
macros, so 1.448 mm2 of cells. That is 1.4% above the planned 110,000 cells; nothing was added or
cut to meet the figure. The 12-lane count of the first freeze was 139,215 cells and 11,635
registers. A line takes 12,288 cycles (the workload's ``line_cycles``), the bound that
8 x ceil(256 / 8) x 48 gives. Coverage and mutants run in CI from this freeze on.

First freeze
------------

The RTL was first frozen at commit 0bf6e89. The changes that led there from the first layouts were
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
