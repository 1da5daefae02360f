Verification
============

The top-level testbench (tb/kse_tb.sv) checks the engine only at its ports,
against the interface and the specification. It instantiates ``kse`` once as
``dut`` with its default parameters and surrounds it with three helpers:

- ``kse_stream_source`` offers the input beats of a test case, with the gaps
  that the case asks for and, in the stall run, random gaps of its own.
- ``kse_stream_sink`` drives ``m_axis_tready`` (always high, or in random runs
  of ready and stall) and compares every output beat, in order, with the
  case's expected beats. A beat that differs, or comes after the last
  expected one, is a mismatch.
- ``kse_ring_driver`` is the control ring's master. It sends frames, collects
  the answer of each frame at the node's output, and checks every byte that
  the node passes on: the same byte 12 ring cycles later, the hop count less
  one, and only the data and status bytes of a frame with hop count 0
  replaced.

The expected beats and the final register values come from the reference
model through the case files in tests/cases/ (one directory per case, with
in.hex, out.hex and meta.hex). For a case, the bench writes ``TIKHONOV`` and
``PIVOT_FLOOR`` over the ring, sends the stream, waits until every expected
beat is out and ``STATUS`` shows neither busy nor solving, and then reads and
compares ``ERROR``, ``LINES_DONE``, ``LINES_SKIPPED``, ``SOLVES`` and
``STATUS[7:3]``. It also counts, cycle by cycle, the cycles with a beat held
on either stream and compares them with ``IN_STALLS`` and ``OUT_STALLS``, and
checks ``irq`` against ``ERROR`` and ``IRQ_MASK``.

``clk`` runs at the period given by ``+period_ns`` (8.928 ns by default) and
``ring_clk`` at 40 ns with an offset of 3.17 ns. Since 40 / 8.928 is not an
integer, the edges of the two clocks drift through every phase during a run.
``scan_en`` and ``test_mode`` are held low. Inputs are driven, and outputs
sampled, at the falling edge of their clock, so the bench is free of races
with the design and with zero-delay netlists.

Assertions check the stream rules throughout: a beat that is not taken stays
on offer with its data unchanged (both streams), ``s_axis_tready``,
``m_axis_tvalid`` and ``irq`` are low while the core is in reset and for the
two edges of its reset synchronizer, and these outputs and every output beat
are never unknown after the first reset.

In every case run, a second process reads ``STATUS``, ``ERROR`` and the
line and solve counters over the ring while the stream runs: counters never
fall or pass their final values, ``ERROR`` holds no bit that the case does not
end with, and ``STATUS[7]`` is set exactly when neither set is valid.

A run ends with ``BENCH PASS``, or with ``BENCH FAIL`` shortly after its first
mismatch, whose line names the beat or register, the value seen and the
value expected. A watchdog ends a run whose stream has not moved for 250,000
core cycles, and every run after 1,500,000 cycles.

Runs
----

