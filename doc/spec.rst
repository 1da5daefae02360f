KSE specification
=================

The k-space synthesis engine (KSE) fills in the missing phase-encode lines of a
two-times accelerated, eight-coil MRI acquisition with GRAPPA. It learns its
weights from the autocalibration (ACS) lines: the lanes accumulate a 48 x 48
Hermitian normal matrix and eight right-hand sides, a complex FP32 Cholesky
solver turns them into 384 weights, and the same lanes then apply the weights
to the acquired lines on either side of each missing line while the next line
streams in.

The block is one flat level, top module ``kse``, built for IHP SG13G2 at
112 MHz with ten single-port SRAMs. The same RTL is synthesized for sky130 as a
reference netlist. Ports, registers and the control ring are specified in the
KSE interface document, including the event registers and interrupt that
release 1.2 (ECO 1) adds. This document covers the function, the schedules,
the arithmetic and the physical plan.

Parameters and sizes
--------------------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``LANES``
     - 8 (even, 4 to 14)
     - complex MAC lanes, adjacent readout points
   * - coils
     - 8
     - receive coils, also the eight target coils
   * - readout points
     - 256
     - samples of one coil and line
   * - sources
     - 48
     - 2 lines x 8 coils x 3 readout offsets
   * - ``G``
     - ceil(256 / LANES), 32 at 8 lanes
     - groups of lanes over a line

Data formats
------------

A sample is complex: 16-bit I in bits 15:0 and 16-bit Q in bits 31:16, both
two's complement.

An input beat holds four samples of one coil and line in readout order, the
lowest readout point in bits 31:0. A line is 512 beats: coils 0 to 7, 64 beats
each, and ``s_axis_tlast`` marks beat 511. ``s_axis_tuser`` is
{cal, line[7:0], coil[2:0]}.

A frame has 256 phase-encode lines (0 to 255). The acquired lines are the even
lines and the ACS lines, which carry cal = 1. Line 255 is acquired exactly when
line 254 has cal = 1. Lines arrive in increasing order. A line number that is
not above the previous one starts a new frame. Line numbers never wrap: line
256 lies outside the frame and reads as zero.

Source numbering. For a missing line m, source s = 24r + 3c + (d + 1) is the
sample of line m - 1 (r = 0) or m + 1 (r = 1), coil c, at readout offset d in
{-1, 0, +1} from the output point. A sample at a readout point outside 0 to 255
reads as zero. Calibration uses the same numbering around the middle line ky
of a triple, whose samples at offset 0 are the eight targets y_t.

A weight is {Q[15:0], I[15:0]} at address 48t + s of a weight set. A set also
holds one shift k_t (6 bits, 0 to 47) for each target t.

FP32 is the IEEE binary32 format with these rules, used by every floating-point
operation in the block and the model:

- An input with a zero exponent field is read as zero of its sign.
- The exact result is rounded to a 24-bit significand with round to nearest,
  ties to even, and an unbounded exponent. A rounded magnitude below 2^-126
  gives zero of the result's sign. A magnitude of 2^128 or more gives infinity.
- An exact zero sum is +0, except that (-0) + (-0) is -0.
- Any NaN input, infinity minus infinity and zero times infinity give the NaN
  0x7FC00000.
- ``fsub(a, b)`` is ``fadd(a, -b)``, where negation flips the sign bit.

Normal-equation store layout
----------------------------

The store holds complex FP32 words {im[31:0], re[31:0]} in four 512 x 64 banks.
Entry (i, j) of the lower triangle (j <= i) and right-hand side (i, t) are
placed so that the two rows of a calibration row pair always use banks of
opposite parity:

.. list-table::
   :header-rows: 1

   * - word
     - bank
     - row in bank
   * - A(i, j), j <= i
     - 2 j[0] + i[0]
     - P (P + 1) / 2 + (j >> 1), with P = i >> 1
   * - B(i, t)
     - 2 t[0] + i[0]
     - 300 + 4 P + (t >> 1)
   * - R(k), pivot reciprocal square root
     - k mod 4
     - 400 + (k >> 2), the value in re, im is +0

