Solver area
===========

The first synthesis put the solver at about 0.47 to 0.51 mm2 against the plan's 0.40 mm2, and the
die at 7.9 mm2 against 7 mm2. Almost half of the solver's area was registers: an 11-word register
file, a ring of partial sums, 16 stages of operation registers, and the pipeline registers of the
FP units. We cut 130,000 um2 from the solver (28%) without changing a single result bit. The solve
is 3,900 cycles longer.

How it was measured
-------------------

Each step went through the project's synthesis script twice. The solver alone was built with a
clock of 8.928 ns, 0.27 ns uncertainty, 5% late derate, inputs 1.5 ns after the clock and outputs
3.0 ns before it, with the FP units, ``kse_rsqrt`` and ``kse_solver_weight`` kept as modules so
that their shares show. That build is quick (about 15 s) and gives the figures in the table below.
The whole block was also built as ``make BUILD=build/area-solver KEEP_MODULES="kse_lane
kse_solver" synth``, summing the cells whose names start with ``u_solver.``, and flat as the flow
builds it. Every step passed the FP and solver unit tests (``sim-fp``, ``sim-solver``), and the
top-level testbench in Verilator passed all eleven runs after the multiplier, the product adders,
the register file, the batch of small steps, the adder's new first stage, the exponent pass and
the integer conversion. The engine unit test, which holds ``kse_cal``, passed at 12 lanes in the
four-state simulator and at 4 lanes (35-bit conversion) in Verilator.

What changed
------------

*Multiplier.* The 24 x 24 significand product is now summed in one stage, and only its top 26
bits are kept. Whether any bit below them is set follows from the trailing zeros of the two
operands, because the low 22 bits of a product of integers are zero exactly when the operands
have 22 or more trailing zeros together. Rounding and packing make the second stage. Each
multiplier went from 158 to 73 registers and from 34,900 to 29,700 um2.

*Adders.* ``kse_fp_add`` takes a ``STAGES`` parameter. With 3, the first stage orders, aligns and
adds the significands and registers the 28-bit exact sum, the second counts leading zeros and
normalizes, and the third rounds and packs. With 4 (the default, which ``kse_cal`` uses) the
operands are registered first, so the calibration path keeps its latency and ports. All four
solver adders use three stages: 214 registers and 21,300 um2 each before, 115 and 17,200 after.
The two adders of ``kse_cal`` also drop from 214 to 179 registers.

The integer conversion of ``kse_cal`` (``kse_fp_from_int``) now normalizes in its first stage and
takes its sticky bit from the input's trailing zeros, so it registers 34 bits instead of the whole
36-bit magnitude. Alone it went from 10,184 to 9,506 um2 (with the 36 input registers of a test
wrapper), and its slack from 0.02 to 0.30 ns.