A run is selected with ``+test=NAME``. The stall run also takes ``+seed=N``
(1 by default).

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - run
     - what it checks
     - covers
   * - ``workload``
     - Case ``workload``: calibration of lines 10 to 12, the solve, and missing
       lines 13 to 25 from an input that never pauses. Every input line must
       wait and load for exactly the cycles that the interface gives for this
       case (Input stream). Prints ``FIGURE line_cycles``, the longest
       interval between the last beats of consecutive missing lines from the
       third line on, and the window ``synthesis_from_ns`` to
       ``synthesis_to_ns`` for the power activity.
     - R3, R6, R7 (first set used at once), S2; cycles of a missing line;
       input timing
   * - ``stalls``
     - Case ``workload`` with random output stalls, some of 100 to 355 cycles
       (longer than a pair, so the lanes must stop), one stall of 20,000
       cycles, and random input gaps. Content and order must be unchanged and
       ``OUT_STALLS`` and ``IN_STALLS`` exact. ``CTRL.run`` is set to 0 for
       30,000 cycles in mid-synthesis, and ``TIKHONOV`` and ``PIVOT_FLOOR``
       are overwritten while the solve runs, which must not change it. A
       second master reads ``ID`` alongside the traffic.
     - R6; output stall longer than a pair; parameters written while a solve
       runs; ``CTRL.run``
   * - ``reset_core``
     - Case ``reset_core_a`` up to the input beat that its meta word 10 names,
       then a core reset. The output seen so far must be a prefix of the
       expected output. During the reset the next input beat stays on offer,
       and a ring write and read answer status 1. The first cycle after the
       reset offers the first beat of ``reset_core_b`` and a ring read of
       ``TIKHONOV``, which must show its reset value once the core answers.
       ``reset_core_b`` is then checked in full.
     - R1, R5 (core side)
   * - ``reset_ring``
     - Twelve ring writes cut by a ring reset at bytes 1 to 12 of the frame.
       A write cut at byte 5 or earlier must have no effect; a later one may
       complete. ``PIVOT_FLOOR``, ``IRQ_MASK``, ``CTRL``, ``ERROR`` and
       ``IN_STALLS`` keep their values, and an access in the first cycle in
       which the node is out of reset answers status 0.
     - R5 (ring side)
   * - ``ring``
     - Reset values of all registers, read-write registers with their unused
       bits, writes to read-only registers (no effect), every unmapped address
       0x0C to 0x7F (status 2, read data 0, no register changed), reads
       directly after writes in back-to-back frames, hop counts other than 0
       (passed on unexecuted), writes and reads cut by a new frame strobe
       (every byte passed on unchanged), ``ERROR`` write-one-to-clear with ``IRQ_MASK`` and
       ``irq`` (tag and sequence errors from generated lines),
       ``CTRL.run`` at 0 holding a line at its first beat, and a line with
       ``s_axis_tlast`` on beat 519 instead of 511, which must be dropped
       and not count as the previous line of the next.
     - control ring and register tables, 12-cycle latency
   * - ``errors``
     - Cases ``err_tag``, ``err_seq``, ``err_pivot``, ``err_no_triple`` and
       ``err_no_weights``, each from a core reset, then masking and clearing
       the bits that the case set. Then three generated ACS lines, a
       ``CTRL.clear`` once their triple is done, and a closing line: the solve
       must abort with ``no_triple``. Last, the same lines with
       ``PIVOT_FLOOR`` at NaN, where the solve must abort with ``pivot``,
       and at 1.5, where it must complete and missing line 13 must come out
       as 1,024 beats in the order of the synthesis schedule (its data is not
       checked). Then ACS lines of zeros with ``TIKHONOV`` at 0 and
       ``PIVOT_FLOOR`` at -1: the pivot of +0 is not a positive normal
       number, so the solve must abort with ``pivot``.
     - sticky errors, R1 (``no_weights``), ``CTRL.clear``, pivot floor
   * - ``edges``
     - Case ``edges``: an ACS block of even length in mid-frame, the frame's
       end and line 255, and the last partial group of lanes.
     - R2, S6
   * - ``swap``
     - Case ``swap``: a solve that ends in the middle of the next frame's
       synthesis; that frame keeps its set and the frame after it takes the
       new one.
     - R7, S4
   * - ``frames``
     - Case ``frames``: short frames that stop at line 100, an ACS block at
       full input rate, and the line 255 rules.
     - S1, S2, S6
   * - ``cal_twice``
     - Case ``cal_twice``: calibration right after reset and a second one after
       a solve, whose set differs and is used by the next frame.
     - R4
   * - ``short_reset``
     - A core reset of three core cycles at 34 points of a ring write, 3 core
       cycles apart, across the request and the status byte. The write
       answers status 0 or 1, and ``TIKHONOV`` must hold its reset value
       afterwards: the reset restores it, so any other value means the write
       landed after the reset. Both answers must occur in the sweep. Then
       the core clock stops for 6 to 40 ring cycles at 60 points of reads
       and writes, so that some answers come while the frame's data bytes
       leave: an access completes or answers status 3 (a read then with data
       0, never part of it), some must time out, and the next access
       completes.
     - S3, R5, ring status 3
   * - ``extremes``
     - Case ``extremes``: ACS lines 0 to 2 of integers with ``TIKHONOV`` at
       0, where A(0, 0) is a power of 4, so that R(0) is exact and the
       solver's products in later columns often round at a tie or near one.
       Line 2 nearly repeats line 0, so the system is badly conditioned and
       a changed rounding of those products shows in the weights. Target 5
       is zero in the middle line and must get a shift of 47 and zero
       results. Missing lines 3 to 11 come from samples with full-scale
       values and saturate at both limits in I and Q. Every input beat has a
       random gap of 0 or 1 cycles, also while the input waits for the solve
       and for slots, and ``CTRL.run`` is 0 for 3,000 cycles from the middle
       of line 10.
     - rounding ties in the solver, saturation, a shift of 47, input gaps,
       ``CTRL.run``

