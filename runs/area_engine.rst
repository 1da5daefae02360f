Engine area at 12 lanes
=======================

The engine (the lanes, ``kse_align``, ``kse_cal``, ``kse_sched``, ``kse_bcast`` and ``kse_out``)
held 1.550 mm2 of the 2.135 mm2 of synthesized cells and 10,739 of the 16,752 registers, and the
block came to a 7.85 mm2 die against the limit of 7 mm2. We took 0.262 mm2 and 3,598 registers
out of the engine without a change of function, and the placed block now meets the clock where it
missed it by 2.4 ns. With the solver's own reduction the die is 6.980 mm2.

Where the area was
------------------

A lane had 606 registers. Beside its two 48-bit accumulators it kept the sum and difference of the
sample's parts, three operand words, six half-width partial products of the three-multiply form
(152 bits for a 66-bit product) and the rounding shift twice, and it held its two calibration rows
in 64 registers of their own that a synthesis job never uses. The aligner kept three windows of 14
samples. ``kse_cal`` carried the store address down seven stages and added the lanes' products in
a chain of conditional adds behind the point check, and ``kse_sched`` carried line, point and
target of every item down all eight stages.

Changes
-------

Lanes (a2335ac, 73c0904). The complex product is formed with four multiplies in one stage and its
two 33-bit parts are registered, so the sum and difference registers and the partial products go.
A sum of 48 products of 16-bit parts stays below 1.5 x 2^36, so 38 bits hold every accumulator
exactly. The pair-end rounding adds the bit below the last place kept after the shift, as the
specification's formula does, instead of starting each pair from half a place, and the lane no
longer keeps the shift twice. The two accumulators swap places at every synthesis item, so the
accumulate and the rounding read fixed registers without a select. Calibration keeps its held
rows in the second accumulator and its products in the first. Every lane control is registered in
the lane, the held-row loads included.

``kse_cal`` (88dd515). The products of lanes past point 255 are zeroed before the half sums, so
each half is one six-row sum, and the last group is told by an equality with its point. Half sums
and total are as wide as they can get (35 and 36 bits). The write address comes from a second
walk of the store order, seven updates behind the read walk.

``kse_align`` and the stall (c07c81c). Two entries now keep up with calibration because a window
takes the head entry in the cycle in which the head is loaded, requests its first word in the
cycle in which it is taken, and hands its last word straight to the lanes in the cycle in which it
arrives. Entry indices are one bit, so synthesis no longer warns of reads past the end of an
array. The stall of each cycle is worked out a cycle ahead from the next state of the aligner, the
output and the pipeline, so it and the lanes' clock enable come from flip-flops. An assertion
compares it with the stall of the cycle.

``kse_sched`` (3fd2b20). Line, point, target pair, fresh flag and last group change only at the
first item of a pair or row pair, 22 items apart at the least, so they wait in one register group
for a marker to reach stage 8.

``kse_ring_node`` (d31e383). The answer bytes are indexed with two bits, which removes the last
such warning outside the solver.

Figures
-------

Synthesis at the IHP slow corner (``make BUILD=build/area-engine synth``), with the units kept as
modules for the split (``KEEP_MODULES`` listing every unit) and every other unit held at its text
of 47ed6fd, so that the difference is the engine's alone. Two builds of one text differ by up to
0.5% in a unit.

.. list-table::
   :header-rows: 1

   * - unit
     - area before (um2)
     - area after (um2)
     - registers before
     - registers after
   * - ``kse_lane``, all 12
     - 1,201,677
     - 1,004,116
     - 7,272
     - 4,344
   * - ``kse_cal``
     - 141,804
     - 120,493
     - 994
     - 919
   * - ``kse_align``
     - 131,490
     - 97,469
     - 1,495
     - 1,019
   * - ``kse_sched``
     - 28,559
     - 20,104
     - 373
     - 254
   * - ``kse_bcast``
     - 25,440
     - 25,156
     - 341
     - 341
   * - ``kse_out``
     - 21,109
     - 20,846
     - 264
     - 264
   * - engine
     - 1,550,079
     - 1,288,184
     - 10,739
     - 7,141

The flat synthesis of the block went from 157,956 cells, 16,752 registers and 2,134,905 um2 of
cells to 143,445 cells, 13,154 registers and 1,866,095 um2. Measured after each step, the lanes
came to 998,803 um2 before the held-row loads added 24 registers, ``kse_cal`` to 120,842 um2,
``kse_align`` to 97,500 um2 and ``kse_sched`` to 20,135 um2.

Placement with the layout scripts of 82b8da0 and the same other units:

.. list-table::
   :header-rows: 1

   * - engine RTL
     - die (mm2)
     - WNS (ns)
     - TNS (ns)
   * - 82b8da0
     - 7.852
     - -2.424
     - -41.874
   * - 73c0904
     - 7.217
     - +0.401
     - 0.000

::

   before:  -2.424  82 u_sched.stage_point[8][1]$_DFFE_PP_/Q -> u_cal.half_re[1][34]$_DFF_P_/D
   after:    0.401  40 u_cal.half_re[1][0]$_DFF_P_/Q -> u_cal.total_re[34]$_DFF_P_/D
   after:    0.479  43 g_lane[6].u_lane.x[18]$_DFFE_PP_/Q -> g_lane[6].u_lane.product_real[31]$_DFF_P_/D

Before 73c0904 the held-row loads still came from one broadcast register, and that placement
missed by 0.378 ns from ``u_bcast.controls_6`` into ``g_lane[1].u_lane.other_im`` across the lane
band.

The whole block at 73c0904, solver included, synthesizes to 139,095 cells, 11,655 registers and
1,767,643 um2 of cells, and the floorplan of that commit gives a die of 3113.76 x 2241.54 um
(6.980 mm2). Placed with its own scripts, which no longer keep the lanes in regions, it meets the
clock with 0.892 ns to spare.

Cycle counts are unchanged where the specification fixes them: the testbench's workload run
prints ``FIGURE line_cycles 8448``. A calibration triple takes 36,960 cycles in the engine unit
run at 12 lanes, against 37,294 with three aligner entries, and stays shorter with 6 to 20% of
the window reads refused.

Checks
------

The engine unit runs (``make -f tools/sim_engine.mk engine-check``) pass at 4, 8, 12 and 14 lanes,
with output stalls and refused reads, and in the four-state simulator. Each of these mutations
fails them: no round bit after the shift, no bypass of the arriving word, no chain term in the
next stall, the write walk a stage early, and a swap on every accumulate. A new rounding check
(``round_tb``, 97,699 values over every shift) compares the lanes' rounding with the formula and
fails on a dropped round bit, a top value rounded over and a short saturation check. All eleven
testbench runs pass in Verilator and in the four-state simulator, both with the other units of
47ed6fd and with everything at 73c0904, and the sky130 reference synthesizes.

Not checked: the equivalence of the netlist with the RTL, gate-level simulation, the clock tree,
hold and routing. The specification still speaks of a 48-bit accumulator, of a 16 x 16 multiply
taking two stages and of about 37,300 cycles a triple. The lanes now hold the same exact sums in
38 bits and form their product in one stage, and a triple takes 36,960 cycles.
