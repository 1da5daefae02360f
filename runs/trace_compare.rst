sky130 reference trace
======================

The sky130 reference is the same RTL at 8 lanes, synthesized with the sky130 wrappers against the
slow cell library (ss, 1.60 V, 100 C). It must give the same output trace as the final IHP netlist,
cycle for cycle, in every bench run. ``make trace-compare`` runs the 12 bench runs of the design's
plusargs on three builds and compares their traces.

.. list-table::
   :header-rows: 1

   * - build
     - netlist or sources
     - made by
   * - IHP final
     - netlist of layout-7 after the closing repairs, with stitched scan chains
     - the layout flow, from the IHP synthesis of RTL b310369
   * - sky130 reference
     - synthesized netlist, sky130 wrappers
     - ``make synth-sky130`` from RTL b310369
   * - RTL
     - RTL b310369 with the IHP wrappers and the kit's behavioural SRAM model
     -

A monitor beside the bench prints every output beat with its core cycle, every change of
``s_axis_tready`` and ``irq``, and every change of the ring output with its ring cycle. The three
traces of a run must be equal line for line, every simulation must exit cleanly, and every bench
run must end with ``BENCH PASS``. The netlists run with the kits' functional cell models and no
delays. The trace top forces ``scan_en``, ``test_mode`` and ``scan_in`` low, because the final
netlist has live chains. Before any simulation the target checks that both netlists come from the
same RTL and that the RTL is unchanged since synthesis (by the hashes in the synthesis run
records), and that the reference's run record names ``sky130_fd_sc_hd__ss_100C_1v60.lib`` as its
only cell library. The reference netlist and all traces are build products and are not kept.

Result
------

All 12 runs are identical in the three builds, at RTL b310369 on layout-7, in a clean copy of
commit 09161a4 (testbench and cases included). The 12 runs took 5 min 56 s, four single-thread
simulations at a time, while a sign-off run shared the machine. The same runs against the
synthesized IHP netlist took 3 min 53 s. A second run on layout-7, with the errors run waiting
64,000 cycles instead of 45,000 before ``CTRL.clear`` (a testbench change then in progress), was
also identical in all 12 runs (109,681 events in errors).

.. list-table::
   :header-rows: 1

   * - run
     - events
     - output beats
     - ring changes
     - IHP final (s)
     - sky130 (s)
     - RTL (s)
   * - workload
     - 42,854
     - 7,168
     - 34,972
     - 56
     - 27
     - 5
   * - stalls
     - 52,467
     - 7,168
     - 44,709
     - 77
     - 32
     - 8
   * - reset_core
     - 60,402
     - 3,077
     - 56,758
     - 65
     - 31
     - 9
   * - reset_ring
     - 1,307
     - 0
     - 1,302
     - 6
     - 3
     - 1
   * - ring
     - 6,322
     - 0
     - 6,303
     - 8
     - 5
     - 1
   * - errors
     - 107,043
     - 6,144
     - 99,264
     - 110
     - 58
     - 11
   * - edges
     - 100,273
     - 9,256
     - 89,849
     - 137
     - 62
     - 13
   * - swap
     - 122,919
     - 16,408
     - 103,541
     - 132
     - 60
     - 10
   * - frames
     - 97,080
     - 9,216
     - 85,723
     - 155
     - 52
     - 9
   * - cal_twice
     - 79,188
     - 4,096
     - 73,700
     - 100
     - 40
     - 10
   * - short_reset
     - 7,087
     - 0
     - 7,085
     - 8
     - 5
     - 1
   * - extremes
     - 36,016
     - 5,120
     - 30,604
     - 57
     - 21
     - 4

CI runs the workload alone, after routing.

A false mismatch and its fix
----------------------------

One comparison against the synthesized netlist ran while the testbench and its cases were being
changed. The netlists ran first, with the old 45,000-cycle wait before ``CTRL.clear`` in the errors
run, and the RTL ran a few minutes later with the new wait of 64,000 cycles. This is what a
mismatch looks like::

     rtl: event 60394 is 'ring 63760 byte 0 f7', ihp has 'ring 63760 byte 1 ff'
   FAIL trace-compare errors: ihp, sky130, rtl

The RTL of the same commit, run from a clean copy of its own testbench and cases, gave the netlists'
trace, so the design was not at fault. The target now copies the RTL, testbench, cases and both
netlists once at its start, runs every simulation in that copy, and checks the RTL hashes on the
copy. Every run has passed since.

Corner and memory latency
-------------------------

The sky130 cells are synthesized at ss, 1.60 V, 100 C. The macro ``sky130_sram_2kbyte_1rw1r_32x512_8``
has a typical view only (TT, 1.8 V, 25 C), so its paths in that synthesis are timed at typical. Its
model registers the request at the rising edge, drives the word 3 ns after the falling edge and
makes the output unknown 1 ns after every rising edge. The wrapper shows the word at the next
rising edge and holds it in a register until the next read, which is the IHP macro's behaviour.
``make sram-latency`` checks the three wrappers of each kit against one memory model over 6,000
cycles, with ``rdata`` sampled 0.5 ns before each rising edge. Both kits pass (17,655 words
checked each). The check fails on a sky130 wrapper whose output is one cycle late or not held,
which ``make gates-unit`` confirms on every run. Note that the model's 3 ns delay after the falling
edge needs a core period above 6 ns.

``make gates-unit`` also checks the comparison itself. It must fail on a changed beat, on a beat one
cycle late, on a short or empty trace, on ``BENCH FAIL`` and on a log without a verdict, and it does.

Not compared
------------

- ``scan_out`` and the scan mode. The RTL ties ``scan_out`` to zero, and shift mode is covered by
  the scan flush (Verification, Gate-level checks).
- Timing. The cell models run without delays or SDF, so the trace covers logic and latency only.
  By the synthesis estimate the sky130 reference misses the 8.928 ns clock by 1.60 ns at its
  corner. It was not laid out.
- Internal state, and outputs between handshakes (``m_axis_tdata`` is traced only on a handshake).
- Other seeds, core periods and ring phases. Every run uses the bench's default seed, 8.928 ns and
  the ring clock's 3.17 ns offset.
