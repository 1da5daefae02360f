125 MHz grade: first layouts
============================

The grade is release 1.2's RTL (the checkout with eco/eco1/ applied) laid out anew at 8.0 ns in
1.2's slot, built by ``make kse125-eco`` in the patched copy with its own build folder. These runs
were made at 8 threads on one machine, one after another, from the same synthesized netlist. None
of them has yet run sign-off; the figures are the flow's own reports on sign-off's extraction.

base-125: release 1.2 timed at 8.0 ns
-------------------------------------

We first timed 1.2's final database (full-8) with the grade's constraints, on sign-off's
extraction, to see which classes of path fail and why (``flow/report_classes.tcl``). Setup
misses by up to 0.174 ns on about 40 endpoints, all in the lanes, the cross-lane sum into
``kse_cal`` and the solver's FP32 adds. Each is 40 to 50 levels deep with 7.0 ns in cells and
under 0.05 ns in wire, so logic depth binds them, not distance::

   base: cross-lane sum into cal    slow  setup  -0.174 ns, 40 levels, cells 7.022, wire 0.034, span   437 um
   base: lanes                      slow  setup  -0.138 ns, 48 levels, cells 7.041, wire 0.040, span   321 um
   base: solver add                 slow  setup  -0.078 ns, 46 levels, cells 6.863, wire 0.040, span   415 um
   base: line window read           slow  setup   0.023 ns,  1 levels, cells 0.468, wire 0.056, span   920 um
   base: line window inputs         slow  setup   0.721 ns, 18 levels, cells 4.488, wire 0.114, span  2109 um
   base: line window inputs         fast  hold    0.230 ns,  1 levels, cells 0.064, wire 0.003, span   549 um

The worst of them is a carry chain of 25 ``a21oi`` cells. Synthesis had built it for 8.928 ns,
and its estimate already missed that clock by 0.90 ns. The SRAM paths keep slack at 8.0 ns,
though the line window's read path is down to +0.023 ns at 1.2's offset of 1.25 to 1.29 ns. The
reset's recovery path has +2.891 ns.

The fix for the deep classes is synthesis aimed at 8.0 ns. At the default effort its estimate
missed 8.0 ns by 1.33 ns with 113,195 cells, and at high effort by 1.01 ns with 108,852 cells
and 1% less area (3.241 against 3.273 mm2), in 3 minutes. The grade takes high effort.

grade-1 to grade-4
------------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placement WNS
     - overflow (gcell edges)
     - routed setup / hold
     - final setup / hold
   * - grade-1
     - 8.0 ns constraints, high effort, 1.2's die and pins, SRAM window slow at most 1.6 ns
     - +0.471
     - 11
     - +0.344 / +0.051
     - +0.438 / +0.117
   * - grade-2
     - placement density 0.58 in place of 0.64
     - +0.481
     - 8
     - +0.415 / +0.055
     - +0.415 / +0.109
   * - grade-3
     - routability-driven placement, demand at most 0.9, density at most 0.7
     - +0.492
     - 8
     - +0.456 / +0.063
     - +0.456 / +0.112
   * - grade-4
     - global routing keeps 60% of Metal2 back in place of 65%
     - +0.492
     - 1
     - +0.471 / +0.068
     - +0.473 / +0.108

Setup is at the slow corner in functional mode and hold at the fast corner, both on sign-off's
extraction; "final" is after the closing repairs. Shift mode has +6.237 ns setup and the same
hold in grade-4. Every run detailed-routed without a violation.

grade-1 closed timing with +0.438 ns, but global routing left 11 gcell edges one track over,
where 1.2 left none. Each was a vertical edge in a cluster of lane, solver or line-window capture
logic: the high-effort netlist has fewer, larger cells and so more pins per unit of area. A
lower placement density (grade-2) spread the clusters and left 8, seven of them in the solver west
of the weight macros. Routability-driven placement (grade-3) took the placer's estimate of the
worst 1% of routes from 1.19 to 1.05 of capacity but still left 8 edges, now scattered. Every edge
left was vertical and one track over, and the detailed router finished each layout without a
violation, so the 65% of Metal2 that the technology set-up keeps back from the global router is
more than this block needs. grade-4 keeps 60% back and leaves 1 edge. That edge stays listed in
signoff/pending.

