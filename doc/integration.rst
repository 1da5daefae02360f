KSE integration notes
=====================

The KSE is a hard block of one flat level for IHP SG13G2. It is placed by the
chip as a macro, fed from the chip's TopMetal2 power straps, and clocked by
the core clock ``clk`` and the ring clock ``ring_clk``. This note tells the
chip's team what the block needs from the top and what it delivers.

Release 1.2 is release 1.1 with ECO 1, which adds the event registers behind
``irq`` and moves no cell, pin or strap of 1.1 (runs/eco1.rst). Figures below
come from layout-16 of release 1.1 (RTL b310369, 8 lanes, runs full-6 and
handoff-4) unless the text names another run; outline, pins and straps are the
same in 1.2, and its timing figures are those of the ECO's layout eco1-4
(handoff-5). The outline, pins, straps and timing figures are read
from that layout's hand-off views (``make handoff``).

Outline and layers
------------------

The block is 2882.40 x 2075.22 um (5.982 mm2), with its origin at the
south-west corner. It uses Metal1 to TopMetal1. TopMetal2 is left to the
chip, which may route over the whole block on it.

Inside the outline the block's abstract closes Metal1 to TopMetal1 over the
whole area, except for the keep-out described below. The chip may not route
through the block on those layers.

Keep-out
--------

The south-west corner holds a keep-out of 280 x 280 um (from 0,0 to 280,280
in block coordinates) for the chip's process and temperature monitor. It has
no cells, no rows, no power grid and no block wiring below TopMetal1, and the
abstract leaves Metal1 to Metal5 and their vias open there. The chip places
the monitor inside it and brings its wires in across the block's west and
south edges, which the keep-out touches.

TopMetal1 stays closed over the keep-out in the abstract, because the block's
router may use that layer there. The current layout has no TopMetal1 wire in
the keep-out, but a later one may. TopMetal2 is free over the keep-out as
everywhere.

Pins
----

Signal pins are 0.72 x 0.20 um rectangles at the outline, on Metal3 on the
west and east edges and on Metal2 on the north edge. The south edge has no
pins. Positions are from the south-west corner.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - ports
     - span along the edge (um)
     - closest pitch (um)
   * - west
     - Metal3
     - 143
     - ``s_axis_*``, from the DMA
     - y 1095.78 to 1322.58
     - 0.84
   * - east
     - Metal3
     - 87
     - ``m_axis_*`` and ``irq``, to the reconstruction FFT
     - y 850.50 to 957.18
     - 0.84
   * - north
     - Metal2
     - 56
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_*``,
       ``scan_*``, ``test_mode``
     - x 1668.96 to 2015.52
     - 0.96

The floorplan keeps each edge's pins 40 um clear of the SRAMs and the
keep-out, so their places may shift between layouts. The LEF abstract has
the exact place of every pin.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's vertical TopMetal1
straps, 2.2 um wide. Each net has a strap every 75.6 um, and the two nets
alternate 37.8 um apart.

.. list-table::
   :header-rows: 1

   * - net
     - straps
     - first and last strap centre (x, um)
     - extent (y, um)
   * - ``VDD``
     - 37
     - 95.76 to 2817.36
     - 22.46 to 2053.17
   * - ``VSS``
     - 38
     - 57.96 to 2855.16
     - 22.05 to 2052.76

The straps over the keep-out (x below 280 um) start at y = 281.64 um.

The chip feeds the block only through its own horizontal TopMetal2 straps,
with a TopVia2 at every crossing. They must cross the block at a pitch of
150 um or less for each net. The block's static IR-drop analysis is fed at
exactly those crossings: ``VDD`` at y = 75, 225, 375 um and so on, ``VSS``
at y = 150, 300, 450 um and so on, which gives 512 crossings on ``VDD`` and
491 on ``VSS`` on the current outline. If the chip's straps land elsewhere,
or wider apart, the analysis must be run again with the chip's positions.

The specification allows the block 3% static drop on each rail, counted
from the chip's straps. On layout-16 sign-off (run full-6, release 1.1) read
0.078% on ``VDD`` (0.94 mV at 1.2 V) and 0.069% on ``VSS``, fed at those
1,003 crossings. That is about 2.6% of the allowance on each rail. The drop
of the chip's own grid down to TopMetal2 comes on top of it. The block drew
93.9 mW in the workload on layout-16 (full-6).

