Layouts at 8 lanes
==================

layout-5, layout-6 and layout-7 are the flow at 8 threads on the three RTL commits of the second
freeze (runs/freeze.rst); each took about seven minutes from synthesis to the closing repairs.
full-4 is the whole ``make signoff`` on layout-7.

.. list-table::
   :header-rows: 1

   * - figure
     - layout-5 (5e4fc61)
     - layout-7 (b310369)
   * - synthesized cells
     - 111,516
     - 111,516 (sign-off counts 111,506)
   * - die
     - 2882.4 x 2075.2 um, 5.982 mm2
     - the same
   * - utilization, placed and final
     - 61.1%, 62.3%
     - 61.1%, 62.3%
   * - setup at placement (ns)
     - +0.821
     - +0.568
   * - global routing overflow
     -
     - 253 tracks on 226 edges, all cleared by detailed routing
   * - router violations
     - 0
     - 0
   * - setup and hold, flow's extraction (ns)
     - +0.508, +0.089
     - +0.291, +0.070
   * - setup and hold, sign-off (ns)
     -
     - +0.084 (func, slow), +0.078 (shift, fast)

layout-6 (4584592) had the figures of layout-7; only register names differ between them.

Floorplan. At 8 lanes the floorplan counts 1,597,842 um2 of cells with scan flops and sizes
the core with the growth that layout-4 showed from its floorplan to its final cells (7.6%), in
place of the 20% guessed before. The final cells of layout-5 came to 1,736,183 um2 (8.7% over
the floorplan's count), so utilization landed at 62.3% of the core less the keep-out; the
project's check now holds it to 61 to 63% (sign-off, which counts the keep-out in the core,
reads 61.6%). The check was seen to fail on a floorplan sized for 58%: utilization 57.1% and a
6.381 mm2 die against the 6 mm2 goal. The two weight macros stand stacked at the south-east
with their pins facing an 80 um channel, and the east pins lie above them, below the store
column. The placed picture (doc/layout.png) shows the solver west of the store column and
around the weights, the lanes as blocks in the middle with the aligner and ``kse_cal`` among
them.

Timing. The worst setup path at the slow corner runs from the store's bank register to the
solver's exponent search (``u_ne_store.bank_second[0]`` to ``u_solver.largest[3]``, 25 levels).
The flow times it on nominal extracted wires (+0.291 ns); sign-off extracts with the same rules
and takes 1.12 times the capacitance for the slow corner, which leaves +0.084 ns. The flow's
closing repairs therefore see less than sign-off does; the margin is small but positive at
every corner and mode.

full-4 (``make signoff`` in the working checkout, layout-7): 26 checks passed, among them slack
(39 items), rtl, equiv, lvs, drc, gatesim, crossings, ir, power, coverage and clocks. It failed
lock and goals because the project's copy of the locked limits was still the 12-lane one
(``bench_line_cycles: 12288 (at most 8448)``); the copy now equals the lock. mutants stayed
open at 25 of 30. The project's own checks all passed: route, floorplan rules, clocks (SRAM
offset 1.256 to 1.292 ns slow and 0.504 to 0.551 ns fast, skew 0.253 ns), equivalence (56 s),
scan flush (16 chains of 640 to 641 flops), reset check and the trace comparison.

::

   PASS  slack        39 of 39 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   FAIL  lock         1 of 2 items passed: signoff/kse.limits.toml
   OPEN  mutants      1 of 2 items passed: 25 of 30 caught (2 others proved equivalent)
   SIGNOFF FAIL kse (not signed off): 26 passed; failed: lock, goals; open: mutants

Figures of full-4: power 94.2 mW at the workload, static IR drop 0.070% (0.84 mV) fed at the 512
VDD and 491 VSS crossings with the chip's straps, 0 DRC markers without the kit's extra rules,
coverage 99.4% of lines and 97.8% of branches.
