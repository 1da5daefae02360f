KSE integration notes
=====================

The KSE is a hard block of one flat level for IHP SG13G2. It comes with its
GDS, LEF, Liberty views at the slow, typical and fast corners, the routed
netlist, SPEF, the SDC of each mode and the sky130 reference netlist
(``make handoff``). This note tells the chip's team what the block needs from
the top.

Placement
---------

The block is a landscape rectangle of about 1.4:1; the outline is in the LEF
and in the README's results table. Its south-west corner holds a keep-out of
280 x 280 um for the chip's process and temperature monitor, which the top
places at die centre: there are no cells, no routing below TopMetal1 and no
power grid in it, so the top may route over it on TopMetal1 and TopMetal2.
The block uses Metal1 to TopMetal1. TopMetal2 is left to the chip.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west, above the keep-out
     - ``s_axis_*`` (143 pins), from the DMA
   * - east, below the store column
     - ``m_axis_*`` and ``irq`` (87 pins), to the reconstruction FFT
   * - north
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_*``, ``scan_*``, ``test_mode`` (56 pins)

The budgets at the pins are in the interface document (doc/interface.rst).
Each input is assumed to be driven by an ``sg13g2_buf_2`` and each output to
drive 25 fF. The output budget of 4.5 ns leaves the top room to cross the die
to the FFT.

Power
-----

The supply pins are the block's vertical TopMetal1 straps, VDD and VSS. The
chip joins them with its horizontal TopMetal2 straps, which must cross the
block at a pitch of 150 um or less for each net. The block's static IR-drop
analysis is fed only at those crossings, at 150 um, and the block keeps its
drop within 3% of the supply on each rail. The block is the only level of its
own hierarchy, so the 3% is all its own; the chip's grid down to TopMetal2
must be budgeted on top of it.

Clocks and resets
-----------------

``clk`` is the 112 MHz core clock, half the frame memory's 224 MHz LPDDR2
clock. ``ring_clk`` is the 25 MHz control-ring clock and is asynchronous to
``clk``. Both are balanced inside the block; the Liberty views carry the
insertion delay. The SRAM clock pins are clocked 1.0 to 1.3 ns ahead of the
registers on purpose, for the macros' hold.

``rst_n`` and ``ring_rst_n`` are active low and may be asserted and released
at any time: each is released through two flip-flops in its own domain. A
reset of one domain alone is safe (see the specification, Resets).

Scan and test
-------------

There are 16 mux-D scan chains (``scan_in[15:0]`` to ``scan_out[15:0]``) with
``scan_en``, balanced within 2%. Chain 15 starts with the ring-domain
registers and crosses to the core domain through a lockup latch. In shift mode
both clocks run at 28 MHz and every port has a 12 ns budget. ``test_mode``
bypasses both reset synchronizers and enables every clock gate; it must be low
in functional mode, as must ``scan_en``. The SRAMs are not scanned and their
BIST inputs are tied inactive inside the block.