*No register file.* Cholesky now runs in the same ring of 9 positions as the substitutions. The
first slot of each revolution reads L(k, j) into the u operand registers, and the other eight
update eight rows. A group writes its sums over A(i, k) in its last revolution, and a scaling
revolution reads them back two revolutions later, once the column's reciprocal square root is
there, and writes L(i, k). The substitutions write their row sums over B(i, t) before scaling in
the same way. The 11-word file, its read register, the chunked partial sums and the held pivot rows
all go (704 + 64 registers and the file's write and read logic), which took the solver from
436,900 to 364,200 um2. The price is 3,100 Cholesky cycles, since a group of eight rows spends
one slot in nine on the load and the last group of a column is mostly empty.

*Smaller steps.* The ring's adders take three stages and the first ring delay the fourth cycle,
so sums leave the ring, and meet the store reads, at the same cycle as before. The u operand
registers hold the load slot's word, so no separate hold register is needed. The read is driven
from the first operation register, one stage earlier. The weight conversion reads its word from
the v operand registers, the weight address is a counter, and the target of a written W(i, t)
comes from the bits of its place. Block floating point now takes one target at a time: a read
pass finds the largest exponent in one register, the shift is written, and a second pass
converts. That replaces eight exponent registers and their tracking for 488 cycles.

Two ideas were tried and dropped. A write queue whose oldest entry drives the store directly
needs three entries, not two, so it saves nothing. Running the trace in the ring of 9 instead of
4 cost 240 cycles and saved no area.

Figures
-------

The solver alone, after each step:

.. list-table::
   :header-rows: 1

   * - step (commit)
     - area (um2)
     - registers
     - cells
     - solve (cycles)
   * - start (78ad2e3)
     - 470,500
     - 4,405
     - 31,957
     - 48,382
   * - two-stage multiplier (bc56583)
     - 443,899
     - 3,978
     - 30,977
     - 48,761
   * - three-stage product adders (5a59fed)
     - 436,871
     - 3,818
     - 30,858
     - 48,720
   * - no register file (d592b45)
     - 364,178
     - 2,894
     - 26,975
     - 51,801
   * - three-stage ring adders, conversion from v (ad17144)
     - 357,924
     - 2,756
     - 26,859
     - 51,801
   * - u registers hold the load, address counter (59f129c)
     - 353,906
     - 2,659
     - 26,836
     - 51,801
   * - read from the first stage (eb5f37a)
     - 350,711
     - 2,613
     - 26,655
     - 51,794
   * - target from the write place (67a0eda)
     - 349,116
     - 2,595
     - 26,632
     - 51,794
   * - sum in the adder's first stage (6475b23)
     - 347,526
     - 2,475
     - 27,013
     - 51,794
   * - exponent pass (4ec49fe)
     - 340,728
     - 2,399
     - 26,490
     - 52,282
   * - narrower write count (34ba02e)
     - 340,149
     - 2,389
     - 26,586
     - 52,282

The clock was met by synthesis's estimate at every step (0.14 ns to spare at the end). At the
exponent pass the four multipliers took 118,400 um2, the four adders 68,900, ``kse_rsqrt``
49,200 (unchanged), the ring of six 64-bit delays 18,800, the operation registers 13,800, the
write queue and store write registers 10,700, the two weight converters 7,500, and control and
multiplexers about 32,800.

In the whole block with the solver kept as a module, the solver went from 468,141 um2 (31,723
cells, 4,405 registers) to 336,731 um2 (26,193 cells, 2,389 registers). A flat build of today's
tree with the solver and FP files as they were at 78ad2e3, against the same tree as it is now:

.. list-table::
   :header-rows: 1

   * - solver and FP units
     - cells
     - registers
     - area (um2, macros included)
   * - at 78ad2e3
     - 144,556
     - 13,741
     - 3,717,905
   * - now (fae5051)
     - 139,214
     - 11,635
     - 3,583,035

That is 134,900 um2 of cell area, the two ``kse_cal`` adders and conversions included, and 2,106
fewer registers, which will save about 30,000 um2 more once they become scan flops.

::

   Note: [FLOW-040] 139214 cells, 11635 of them registers, area 3583035.1; the clock of 8.93 ns
   is missed by 2.64 ns, at clk, by an estimate of the layout (wires, clock tree, buffers at the
   ports)

The worst path of both flat builds is in a lane, and the estimate for the whole block moves by
more than a nanosecond between builds that differ by a few cells, because synthesis relaxes every
path to the worst one it cannot meet. In the longer-wire timing that synthesis prints after the
estimate, the solver's worst endpoint is now -2.11 ns (the product adder's last stage) against
-2.28 ns before (the same stage), while the lane's worst is -2.64 ns (-2.67 ns before).

Solve length
------------

The solve takes 52,282 cycles instead of 48,382: Cholesky 28,540 instead of 25,530, back
substitution 11,471 instead of 11,051 (one revolution without reads before each row's first
term, which now reads W(i + 1, t) from the store), and block floating point 894 instead of 409.
A solve and a triple still stay well under the testbench's 100,000 cycles, and the cases hold
each frame start 61,600 cycles after a solve start.

We also built a ring of 5 positions (a load slot and four rows, or four targets, so that a
substitution row runs in two halves). It saves four of the six ring delays and passed the unit
tests bit for bit: 328,455 um2 and 2,124 registers alone, 11,700 um2 less, for a solve of
55,170 cycles (Cholesky 28,406, forward 12,364, back 13,204). We left it out for the extra 2,900
cycles. In the testbench its run ``swap`` stopped on the latency assertion of ``kse_rsqrt``: a
core reset came within eight solver cycles of a pivot while the solver's clock was gated, so the
assertion compared the cleared pipeline with a valid sampled before the reset. The ring of 9 can
meet the same case if a reset falls at that moment.

Not checked
-----------

No equivalence check, gate-level simulation or layout was run on the new RTL. The testbench ran
all its runs in Verilator, and only ``workload``, ``swap`` and ``errors`` in the four-state
simulator. The specification still describes the 11-word register file, the chunks of eight
terms, the three-stage multiply and four-stage add of the solver, and a solve of 48,382 cycles.
