First synthesis of the full RTL
===============================

The first IHP synthesis of the complete ``kse`` (``LANES`` = 12, RTL at 96908aa) gave 164,411
cells, 10 of them macros, with 16,769 registers and 4.036 mm2 of which 1.816 mm2 are the SRAMs.
That is 2.220 mm2 of cells, 8,827 of them buffers. The plan expected about 110,000 cells and
1.8 mm2, so the cell count is 49% and the cell area 23% over.

::

   Note: [FLOW-040] 164411 cells, 16769 of them registers, area 4036000.2; the clock of 8.93 ns
   is met with 0.08 ns to spare, by an estimate of the layout

A synthesis with the units kept as modules shows where the area is:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - plan (um2)
   * - ``kse_lane``, each of 12
     - 8,295
     - 98,539
     - 80,000
   * - ``kse_solver``
     - 34,522
     - 514,905
     - 400,000
   * - ``kse_cal``
     - 10,480
     - 138,093
     - 80,000
   * - ``kse_align``
     - 8,294
     - 132,251
     - 80,000

The lanes are 60% of the cells. Scan flops add 14.5 um2 to each of the 16,769 registers
(0.243 mm2), and the floorplan adds a fifth for the clock tree and repair. At 62% of the core
less the keep-out the die then comes to 7.9 mm2, against the limit of 7 mm2. The cell area after
tree and repair (2.9 mm2) is above the 2.35 mm2 that the outline allows.

``LANES`` cannot serve as the lever here: a missing line takes 8 x ceil(256 / LANES) x 48 cycles,
and only 12 or 14 lanes stay within the 8,448 cycles of the throughput goal. Eight lanes would
bring the die to about 7.1 mm2 at 12,288 cycles a line. The outline therefore needs either
smaller units at 12 lanes (about 0.4 mm2 less cell area) or a decision on the limit. We left
``LANES`` at 12.

Later RTL moved the figures little: at 9f37e91 synthesis gave 159,737 cells (8,096 buffers,
151,641 without them), 16,931 registers and 2.156 mm2 of cells, and the floorplan a die of
7.900 mm2.

sky130 reference
----------------

The same RTL (bd256f9) with the sky130 wrappers at ss, 1.60 V, 100 C gave 126,035 cells, among
them the 26 macros that make up the ten memories, 17,717 registers and 8.574 mm2. Synthesis
misses the clock there by 3.95 ns by its own estimate. The reference is only synthesized, so that
figure is not pursued; the macros have typical timing views only.

Not checked
-----------

Equivalence of these netlists with the RTL has not been run yet. Warnings SV-276 and SV-254 (reads past the end of arrays in ``kse_align``,
``kse_solver`` and ``kse_ring_node``) are for the RTL owners.