The same class report on grade-4's final layout shows the deep classes with slack, shorter by
about 0.8 ns in cells at a few levels fewer, and the line window's read with +0.473 ns at the
grade's larger offset::

   base: cross-lane sum into cal    slow  setup   0.664 ns, 37 levels, cells 6.196, wire 0.032, span   613 um
   base: lanes                      slow  setup   0.595 ns, 40 levels, cells 6.249, wire 0.029, span    77 um
   base: solver add                 slow  setup   0.502 ns, 46 levels, cells 6.405, wire 0.040, span   449 um
   base: line window read           slow  setup   0.473 ns,  4 levels, cells 0.342, wire 0.054, span  1168 um
   base: line window inputs         slow  setup   1.463 ns, 19 levels, cells 3.722, wire 0.135, span  1578 um
   base: line window inputs         slow  hold    0.632 ns,  1 levels, cells 0.152, wire 0.002, span   383 um

The grade's netlist has 108,852 cells (10,257 registers). Utilization by the floorplan check is
62.7% at placement and 62.2% at the final stage. The core reset's recovery path, kept with 1.2's
reset trees, has +3.813 ns, inside 61 to 63% on 1.2's die. The scan chains
hold 641 to 642 flops.

SRAM clock window
-----------------

The flow's trim moved the SRAM clocks to 1.33 to 1.44 ns ahead of the registers at the slow
corner and 0.54 to 0.58 ns at the fast one. The grade's clock check reads each group's paths on
grade-4 (slack of the read path and of the paths into the pins, at each corner), and the windows
of the specification are what they allow, rounded inward, with the slow bound cut to 1.6 ns::

   PASS  sram_line_window 1.388 to 1.438 ns, window 0.96 to 1.60 ns less 0.020 ns each side
   PASS  paths_line_window its paths allow 0.952 to 2.888 ns, 1.937 ns wide for a spread of 0.051 ns
   PASS  sram_normal-equation_store 1.330 to 1.337 ns, window 0.68 to 1.60 ns less 0.020 ns each side
   PASS  sram_weights   1.420 to 1.420 ns, window 0.61 to 1.60 ns less 0.020 ns each side
   PASS  sram_line_window 0.541 to 0.580 ns, window 0.34 to 2.48 ns less 0.020 ns each side

With the line window's upper slow bound at 2.48 ns replaced by 1.45 ns the check failed, as it
should::

   FAIL  sram_line_window 1.388 to 1.438 ns, window 0.96 to 1.45 ns less 0.020 ns each side
   CLOCK CHECK FAIL at the slow corner (1 rules)

Slot
----

``scripts/slot_check.py`` compares the grade's hand-off LEF with 1.2's. Run on 1.2's LEF against
itself it passes, and with ``m_axis_tvalid`` moved by 0.48 um it fails::

   FAIL  signal_pins    285 of 286 equal in direction, layer and shapes; differ: ['m_axis_tvalid']
   SLOT CHECK FAIL (1 rules)

The grade's own LEF has not yet been compared, since its hand-off views were not built here
(``make slot-check``).

Clean rebuild and own checks
----------------------------

doc/layout_kse125.png is this layout, drawn by ``make kse125-picture`` from its DEF. The placer
keeps 1.2's arrangement: the lanes in the centre with ``kse_cal`` among them, the aligner west of
centre, and the solver split between the store column and the weights.

grade-4 was first built while a second make of the same targets ran beside it for a while. It was
then rebuilt alone from the floorplan on, with the windows above in the grade's settings
(``make kse125-eco``, 8 threads, 12.5 minutes), and came out with the same figures: +0.473 ns
setup, +0.108 ns hold, one gcell edge of overflow and the same SRAM offsets. On that layout the
project's own checks passed::

   ROUTE CHECK PASS           (overflow: 1 gcell edge, listed in signoff/pending)
   FLOORPLAN CHECK PASS       (62.2% at the final stage)
   CLOCK CHECK PASS at the slow corner, CLOCK CHECK PASS at the fast corner
   PASS scan-flush: 16 chains of 641 to 642 flops (0.16% apart), all 10257 scan flops stitched
   PASS reset-xcheck
   Verdict: EQUIVALENT (exit 0)          (make kse125-equiv, 56 s)

The trace comparison (``make kse125-trace-compare``) ran all 12 bench runs on grade-4's final
netlist, the sky130 reference of the patched RTL and the RTL, and every trace was identical::

   PASS trace-compare extremes: 36032 events, 5120 output beats, 30620 ring byte changes, identical in ihp, sky130, rtl
   PASS trace-compare

First sign-off checks
---------------------

sign-125a is ``signoff run signoff/kse125.toml --only slack,electrical,clocks`` on grade-4 (4
threads, 10 minutes). Its timing agrees with the flow's report within 13 ps::

   PASS  slack        39 of 39 items passed, 599 s
   FAIL  electrical   18 of 19 items passed, 598 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_rst_n

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow (ns)
     - hold, fast (ns)
   * - func
     - +0.486
     - +0.103
   * - shift
     - +6.235
     - +0.103