Clocks and resets
-----------------

``clk`` is the 112 MHz (8.928 ns) core clock, half the frame memory's
224 MHz LPDDR2 clock. ``ring_clk`` is the 25 MHz (40 ns) control-ring clock
and is asynchronous to ``clk``. Both trees are built inside the block, and
the Liberty views carry their insertion delay. The ten SRAM clock pins sit
on an early branch of the ``clk`` tree, 1.0 to 1.3 ns ahead of the mean
register arrival at the slow corner, on purpose, for the macros' hold.

.. list-table::
   :header-rows: 1

   * - clock
     - pin capacitance
     - latest sink, slow / fast
     - earliest sink, slow / fast
   * - ``clk``
     - 26 fF
     - 2.36 / 0.99 ns
     - 0.99 / 0.43 ns (the SRAM branch)
   * - ``ring_clk``
     - 6 fF
     - 2.38 / 1.03 ns
     - 2.36 / 1.03 ns

The insertion delays are the views' clock tree paths of a rising edge at a
sharp clock edge, on layout-16 (release 1.1, run handoff-4).
The chip should balance its own registers on the port paths to the block's
mean register arrival, which is what the port budgets count from.

``rst_n`` and ``ring_rst_n`` are active low and may be asserted and released
at any time. Each is released through two flip-flops in its own domain. A
reset of one domain alone is safe, as the specification describes under
Resets.

Port budgets
------------

Each budget is the share of the clock period that the chip may use outside
the block, counted from the mean clock arrival at the block's registers
(``set_input_delay`` and ``set_output_delay`` with the SDC's
``at_mean_arrival``). The hand-off SDCs hold the same budgets with that
arrival written into the numbers, as described under Hand-off views. Every
input is taken to be driven by an ``sg13g2_buf_2`` and every output to
drive 25 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - functional mode
     - scan shift
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tvalid``, ``s_axis_tlast``
     - clk
     - 3.6 ns in
     - 12 ns in
   * - ``s_axis_tready``
     - clk
     - 4.5 ns out
     - 12 ns out
   * - ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tvalid``, ``m_axis_tlast``, ``irq``
     - clk
     - 4.5 ns out
     - 12 ns out
   * - ``m_axis_tready``
     - clk
     - 4.5 ns in
     - 12 ns in
   * - ``ring_in_data``, ``ring_in_frame``
     - ring_clk
     - 18 ns in
     - 12 ns in
   * - ``ring_out_data``, ``ring_out_frame``
     - ring_clk
     - 18 ns out
     - 12 ns out
   * - ``scan_in[14:0]``, ``scan_en``, ``test_mode``
     - clk
     - 3.6 ns in, held
     - 12 ns in
   * - ``scan_in[15]``
     - ring_clk
     - 3.6 ns in, held
     - 12 ns in
   * - ``scan_out``
     - clk
     - 4.5 ns out
     - 12 ns out
   * - ``rst_n``, ``ring_rst_n``
     - none
     - 8.928 ns to the synchronizers, no hold check
     - the same

The output budget of 4.5 ns leaves the chip room to cross the die to the
FFT. Minimum delays are 0 ns everywhere: the block meets hold for any input
that changes at or after its mean clock arrival, and the chip must allow for
outputs that change right after it.

The timing views of the current layout show what the block itself uses
(ns, functional mode):

.. list-table::
   :header-rows: 1

   * - corner
     - clock to output
     - input setup
     - input hold
   * - slow (1.08 V, 125 C)
     - 0.630 to 1.780
     - -0.172 to 3.469
     - -1.141 to -0.462
   * - fast (1.32 V, -40 C)
     - 0.249 to 0.623
     - -0.104 to 1.356
     - -0.448 to -0.186

Scan and test
-------------

There are 16 mux-D scan chains, ``scan_in[15:0]`` to ``scan_out[15:0]``,
with ``scan_en``. Each chain holds 640 or 641 flops. Chain 15 begins with the
ring-domain registers and crosses to the core domain through a lockup latch
(``sg13g2_dllrq_1``, open while ``ring_clk`` is low), so ``scan_in[15]`` is
timed to ``ring_clk``. The SRAMs are not scanned, and their BIST inputs are
tied inactive inside the block.