The case runs ``edges``, ``swap``, ``frames`` and ``cal_twice`` first send
their case up to 50, 70, 30 and 60% of its input beats, reset the core, and
then run the case in full. The output before the reset must be a prefix of
the expected output, and the second pass must not depend on anything left by
the first: the SRAMs keep their contents through a core reset, and the
accumulated store, the slots and the weight sets must start afresh.

Interpretations
---------------

These points are read from the interface where it leaves a choice, and the
bench holds the design to them:

- The ring latency is counted from the rising edge that takes a byte into the
  node to the rising edge at which the next node takes it from
  ``ring_out_data``: 12 edges.
- A reset ends when its synchronizer releases, so the third rising edge after
  the reset input rises is the first at which the logic behind it takes
  anything. The "first cycle after the reset" accesses of ``reset_core`` and
  ``reset_ring`` are offered for that edge, and the stall counters count from
  it.
- A frame cut short by a new strobe (before its byte 6) passes on with no
  byte replaced, and a write cut at byte 5 or earlier has no effect.
- ``CTRL.run`` at 0 lets the running job finish, and the job after it may
  already have been started, because missing lines follow each other with no
  idle cycle. The stall run allows up to two lines of output after the write
  and none after that.
- In ``short_reset`` status 3 counts as a failure: with the 32-cycle wait after
  a core reset, a write can only complete before the reset or be refused.

Running
-------

tools/sim_bench.mk has the commands: ``bench-verilator`` builds the bench as
sign-off does and runs every run with its time, ``bench-four-state`` runs them in
the four-state simulator, and ``bench-unit`` runs the bench's own check.
That check builds the bench around a behavioural stand-in of the engine's
ports (tests/unit/bench/kse.sv), which answers the ring and checks input
tags. The ``ring``, ``reset_ring`` and ``short_reset`` runs must pass on it,
and each of six seeded faults must fail at least one of them: a corrupted
register write, a hop count passed unchanged, a handshake left hanging by a
core reset, a write that lands after a core reset, a read answered although
a new strobe cut it short, and a read given status 0 although its answer
came after its first data byte had left.

Runs that fail for a known reason are listed in tb/pending with the reason.

Results
-------

When this table was made (RTL b310369, testbench of commit 488e741) every run
passed in Verilator. The times below are Verilator's CPU seconds as sign-off
builds the bench, on a shared machine, so they vary by about a third from run
to run. They were taken under a load of about 20 on 15 cores.