The failing item is new to the grade: ``ring_rst_n`` drives the first flop of the ring's reset
synchronizer (``u_ring_reset.first``) directly as well as a buffer, while at placement its only
load was a buffer. One of the later repairs moved that flop onto the port's net. It is listed in
signoff/pending and is the next thing to mend; the clocks check did not report in this run.

grade-5: the port buffer and the settings of review G6
------------------------------------------------------

The port that sign-125a failed had lost its buffer in the clock-tree stage. At placement
``ring_rst_n`` drove one buffer, which the placement's repair had renamed ``rebuffer5990``. The
tree stage's ``repair_design`` and ``repair_timing`` took that buffer out and hung the
synchronizer's first flop (``u_ring_reset.first``) back on the port's net, beside a new slew
buffer (``load_slew29251``). The flow now checks every switching input after the tree's repairs
and after the closing repairs (``flow/port_buffers.tcl``). Where a port's net reaches any cell but
a buffer, an inverter or an antenna diode, it gets one buffer between the port and all of its
loads again. Clocks and the two ports that case analysis holds are left alone. In grade-5 it
buffered ``ring_rst_n`` after the tree and found nothing after the closing repairs of shift mode
(functional mode needed no repair round)::

   port buffers: 1 inputs buffered again: ring_rst_n
   port buffers: 0 inputs buffered again:

On 1.1's clock-tree and final databases and on ECO 1's final database it finds nothing, and the
rebuild of both (below) gave their DEFs unchanged.

The same run took the fixes of review rows G6, G7 and G10 into the grade's settings: the SRAM
trim stops at 1.58 ns, 20 ps inside the clock check's slow bound, and the comments give grade-4's
measured read bound (0.952 ns) and cite the specification's section. The trim did not reach the
cap in either run. grade-5 is otherwise grade-4's flow, built with ``make kse125-eco`` at 8
threads in 14 minutes:

.. list-table::
   :header-rows: 1

   * - figure
     - grade-4
     - grade-5
   * - setup, func, slow (ns)
     - +0.473
     - +0.478
   * - setup, shift, slow (ns)
     - +6.237
     - +6.219
   * - hold, fast (ns)
     - +0.108
     - +0.110
   * - SRAM offset after the tree, slow / fast (ns)
     - 1.33 to 1.44 / 0.54 to 0.58
     - 1.368 / 0.561 (means)
   * - overflow (gcell edges)
     - 1
     - 1

Its route, floorplan and clock checks pass, and its hand-off LEF passes the slot check against
1.2's (below).

Global-routing trials on grade-5
--------------------------------

The edge that grade-5 leaves over is a horizontal one on Metal3 at (2203, 396) um, in solver
logic about 240 um west of the weight macros, with 20 wires for 19 tracks. Two trials global-routed
grade-5's clock-tree database again with other reserves (4 threads, global routing only, with the
flow's diodes and antenna repair):