This replaces the first plan's ``address mod 4``. With that map the updates of
rows 46 and 47 visit banks 1, 0, 2, 1, 3, 2, 0, 3, and a read can meet the
write of an update a few cycles older in the same bank. Under the map above
the bank's low bit is the row's parity, which alternates every cycle of
calibration, so a read and a write one odd number of cycles apart never meet.
The fullest bank holds 396 words.

Line window
-----------

The window has four slots of one line each in four 1024 x 64 macros. A word is
eight consecutive samples of one coil and line at address {slot[1:0],
coil[2:0], word[4:0]}; macro m holds samples 2m and 2m + 1. The input packs two
beats into one 8-sample write, so a line loads in 256 writes.

Reads and writes share the single port of each macro. Reads take priority; a
write that has waited 16 cycles is forced, and the aligner's two-window
prefetch covers that cycle. During synthesis the reads use at most half of the
cycles, and a write waits at most 16 cycles behind them. A line that loads
during synthesis then takes somewhat more than its 512 beats (up to 587 cycles
in the workload, as the interface's Input stream section tabulates), far inside
the 12,288 cycles of a missing line.

Slot rules
~~~~~~~~~~

A line takes a free slot when it is granted it and keeps it while any
of these holds:

- it is still loading;
- it is the newest line accepted;
- it is the second newest line, both it and the newest have cal = 1, and the
  newest is its successor (the two can still form a triple with the next
  line);
- a queued or running job reads it (up to three jobs, a 2-bit count).

A line that is dropped (a tag error, or a sequence error below) is written
into its slot like any other and frees it at its last beat. A new line waits
at its first beat (``s_axis_tready`` low) while no slot is free, and while the
job queue could not take the jobs that the line may add when it loads (a
synthesis job, a solve marker and line 255).

Jobs and schedules
------------------

``kse_seq`` keeps a queue of four jobs, which the lanes execute in order:

- synthesis of missing line m from the slots of m - 1 and m + 1 (m + 1 may be
  the zero line), with the weight set chosen for its frame;
- accumulation of a calibration triple (ky - 1, ky, ky + 1);
- a solve marker.

A job starts when the lines it reads have loaded. A solve marker at the head of
the queue starts the solver once every earlier calibration job has written its
last update back, and leaves the queue at once. A marker with no triple since
the store was last cleared aborts as soon as it reaches the head of the queue.
A calibration job at the head waits while the solver runs.

Line bookkeeping
~~~~~~~~~~~~~~~~

The set of a new frame and the waits below are decided when a line is
granted its slot. Everything else is decided when line q has loaded (its last
beat taken with correct tags), with p the previous line that loaded:

.. list-table::
   :header-rows: 1

   * - case
     - action
   * - q odd and cal = 0, or q = 255 after line 254 with cal = 0
     - sequence error; the line is dropped
   * - q = p + 2 (p even)
     - line p + 1 is missing: a synthesis job (p, q) is queued when a set is
       valid or a solve is queued or running, else the line is counted as
       skipped
   * - q = p + 1
     - nothing is missing
   * - q = p + 2 with p odd, or q > p + 2
     - sequence error: an even line was lost; every odd line between p and q
       is counted as skipped
   * - q not above p
     - a new frame starts; if p < 254, or p = 254 with cal = 1, the odd line
       p + 1 is counted as skipped when p is even
   * - q, q - 1 and q - 2 consecutive lines of one frame, all cal = 1
     - a calibration job (q - 2, q - 1, q) is queued
   * - cal = 0, and the previous line that loaded had cal = 1, also across a
       frame boundary
     - calibration closes and a solve marker is queued, ahead of the
       synthesis job of the line below q

When line 254 with cal = 0 has loaded, missing line 255 is queued as a
synthesis job (254, zero line) when a set is valid or a solve is queued or
running, else counted as skipped.
A synthesis job queued while no set is valid takes the set that the queued or
running solve makes; if that solve aborts, the job is dropped and the line is
counted as skipped. Skipped lines are counted in ``LINES_SKIPPED``, and a skip
caused by the lack of a valid set also sets the sticky error ``no_weights``.

While no weight set is valid and a solve marker is queued or the solver runs,
the first beat of every new line waits, after the line that closed
calibration has been accepted. The solve needs no slot and ends in bounded
time, so the input never waits on a set that cannot come. While no set is
valid and no solve is queued or running, only the newest line and the
calibration lines that can still join a triple are kept, so the window never
fills.

Synthesis schedule
~~~~~~~~~~~~~~~~~~

A synthesis job runs G groups; lane l of group g works at readout point
LANES g + l. In each group the targets are taken in pairs (0-1, 2-3, 4-5, 6-7).
For each pair, for s = 0 to 47 and then for the two targets of the pair, one
weight w(t, s) is broadcast and every lane adds w(t, s) times its source sample
x_s into that target's complex accumulator. The first product of a pair
replaces the accumulator's old value. That is 96 cycles a pair and
8 x G x 48 cycles a line (12,288 at 8 lanes) with no idle cycle between pairs,
groups or lines.

The accumulators are 48 bits for each of I and Q. Each part of a product is
below 2^31 in magnitude, so a sum of 48 products stays below 1.5 x 2^36 and
needs only 38 bits. The ten bits above that are headroom, and the pair-end
rounding saturates from the full 48 bits.

At the end of a pair each lane rounds its two results into two 32-bit result
registers. For each of I and Q, with k the target's shift:

   y = sat16(floor(acc / 2^k) + acc[k - 1]) for k >= 1, and y = sat16(acc) for
   k = 0,

where sat16 clamps to -32768 to 32767. The result registers form two chains
through the lanes (one for each target of the pair) that ``kse_out`` empties
during the next pair, 2 x LANES samples in 96 cycles. A lane whose point is
above 255 (only where 256 is not a multiple of LANES) produces a result that
``kse_out`` drops. When a pair ends before
the chains are empty (the output has stalled), the lanes, the sequencer, the
aligner and the weight broadcast stop until they are.

Output order. For each group, pair and target (the even target first), the
results leave in increasing readout point, two samples of one coil a beat.
``m_axis_tdata`` holds the lower point in bits 31:0. ``m_axis_tuser`` is
{line[7:0], coil[2:0], kx[7:0]} of that sample, and ``m_axis_tlast`` marks the
last beat of the line (group G - 1, target 7).

Calibration schedule
~~~~~~~~~~~~~~~~~~~~

A calibration job runs the same G groups. Each group visits the row pairs
(i, i + 1), i = 0, 2, ..., 46, and each row pair takes 2i + 22 cycles, in steps
of two cycles:

1. one step loads conj(x_i) and conj(x_i+1) into the two held rows of every
   lane;
2. for j = 0 to i + 1, one step takes x_j: its first cycle multiplies x_j with
   held row i and updates A(i, j) (idle for j = i + 1, the upper triangle), its
   second with held row i + 1 and updates A(i + 1, j);
3. for t = 0 to 7, one step takes y_t and updates B(i, t) and B(i + 1, t) the
   same way.

``kse_cal`` sums the LANES products of a cycle exactly (where 256 is not a
multiple of LANES, products of lanes whose point is above 255 count as zero, so
the fit does not depend on LANES),
converts the sum of each of I and Q to FP32 and adds it to the store word in a
read-modify-write with an odd latency from read to write. A group makes 1,560
updates in 1,632 cycles, so a triple takes 52,224 cycles at 8 lanes without
waits. The first row pairs of a group need more than one window read a cycle
(row pair 2 needs up to 27 reads in 26 cycles), so some steps wait, and the
RTL takes a little longer (the cycle counts below). When the aligner is not ready a whole
step waits, so the row parity still alternates
every cycle and a read never meets a write in one bank.

The first update of each word writes instead of adding. That is group 0 of the
first triple that starts after reset, after a solve (completed or aborted) or
after ``CTRL.clear``. A clear written in the cycle in which a triple starts
applies to that triple. Calibration closes at the first cal = 0 line that
follows cal = 1 lines.

A value of the store after a triple is therefore ((v + s_0) + s_1) + ... in
group order, where v is the old value (or absent for a fresh start) and s_g is
the FP32 conversion of group g's exact sum.

Solver
------

The solver runs on the store in place, one complex multiply-add a cycle, with
four FP32 multipliers and four FP32 adders. Every dot product is a plain
sequential sum in the order given; eight independent dot products (eight rows
of a Cholesky column, or the eight targets of a substitution row) share a ring
of nine cycles in the adder pipeline, whose first slot reads the common
operand (L(k, j), or the row or column of L) into the operand registers.
The pipeline depth therefore changes no result. A group writes its sums over
A(i, k) or B(i, t), and a scaling pass reads them back once the column's
reciprocal square root is ready. The solver keeps no register file: the
first plan's 48-word file would add about 0.2 mm2.

A complex product u' v, where u is the common operand of the ring and
u' = conj(u) where marked, is

   re = fsub(fmul(u'.re, v.re), fmul(u'.im, v.im)),
   im = fadd(fmul(u'.re, v.im), fmul(u'.im, v.re)).

1. Tikhonov term. trace = 0, then trace = fadd(trace, A(k, k).re) for
   k = 0 to 47; mu = fmul(fmul(trace, lambda), 0x3CAAAAAB), with lambda the
   register ``TIKHONOV`` as it was when the solve started; then
   A(k, k).re = fadd(A(k, k).re, mu) for every k.
2. Cholesky, left-looking, column k = 0 to 47, with L(k, j) as the common
   operand of step j. For each row i = k to 47,
   s = A(i, k) - sum over j = 0 to k - 1 of L(i, j) conj(L(k, j)), taken as
   s = fsub(s, q_j) in increasing j. For i = k, d = s.re is the pivot. If d is
   not a positive normal number of at least ``PIVOT_FLOOR``, the solve aborts
   (a NaN floor aborts every solve; a floor of zero or below accepts every
   positive normal pivot).
   Otherwise r = rsqrt(d) is stored as R(k), L(k, k) = {+0, fmul(d, r)} and,
   for i > k, L(i, k) = {fmul(s.im, r), fmul(s.re, r)}.
3. Forward substitution, row i = 0 to 47, with L(i, j) as the common operand
   and all eight targets together: for each t,
   s = B(i, t) - sum over j < i of L(i, j) Y(j, t) in increasing j, and
   Y(i, t) = s x R(i) (both parts multiplied by R(i)), written over B(i, t).
4. Back substitution, row i = 47 down to 0, with L(j, i) (j > i) as the
   common operand: s = Y(i, t) - sum over j > i of
   conj(L(j, i)) W(j, t) in increasing j, and W(i, t) = s x R(i), written over
   Y(i, t).
5. Block floating point. For each target, E_t is the largest exponent field
   over the 96 parts of W(., t); k_t = 47 when E_t = 0, else
   k_t = clamp(141 - E_t, 0, 47). Each part becomes
   sat16(round to nearest even of W x 2^k_t), where an infinity saturates by
   its sign and a NaN gives 0, and the weights and the eight shifts are
   written to the set that no frame uses.

A solve also aborts at once when no triple has been accumulated since the
store was last cleared; that sets ``no_triple``, and a pivot below the floor
sets ``pivot``. An aborted solve keeps the weight sets as they are. Every
solve, from its start, makes the next triple start fresh and forgets the
triples accumulated so far, so a second solve marker with no new triple
aborts at once.

A solve takes 52,282 cycles, not counting a wait for its set to come free.
A completed solve writes its set only once no queued or running job uses
that set, so it never writes a set in use.

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

``kse_rsqrt`` takes a positive normal FP32 d = 1.f x 2^e. With x = 1.f for e
even and x = 2 x 1.f for e odd, x lies in [1, 4) and
rsqrt(d) = x^(-1/2) x 2^(-(e - e mod 2) / 2), where x^(-1/2) lies in (0.5, 1].
The unit evaluates a degree-2 polynomial c0 + c1 t + c2 t^2 in fixed point on 128
segments, indexed by the parity of e and the leading six bits of f, where t is
the remaining 17 bits of f. A generator (rtl/gen/rsqrt_coeffs.py) fits each
segment by minimax, tries all eight combinations of rounding directions of the
three coefficients against the exact datapath, keeps the one with the smallest
total error, and writes the coefficient package ``kse_rsqrt_pkg``. The result
has a relative error of at most 2^-22 over all 2^24 inputs of significand and
parity, which an exhaustive run of the RTL unit checks, and leaves the unit
8 cycles after its input.

Weight sets and frames
~~~~~~~~~~~~~~~~~~~~~~

There are two sets, in two 512 x 32 macros. The solver writes the set that
the current frame does not use, and set 0 while no set is valid. The set of a frame is chosen when
the frame's first line is granted its slot: a completed solve that is waiting
becomes active then, unless another solve is running, which may be rewriting that
set; the frame then keeps the set it had, and the next frame takes the newer
one. Every synthesis job carries its frame's set through its weight
reads and its rounding, so a frame never mixes two sets, even when its last
lines are synthesized after the next frame has started. When no set is valid,
a completed solve becomes active at once and the current frame takes it. With
integrated ACS lines, a frame is therefore synthesized with the set of the
frame before it, and the first frame after reset yields the first set.

From release 1.2 (ECO 1), a completed solve and the taking of its set are
also recorded as events, which can raise ``irq`` when firmware unmasks them
(KSE interface document, Events and the interrupt).

Resets
------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through
two flip-flops in their own clock domain.

A core reset alone returns every core register (from release 1.2 also
``EVENT`` and ``EVENT_MASK``), the job queue, the slots, the
weight-set state and the store's fresh flag to their reset values. The SRAM
contents are kept but never read before being written again.
``s_axis_tready`` and ``m_axis_tvalid`` are low during the reset and the ring
answers "core in reset". The core then waits 32 core cycles, over four ring
cycles, before it signals that it is ready, so a ring access that began before
the reset cannot complete after it.

A ring reset alone returns the ring node to idle and drops the frame in
progress. A handshake that the core has started completes, and the core's
registers keep their values.

Cycle counts
------------

From the model at LANES = 8 (model/kse_model.py, ``--counts --lanes 8``):

.. list-table::
   :header-rows: 1

   * - item
     - cycles
   * - one synthesis group
     - 384
   * - one missing line
     - 12,288
   * - one calibration group
     - 1,632 (1,560 updates)
   * - one calibration triple
     - 52,224 without waits (RTL 53,250 between two missing lines, engine unit test)
   * - one solve
     - 52,282, equal to the RTL's in the solver unit test

The solve count does not depend on LANES. The model counts it as the solver's
sequencer schedules it, from the start pulse to the done pulse: one cycle to
the first step, 300 cycles for the Tikhonov term, 28,540 for Cholesky, 11,075
and 11,471 for the forward and back substitution, one cycle in which the set
is found free and 894 for the weights. Cholesky and the substitutions run
whole revolutions of the nine-cycle ring, one for each term of a group and one
for each group's scaling (3,164 revolutions in Cholesky). Empty revolutions
come at the start of each of these steps and where a revolution must wait for
a write or for the last reciprocal square root: 7 in Cholesky, 6 forward and
50 back (one for each back row after the first). An abort at pivot column k
comes 16 cycles after the revolution that holds the pivot, 326 cycles from the
start at column 0.

Timing budget
-------------

At the slow corner (1.08 V, 125 C) a stage has 8.928 ns less 0.27 ns of
uncertainty, 5% derate, clock to output (about 0.35 ns) and setup (about
0.1 ns), which leaves about 7.3 ns for logic and wire, and scan muxes take
about 0.2 ns of that. A lane's complex 16 x 16 product takes one stage and its
accumulate another, an FP32 multiply two stages, an FP32 add three (four in
``kse_cal``, whose operands are registered first).

Every SRAM output goes straight into a capture register with no logic before
it, and only the buffers that the flow inserts may lie between the pin and the
register. These registers are placed freely. Fences that would hold the
store's registers beside its pins broke global routing (layout-10, R2 and R3),
and since soft blockages keep logic out of the column's channels they sit
outside the column. Probe capture-1 measured on layout-16 how far the
first register behind each output lies from its pin, pin centre to register
centre through buffers. Release 1.2 keeps this placement, because ECO 1 moves
no cell.

.. list-table::
   :header-rows: 1

   * - macros
     - first registers over 50 um
     - farthest
   * - line window (4 x 1024 x 64)
     - all 239 that the probe reached
     - 1,266 um
   * - normal-equation store (4 x 512 x 64)
     - 256 of 256
     - 1,041 um
   * - weights (2 x 512 x 32)
     - 40 of 64
     - 296 um

The 1024 x 64 macros read in up to 7.41 ns at the slow corner, so their read
path needs 7.41 x 1.05 + 0.27 + 0.3 = 8.35 ns before the early SRAM clock is
counted. The SRAM clock pins hang on their own branch of the
tree, 1.0 to 1.3 ns ahead of the mean register arrival at the slow corner and
at least 0.5 ns at the fast one: that covers the macros' data and address hold
(1.05 and 0.97 ns) and adds read margin. Sign-off times every SRAM read path
at both corners with this offset, and on layout-16 they all meet timing. A
path that ends at an SRAM pin loses the offset and gets 6.0 ns of logic and
wire. The weight broadcast and the
cross-lane reduction carry a register at least every 1 mm of wire.

Floorplan
---------

Utilization is cells and macros over the core less the keep-out, so the core
area is (cells + macros) / 0.62 plus the keep-out. The macros take 1.82 mm2
(4 x 0.264, 4 x 0.150 and 2 x 0.080 mm2 from their LEF sizes). The outline is
set from the measured cell area at RTL freeze; a cell area above 2.35 mm2
would push the die past 7 mm2, and LANES is then the lever. At 8 lanes the
floorplan counts 1.60 mm2 of cells with scan flops, and the clock tree, the
repairs and the antenna diodes add 7.6% to that (measured from floorplan to
final layout on the 12-lane layout-4), so the core is 2,842 x 2,030 um and the
die 2,882 x 2,075 um (5.98 mm2). The final cell area then lands at 62.3%
(layout-5).

The line-window macros stand in rows along the north and south core edges
with their pins facing the logic between them, the two weight macros stacked
at the south-east corner with their pins facing a shared 80 um channel that
opens west toward the broadcast pipeline, and the normal-equation store four deep in the north east as two pairs
whose pins face a shared channel. The store column stands 20 um west of the core's east edge.
Soft blockages keep logic out of its three gaps, the strip east of it and a 40 um halo south and
west of its lowest macro, so that the store's nets can leave the column round both ends; with
solver logic in the channels, global routing overflowed at their mouths (layout-7). The aligner and the input sit west of centre
between the window rows, the lanes fill the centre with ``kse_cal`` among
them, the solver west of the store column, and ``kse_out`` with the weight
broadcast root in the south east. The first layouts kept each lane in a region
of its own, in lane order; the legalizer then kept clock and repair buffers
out of the whole lane band, which gave 1.9 ns of clock skew and overflow on
13% of the die, so the placer now places the lanes freely, and each lane
still settles as a block about 450 um across. The
floorplan script finds every macro by query and derives its place from the
core edges and the LEF sizes, snapped to the 3.78 um rows and 0.48 um sites.

The chip's process and temperature monitor needs a keep-out of 280 x 280 um at
the south-west corner of the block: no cells, no routing below TopMetal1 and
no power grid. The input stream enters on the west edge above it, the output
leaves on the east edge, and the ring, clocks, resets and scan enter on the
north edge. The east pins lie between the weight macros and the store column.
Routing uses Metal1 to TopMetal1; TopMetal2 is the chip's.

Power: Metal1 rails joined directly to vertical TopMetal1 straps, which are
the block's supply pins for the chip's TopMetal2, and Metal5 straps over the
SRAMs that cross their Metal4 supply pins. Metal5 straps across the core were
tried first: joining them to the rails of their own net made a via stack the
width of the core at every strap, which closed Metal2 to Metal4 to vertical
wires. Static IR drop is at most 3% on each
rail at the workload's power, fed only where the chip's TopMetal2 straps cross
the block's pins (pitch in the KSE integration notes, Power).

Clocks and test
---------------

``clk`` (112 MHz) has a register tree with a clock gate (``kse_clock_gate``)
for each lane, the solver, ``kse_cal`` and ``kse_out``, and the ten SRAM clock
pins on their own early branch. ``ring_clk`` (25 MHz, asynchronous to
``clk``) clocks only the ring node and its side of the handshake.

Scan has 16 mux-D chains (``scan_in[15:0]``, ``scan_out[15:0]``,
``scan_en``) balanced within 2% and stitched by placement. The ring-domain
registers head chain 15, followed by a lockup latch. ``test_mode`` bypasses
both reset synchronizers and enables every clock gate. In shift mode both
clocks run at 28 MHz. The SRAMs are not scanned; their BIST inputs are tied
inactive and A_DLY is tied high.

125 MHz grade
-------------

The 125 MHz grade is the same block for a chip whose frame memory runs at
250 MHz: release 1.2's RTL and function, with ``clk`` at 8.0 ns, laid out anew
in 1.2's slot. Everything above holds for it except the figures in this
section. The ring clock, scan shift, port budgets in nanoseconds and the
throughput of 12,288 cycles a line are 1.2's. The crossings and the reset
release are bounded at one core period, 8.0 ns.

Timing budget at 8.0 ns
~~~~~~~~~~~~~~~~~~~~~~~

A stage has 8.0 ns less 0.27 ns of uncertainty, clock to output (about
0.35 ns) and setup (about 0.1 ns), and the 5% derate of what is left, so
about 6.9 ns of logic and wire, against 7.8 ns by the same count at 112 MHz,
so each stage loses 0.88 ns. The stages are
1.2's. The longest are the lanes' complex product and accumulate, the
cross-lane sum into ``kse_cal`` and the FP32 adds of the solver, at 40 to 50
levels each. Timed at 8.0 ns, 1.2's final layout misses on these by up to
0.174 ns, and the report puts 7.0 ns of each path in cells and under 0.05 ns
in wire, so they are bound by logic depth, not by distance. The grade closes
them with synthesis and repair aimed at 8.0 ns (runs/kse125.rst), with no
pipeline stage added.

The core reset's recovery path keeps 1.2's reset trees. It had +3.82 ns at
8.928 ns and is reported, not reworked, at 8.0 ns.

SRAM clock window
~~~~~~~~~~~~~~~~~

The offset of an SRAM group is how far its clock pins lead the mean register
arrival of ``clk``. Four kinds of path bound it, each by its slack at the
present offset:

.. list-table::
   :header-rows: 1

   * - path
     - bound
   * - read path, SRAM clock to the capture register, setup
     - lower, by its slack (a later SRAM clock shortens the read)
   * - register to SRAM input, hold at the pin
     - lower, by its slack
   * - register to SRAM input, setup at the pin
     - upper, by its slack
   * - read path, hold at the capture register
     - upper, by its slack

At the slow corner the read setup sets the lower bound and the budget of
paths into the pins sets the upper one. A path into a pin must arrive by
8.0 ns less the offset, the uncertainty and the pin's setup (0.30 to 0.48 ns
for ``A_MEN`` and ``A_WEN``, below zero for address and data), from the
launching register's clock to output of about 0.35 ns. With the offset at
1.6 ns that leaves about 5.0 ns of logic and wire after the derate, against
6.0 ns at 112 MHz, so the grade caps the slow offset at 1.6 ns. At the fast
corner the hold at the pins sets the lower bound and the read hold the upper
one.