.. list-table::
   :header-rows: 1

   * - run
     - core cycles
     - seconds
   * - ``workload``
     - 194,293
     - 1.5
   * - ``stalls``
     - 247,310
     - 1.9
   * - ``reset_core``
     - 255,552
     - 2.1
   * - ``reset_ring``
     - 7,774
     - 0.1
   * - ``ring``
     - 32,915
     - 0.2
   * - ``errors``
     - 536,974
     - 4.3
   * - ``edges``
     - 468,675
     - 3.4
   * - ``swap``
     - 521,354
     - 3.6
   * - ``frames``
     - 433,679
     - 3.1
   * - ``cal_twice``
     - 378,424
     - 2.8
   * - ``short_reset``
     - 29,275
     - 0.2
   * - ``extremes``
     - 170,472
     - 1.3
   * - all
     -
     - 24.5

The workload gives ``line_cycles`` = 12,288, one missing line every
8 x 32 x 48 cycles at 8 lanes with no idle cycle between lines.

Gate-level checks
-----------------

Three checks run the netlists in the four-state simulator with the kits'
own cell models (sky130 with ``FUNCTIONAL`` and an empty ``UNIT_DELAY``)
and the SRAM models of rtl/kit/. Each is a make target that ends with a
``PASS`` or ``FAIL`` line and fails the make call on ``FAIL``. The
commands are in tools/sim_gates.mk.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - target
     - what it checks
     - time
   * - ``reset-xcheck``
     - The RTL and the synthesized IHP netlist start from X with both
       resets asserted, are released after 12 ring cycles and then run
       400 core cycles with idle inputs, ``m_axis_tready`` high and
       ``scan_en`` and ``test_mode`` low. From the first edge after the
       resets are asserted, ``s_axis_tready``, ``m_axis_tvalid``,
       ``m_axis_tlast``, ``irq`` and ``scan_out`` must be known at every
       falling edge of ``clk``, and ``ring_out_frame`` at every falling
       edge of ``ring_clk``.
     - about 2 s
   * - ``trace-compare``
     - Every bench run of design.json (or those of ``TRACE_RUNS``; CI runs
       ``workload``) on the RTL, the final IHP netlist of the layout (the
       synthesized one with ``TRACE_NETLIST=synth``) and the sky130
       reference netlist, synthesized at ss, 1.60 V, 100 C. Scan inputs are
       held low. A monitor beside the
       bench (tests/gatelevel/kse_trace_top.sv) prints every output beat,
       every change of ``s_axis_tready`` and ``irq`` with its core cycle,
       and every change of the ring output with its ring cycle. The three
       traces must be identical and every run must end with ``BENCH PASS``.
     - 6 minutes for the 12 runs, four simulations at a time (runs/trace_compare.rst)
   * - ``scan-flush``
     - The netlist of the latest layout database (``eco``, ``route``,
       ``cts`` or ``place``, or ``SCAN_STAGE``) in shift mode, with
       ``test_mode`` and ``scan_en`` high, the resets released and both
       clocks in phase at 35.714 ns. All chains are filled with zeros,
       then each ``scan_in`` gets a pseudo-random pattern of 96 bits of its
       own. Every ``scan_out`` must show its pattern, bit for bit and never
       unknown, after as many cycles as its chain has flops. The chains are
       also traced through the netlist: every scan flop must sit on exactly
       one chain, no link may invert, and the longest chain may be at most
       2% longer than the shortest.
     - about 15 s

``trace-compare`` takes the RTL files and their hashes from the run records
that synthesis writes beside each netlist. It fails when the two netlists
were synthesized from different RTL, or when the RTL has changed since,
because netlists of different RTL can each pass the bench and still part
ways (one such pair did at core cycle 1,939 of the workload).

In the flush, the lockup latch behind the ring-domain flops of the last
chain holds their last bit through the high phase of ``ring_clk``, so that
chain also moves one bit a cycle and its length is its flop count. Shift
mode bypasses the reset synchronizers, so ``rst_n`` and ``ring_rst_n`` are
held high to keep every flop out of reset.