.. list-table::
   :header-rows: 1

   * - trial
     - reserve kept from global routing
     - gcell edges over
   * - grade-5
     - Metal2 60%, Metal3 50% (the set-up's)
     - 1
   * - route-a
     - Metal2 55%
     - 5, all one track over, four of them on Metal3
   * - route-b
     - Metal2 60%, Metal3 45%
     - 4, one track over, on Metal3 and Metal5

In route-b the edge at (2203, 396) um still had 19 tracks, the same as under the set-up's 50%
reserve, so its shortage does not come from the layer's reserve but from what blocks that gcell.
Neither trial improves on grade-5, and the reserves stay as they are. The one edge stays listed in
signoff/pending; detailed routing finishes every one of these layouts without a violation.

sign-125b: the whole sign-off on grade-5
----------------------------------------

sign-125b is ``signoff run signoff/kse125.toml`` on grade-5 (8 threads, 62 minutes, memory in use
up to 21 GB of 48). It ended ``SIGNOFF FAIL kse125: 28 passed; failed: electrical, record``, and
both failures were of the configuration's records, not of the layout::

   FAIL  electrical   19 of 20 items passed, 702 s
           fail pending/port_buffers: nothing fails under the pending row kse125:electrical:port_buffers: remove the row
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for kse125: run once with --record, and commit it

The port-buffer item itself passed, so its row left signoff/pending, and the record's row comes
from the first run with ``--record`` (make signoff). Every other check passed, goals included:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (kse_eco1, full-8)
     - 125 MHz grade (sign-125b)
   * - core clock
     - 8.928 ns
     - 8.0 ns
   * - setup, func, slow (ns)
     - +0.755
     - +0.490
   * - setup, shift, slow (ns)
     - +6.315
     - +6.217
   * - hold, fast, both modes (ns)
     - +0.092
     - +0.106
   * - recovery of the core reset, slow (ns)
     - +3.82
     - +3.817
   * - clock skew, port skew (ns)
     -
     - 0.172, 0.079
   * - power at the workload (mW)
     - 93.9
     - 104.7
   * - static IR drop, worst rail
     - 0.078%
     - 0.064% (0.77 mV)
   * - synthesized cells (registers)
     - 111,661 (10,257)
     - 108,842 (10,257)
   * - cell area after layout (mm2)
     - 1.735
     - 1.730
   * - utilization by sign-off
     - 61.5%
     - 61.5%
   * - DRC, LVS, antennas
     - clean
     - clean
   * - coverage, lines and branches
     - 99.4%, 97.9%
     - 99.4%, 97.9%
   * - mutants, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 19 of 20
   * - line cycles
     - 12,288
     - 12,288

The bench's line cycles are the same because the RTL is, and power rises with the clock. The
core reset's recovery path keeps 1.2's reset trees and +3.817 ns; it was not reworked.

full-9: the grade signed off
----------------------------

full-9 is ``make signoff SIGNOFF_RELEASE=kse125`` from a clean checkout (runs/signoff_full.rst).
It built the grade as grade-6, whose only change from grade-5 is the final netlist with its
antenna diodes, and whose DEF equals grade-5's (615aceab...). The recorded sign-off gave the same
figures as sign-125b to the last digit and passed, and the release run followed::

   SIGNOFF PASS kse125: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS kse125: 30 passed; not applicable: frozen, rebuilt, levels, faults      (--release)

Every own check of the grade passed there as well (route with the listed edge, floorplan, clocks,
slot, equivalence, scan flush of 16 chains of 641 to 642 flops, reset, and the trace comparison
of all 12 bench runs).

Release 1.1 and ECO 1 from the same checkout
--------------------------------------------

With the flow's scripts taking the grade's settings as variables, a copy of the working tree
rebuilt 1.1's layout and ECO 1 (``make eco1``, 4 threads, 22 minutes) twice, the second time with
the scripts as committed here, and both DEFs came out unchanged each time: 4c845126... for 1.1
and 041fa83f... for ECO 1. A third rebuild with the port-buffer step of grade-5 (``make eco
eco1-gds``, 4 threads, 22 minutes) gave the same two hashes.

Slot check of grade-5
---------------------

``make slot-check`` compares the grade's hand-off LEF with 1.2's. On grade-5 against 1.2's LEF,
rebuilt from the same checkout, it passed::

   PASS  outline        (2882.4, 2075.22) at (0.0, 0.0) for (2882.4, 2075.22) at (0.0, 0.0)
   PASS  pin_names      288 pins; missing [], extra []
   PASS  signal_pins    286 of 286 equal in direction, layer and shapes; differ: []
   PASS  supply_pins    2 of 2 equal, on ['TopMetal1']; differ: []
   PASS  keepout        11 obstruction shapes at the keep-out, 11 in the released LEF, 0 inside it below TopMetal1
   SLOT CHECK PASS

The first attempt at the grade's hand-off netlist failed its diode check (0 antenna diodes in
``kse.v`` against 3,161 in the DEF), because the grade's final netlist was written as 1.1's, with
the diodes left out. From grade-6 on the grade keeps them, as 1.2 does.

Hand-off views
--------------

handoff-5 is ``make handoff-one HANDOFF_RELEASE=1.3`` on grade-6, whose DEF equals grade-5's, with
full-9's sign-off report of the grade. Two things failed on the way and were mended in the
hand-off scripts, not in the layout: the netlist's diode check (above), and the standalone SDCs'
check, which looked for 1.2's constraints among the grade's sign-off inputs::

   FAIL handoff sdc: .../signoff/kse125/report.json was signed off with other constraints/kse_func.sdc than the checkout's

With the release's own constraints named, all eight sessions in plain OpenSTA gave sign-off's
worst slacks (``handoff sdc: 8 passed, 0 failed (tolerance 1 ps)``), for example::

   PASS func  slow_1p08V_125C setup sign-off  0.489726  standalone  0.489726  gap +0.000 ps
   PASS func  fast_1p32V_m40C hold  sign-off  0.106035  standalone  0.106035  gap +0.000 ps

The Liberty views read back with a ``clk`` minimum period of 7.513 ns at the slow corner and
3.226 ns at the fast one, against 8.0 ns; the read-back now takes the period from the release's
constraints. The views' LEF is the one that passed the slot check.

handoff-6 built 1.2's views again with the same scripts, in a clone of 6408ae0 on ECO 1's
rebuilt layout (DEF 041fa83f...), against full-8's report of that layout: the same eight slacks
within 1 fs, and minimum periods of 8.174 ns and 3.483 ns. 1.2's views stay buildable.