In shift mode both clocks run in phase at 28 MHz (35.714 ns), ``scan_en``
and ``test_mode`` are high, and every port has a 12 ns budget. ``test_mode``
bypasses both reset synchronizers, so the resets reach the flops straight
from the pins, and opens every clock gate. In functional mode the chip must
hold ``scan_en`` and ``test_mode`` low.

Hand-off views
--------------

``make handoff`` writes the views below into ``build/handoff/`` for release 1.2 (and into
``build/handoff-1.3/`` for the 125 MHz grade), with a
manifest (``MANIFEST.rst``) that gives each file's sha256, the database it
was written from, and the repository and RTL commits.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - corner or mode
   * - ``kse.gds``
     - layout, the standard cells' and SRAMs' layouts merged in
     -
   * - ``kse.lef``
     - abstract: pins, Metal1 to TopMetal1 closed, the keep-out open below
       TopMetal1
     -
   * - ``kse.v``
     - netlist without supply pins and fill cells; the netlist that the
       equivalence check proves equal to the RTL. From release 1.2 it keeps
       the antenna diodes (3,159 on eco1-4), so that it loads every net as the
       layout does
     -
   * - ``kse_pg.v``
     - netlist with ``VDD`` and ``VSS``, antenna diodes kept, fill cells left
       out, for LVS and power
     -
   * - ``kse_slow.lib``, ``kse_fast.lib``
     - timing views, cell ``kse`` in libraries ``kse_slow`` and ``kse_fast``
     - slow (1.08 V, 125 C, max RC), fast (1.32 V, -40 C, min RC),
       functional mode
   * - ``kse_slow.spef``, ``kse_fast.spef``
     - parasitics of the whole block
     - max RC, min RC
   * - ``kse_func_slow.sdc``, ``kse_func_fast.sdc``
     - the functional constraints, standalone, with the port delays of this
       layout at the corner
     - functional, slow and fast
   * - ``kse_shift_slow.sdc``, ``kse_shift_fast.sdc``
     - the scan shift constraints, standalone, likewise
     - scan shift, slow and fast
   * - ``kse_func_views_slow.sdc``, ``kse_func_views_fast.sdc``
     - the functional constraints that each timing view was written from,
       without ``set_driving_cell``
     - functional, slow and fast

Notes on using them:

- Each Liberty view was written in a session with only its own corner
  loaded. With both corners loaded, the fast view took the slow corner's
  minimum period.
- The views leave out the path exceptions that end at a clock (the bounds on
  the crossings between ``clk`` and ``ring_clk``), so they may be tighter
  than the block. The crossings are bounded and checked inside the block.
- In functional mode ``scan_en`` and ``test_mode`` are held low, so the scan
  ports carry no arcs in the views. There are no views of the shift mode.
  For scan timing at the chip, use the netlist with the SPEF and
  ``kse_shift_slow.sdc`` or ``kse_shift_fast.sdc``.
- The SPEF files come from OpenROAD's ``extract_parasitics``, the extractor
  that sign-off uses, with the kit's rules. The rules are nominal only, so
  the files are one extraction whose capacitance unit is scaled, by 1.12 for
  max RC and 0.88 for min RC (``*C_UNIT 1.12 PF``), as sign-off does.
  Resistance is nominal in both.
- The SPEF files hold the antenna diodes' pins. In release 1.1 ``kse.v`` had
  no diodes, so the static timer warned of each of them and still annotated
  every driver; from release 1.2 ``kse.v`` has them, and make handoff checks
  their count against the DEF. On eco1-4 every one of the 700 SRAM input
  endpoints then times as at sign-off, where the netlist without diodes was up
  to 48 ps off at the slow corner (handoff-5). ``kse_pg.v`` has the diodes. On layout-7, read with
  ``kse_pg.v`` in OpenSTA, the slow SPEF and the functional constraints gave
  +0.084 ns of setup and +0.276 ns of hold at the slow corner (run
  handoff-2), the same setup as sign-off's (full-5). Without the diodes' pin capacitance, paths at the
  SRAM pins time up to 0.05 ns away from sign-off's at the slow corner. The
  worst slacks are the same (runs/handoff_sdc.rst).

Standalone constraints
~~~~~~~~~~~~~~~~~~~~~~

The SDCs of the hand-off stand alone. They source no file, call no
procedure of the sign-off command, and read in any SDC timer. Each one holds
one mode at one corner, because its port delays include this layout's clock
arrival, which differs between the corners. All other lines are those of
the block's own SDCs, with ``set_propagated_clock [all_clocks]`` added after
the clocks, since the numbers count from the propagated arrival. The head
of each file names the DEF (by its sha256), the repository commit, and the
register that the delays of each clock count from, with its early and late
clock arrival.