``gates-unit`` tests the three checks themselves in a few seconds. A small
stand-in of the stitched netlist in IHP cells (tests/unit/gatelevel/) has
16 chains of 20 flops with buffered and doubly inverted links and a lockup
latch after three ring-domain flops. The good stand-in must pass the flush
and the reset check, and the flush must fail on a chain cut in the middle,
a single inverting link, a chain 8 flops longer than the rest and a scan
flop left off every chain. The reset check must fail when ``m_axis_tvalid``
comes from a flop without reset, and the trace comparison must fail on a
changed beat, a shorter trace, an empty trace, ``BENCH FAIL`` and a log
without a verdict.

ECO 1 (release 1.2)
-------------------

The bench of release 1.1 stays as it is, since the lock holds it. ECO 1's bench is the patch
eco/eco1/tb.patch, which make applies with the RTL patch to the copy in build/eco1/src; sign-off
runs it through signoff/kse_eco1.toml. It keeps the twelve runs, which is the most that sign-off
allows, and adds the events to the runs that already bring the situations about. The ``irq``
model of every run is the OR of unmasked ``ERROR`` and unmasked ``EVENT`` bits, so with the events
masked from reset every check of 1.1 holds as before.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - run
     - what ECO 1 adds
   * - ``ring``
     - Reset values of ``EVENT`` (0x0) and ``EVENT_MASK`` (0x3), ``EVENT_MASK`` read back through
       four patterns, writes of all ones to an empty ``EVENT`` and ``CTRL.clear`` setting nothing,
       and the unmapped sweep from 0x0E to 0x7F, after which ``EVENT`` and ``EVENT_MASK`` are
       unchanged.
   * - ``reset_ring``
     - ``EVENT`` and ``EVENT_MASK`` are kept across each ring reset.
   * - ``reset_core``
     - Before the core reset in mid-traffic ``irq`` must be high from ``EVENT[1]`` of the first set;
       a write of ``EVENT_MASK`` during the reset answers status 0x01; after it ``EVENT`` reads 0x0
       and ``EVENT_MASK`` 0x3.
   * - ``errors``
     - Cases with a completed solve end with ``EVENT`` at 0x3, and aborted or absent solves leave it
       at 0 (pivot, no triple, the ``CTRL.clear`` abort, a NaN floor, a zero pivot); ``irq`` over six
       combinations of ``IRQ_MASK`` and ``EVENT_MASK``; 114 back-to-back writes of all ones to
       0x0E to 0x7F answer status 0x02 and change nothing.
   * - ``swap``
     - A second pass checks the case's events: the first set sets both bits with ``EVENT[1]``
       masked; a ring reset alone in mid-traffic cuts a write to ``EVENT`` at byte 5, which does
       nothing, and the first access after it finds both registers kept with ``irq`` steady; the
       second solve ends while the frame still uses the other set (``EVENT`` 0x1, ``STATUS[6]``
       high); ``CTRL.clear`` with ``CTRL.run`` at 0 as the frame's last line loads holds the next
       frame's first beat for 2,000 cycles with no take and no event; once ``CTRL.run`` is 1 the
       beat takes the set and ``EVENT[1]`` is set no later than the beat is accepted.
   * - ``cal_twice``
     - The first pass checks both bits on the first set, write-one-to-clear by bit, and the second
       solve leaving a set waiting. ACS lines 7 to 9 closed by line 10 then give a third solve
       before the next frame, which sets ``EVENT[0]`` again; ``CTRL.clear`` changes neither
       ``EVENT`` nor ``STATUS``; the core is reset in the edge after a new frame's first beat is
       offered, before the beat can take the set, and afterwards ``EVENT`` is 0, ``EVENT_MASK``
       0x3 and ``STATUS`` 0x80. The second pass meets the first and second sets with a write of 1
       to ``EVENT`` that lands in the very edge of the set.