The windows below are what the paths of the grade's final layout allow at
sign-off's extraction (grade-4 in runs/kse125.rst), rounded inward to 10 ps,
with the slow upper bound cut to the 1.6 ns budget. The flow aims inside them,
at 1.45 ns and at most 1.58 ns at the slow corner and at least 0.5 ns at the
fast one. The grade's clock check (``make kse125-check-clocks``) asks every
group's offsets to lie at least 20 ps inside its window at both corners, and
at least 20 ps inside what its paths allow on the layout at hand, which a
rebuild or an ECO can move.

.. list-table::
   :header-rows: 1

   * - group
     - slow corner (ns)
     - fast corner (ns)
   * - line window (4 x 1024 x 64)
     - 0.96 to 1.60
     - 0.34 to 2.48
   * - normal-equation store (4 x 512 x 64)
     - 0.68 to 1.60
     - 0.25 to 2.20
   * - weights (2 x 512 x 32)
     - 0.61 to 1.60
     - 0.27 to 2.18

Slot
~~~~

The grade drops into 1.2's slot. Its die (2,882.40 x 2,075.22 um), keep-out,
every signal pin (name, layer and place) and its TopMetal1 supply pins equal
1.2's hand-off LEF. 1.2's floorplan spread the pins over spans derived from
the macro edges, so the grade does not derive them again: its floorplan
places each pin where 1.2's final layout has it, from a table written from
that layout (``make slot-outline``). The macros stand where 1.2's do, since the
floorplan derives them from the same core edges; a macro may move only with a
reason and where it keeps 1.2's clearance of 40 um to the pin spans. With the
outline fixed, utilization must stay within 61 to 63%, so the repair buffers
that 8.0 ns asks for come out of about 0.7 point of room. ``make slot-check``
compares the two hand-off LEFs.