The block's own SDCs give each port delay a reference pin, the clock pin of
a register near the mean arrival. OpenSTA adds that pin's late arrival (with
the 1.05 derate) to a ``-max`` input delay and its early arrival (0.95) to a
``-min`` one. An output delay is met against the arrival of the same side,
the late one for setup and the early one for hold, with no reconvergence
credit. The hand-off files hold the sums:

.. list-table::
   :header-rows: 1

   * - delay
     - written as
   * - ``set_input_delay -max``
     - budget + late arrival
   * - ``set_input_delay -min``
     - budget + early arrival
   * - ``set_output_delay -max``
     - budget - late arrival
   * - ``set_output_delay -min``
     - budget - early arrival

For example, on layout-16 ``clk`` arrives at its reference register at
2.280 ns early and 2.520 ns late at the slow corner, so ``s_axis_tdata`` has
``-max 6.120169`` and ``-min 2.280154``, and ``m_axis_tdata`` has
``-max 1.979831`` and ``-min -2.280154`` (handoff-4).

``make handoff`` reads each file in plain OpenSTA with ``kse.v``, the
corner's SPEF and the kit's Liberty files, with on-chip variation and the
recovery, removal and clock-gating checks on, as at sign-off. It fails when
a file refers to the sign-off command's helper, when sign-off's report is
of another DEF or other constraints, or when a worst slack is more than
1 ps away from sign-off's. The report is ``build/signoff/eco1/report.json``
(``build/signoff/full/report.json`` with ``HANDOFF_RELEASE=1.1``) unless
``SIGNOFF_REPORT`` names another. CI runs no sign-off timing, so it
builds the files (``make handoff-files``) without this comparison.

125 MHz grade
-------------

The 125 MHz grade (release 1.3) replaces release 1.2 in the same slot with no change at the
chip's level. Its die, keep-out, signal pins and TopMetal1 supply pins equal 1.2's, which
``make slot-check`` compares between the two hand-off LEFs (286 of 286 signal pins equal on
grade-5). The ports, their functions, the reset, scan and test ports and the ring's protocol are
1.2's, and so are the bench's 12,288 cycles a line.

What the chip sees differently:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2
     - 125 MHz grade
   * - ``clk`` period
     - 8.928 ns
     - 8.0 ns, half of a 250 MHz frame-memory clock
   * - crossings and reset release
     - bounded at 8.928 ns
     - bounded at 8.0 ns
   * - port budgets, ring clock, scan shift
     - as above
     - the same, in nanoseconds
   * - minimum ``clk`` period of the Liberty view, slow / fast
     - 8.174 ns / 3.483 ns (handoff-6)
     - 7.513 ns / 3.226 ns
   * - power at the workload
     - 93.9 mW
     - 104.7 mW
   * - static IR drop, worse rail
     - 0.078%
     - 0.064%

The timing views are cell ``kse`` in libraries ``kse_slow`` and ``kse_fast``, as for 1.2, timed
at 8.0 ns. A chip that reads the grade's Liberty therefore needs no change but the clock, and
1.2's views stay valid for a chip at 112 MHz. The SRAM clock offsets are inside the block and
are not seen at the pins. ``make handoff`` writes the grade's views into
``build/handoff-1.3/`` (``handoff-one HANDOFF_RELEASE=1.3`` for the grade alone), with a manifest
that names the commit, the layout's database and the patch set, and compares the standalone SDCs
with the grade's sign-off report. The figures above come from sign-125b and full-9 on grade-5's
layout and from the views that make handoff wrote from it (handoff-5, runs/kse125.rst). Its eight
standalone SDCs give sign-off's worst slacks within 1 fs in plain OpenSTA.

Open points
-----------

- None on the views. Until handoff-2 the SPEF came from the router's own
  extractor, which reads 2.3% more wire capacitance than sign-off's on the
  same layout. The slow view then gave a minimum period of 9.170 ns for
  ``clk``, and 8.849 ns with OpenROAD's extraction on the same layout
  (runs/handoff_extraction.rst). On layout-16 (release 1.1, handoff-4) it is
  8.176 ns at the slow corner and 3.483 ns at the fast one.