The bench does not reach inside the design, so the edge of each event is taken from ``irq``, which
follows the unmasked bits one cycle later. To land a write in a chosen edge the bench stops the
core clock after the edge before it, sends the ring write, waits until its request has risen and
starts the clock again; the write then lands a fixed number of edges after the restart (3,
measured three times in the run from ``irq``), whatever the ring clock's phase. At the second set
``EVENT[1]`` is held set and both bits unmasked, so ``irq`` stays high and ``EVENT`` reads 0x1
afterwards only if the write landed in the edge of the set: one edge early leaves a cycle with no
bit set, one edge late clears both. Benches aimed one edge early and one edge late both failed.

Thirteen faults were put into a scratch copy of the patched ``kse_regs``, and each failed at least
one run: ``EVENT_MASK`` reset to 0 (7 runs), a clearing write beating a set in the same cycle
(``cal_twice``), no ``EVENT[1]`` on the first set or on a take, the unmapped range still from 0x0C
(11 runs), an aborted solve setting ``EVENT[0]`` (``errors``), ``irq`` blind to events or to
``EVENT_MASK``, a spurious ``EVENT[1]`` after reset, ``CTRL.clear`` clearing events, aliases of
the two registers at 0x1C and 0x1D, and ``EVENT[1]`` one edge late (``cal_twice``). These
demonstrations ran on the bench's last draft, which differs from the committed patch only in
where the edges of ``irq`` changes and line offers are noted (64 lines); the committed patch is the
one that sign-off ran.

On the patched design all twelve runs pass in sign-off's bench check (run eco1-func), coverage is
99.4% of lines and 97.9% of branches (99.4 and 97.8 in 1.1), and the mutants check (run
eco1-mutants) finds 26 of 30 caught and 19 of 20 in control logic, with the survivors of 1.1
(runs/mutants.rst). One mutant fell in ``kse_regs`` and ``ring`` caught it; none fell in the new
event logic. The twelve runs take 7% more core cycles than 1.1's (3,507,182), nearly all in
``cal_twice``.

In full-8 the ECO's sign-off counted 18 of 20 in control logic. Its draw is 1.1's, one mutant of
``kse_regs`` moved down by the patch's lines aside. 1.1's run in the same call set mutant 111
(``u_sched.stage_pair_check`` without reset) aside as one that changes only what no output uses,
and drew 112 in its place, which ``ring`` caught. In the ECO's run the command's analysis of that mutant ended
without an answer (its log is empty), so it counts as a survivor beside ``last_planned`` (104).
No bench run caught it from the all-ones start either. It now has a proof of equivalence at the
scheduler's ports, for resets of four clock edges or more, with a control that fails
(runs/mutant_proofs.rst, ``make mutant-proofs``). The command's count is unchanged: it stays a
survivor there, and the bar of 14 holds.

The patch also covers the two benches outside the lock, and ``make eco1-units`` runs them on the
patched copy in CI. The unit bench of the ring (tests/unit/ctl/ring_tb.sv) now drives ``STATUS``
and the solve pulse of ``kse_regs`` and checks the reset values, write-one-to-clear, the mask,
``irq`` from events and from errors, a write and a read in the edge of a set, a ring reset alone
(both registers kept, ``irq`` held) and a core reset (``EVENT`` cleared, a solve during it not
recorded, ``EVENT_MASK`` back to 0x3), and the unmapped range at 0x0E and 0x7F. Against 1.1's
``kse_regs`` it fails with 51 errors, and each of ten faults put into a scratch copy of the patched
``kse_regs`` failed it. The bench's own stand-in (tests/unit/bench/kse.sv) gains both registers, and
two more seeded faults: 7 sets an ``EVENT`` bit on a write of 1 (caught by ``ring``) and 8 lets a
ring reset restore ``EVENT_MASK`` (caught by ``reset_ring``). The stand-in completes no solve, so
nothing sets its events, and a non-sticky bit or an ignored mask can't be seeded there; the ring's
unit bench covers both.
