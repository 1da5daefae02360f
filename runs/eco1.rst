ECO 1: the event interrupt on release 1.1's routed layout
=========================================================

ECO 1 adds ``EVENT`` (0x0C) and ``EVENT_MASK`` (0x0D) to ``kse_regs`` and ORs the unmasked events
into ``irq`` (KSE interface document, Events and the interrupt). The frozen files stay as they are
at release 1.1. The change is the patch set eco/eco1/ (``rtl.patch``, ``tb.patch``), which make
applies to a copy of the checkout in build/eco1/src, and the layout change is the scripted stage
``make eco1`` on the database that make rebuilds for 1.1 (build/ihp/eco/kse.odb, layout-16). The
layout described here is eco1-4, the stage's fourth whole run, with the scripts of 86e8bc3. full-7
rebuilt it from a clean checkout of beb6e69 with the same DEF (sha256 041fa83f...), and rebuilt
1.1's layout-16 with its DEF unchanged (4c845126...), and full-8 did both again from a clean
checkout of 2a58123, the release commit of 1.2. The stage takes about 6 minutes at 8 threads.

The patch
---------

The patched RTL was synthesized with 1.1's script and settings: 111,671 cells, 10,257 registers,
against 111,516 and 10,251 for 1.1. ``scripts/eco_patch.py`` then simulates the routed netlist of
1.1 and the new one from the same 65,536 random values at every register, latch, macro output and
input, which pair by name. A register data pin or output whose function differs is changed; its
new cone is copied gate by gate until it meets a net whose function the routed netlist already
has, and that net is reused (the one whose driver lies nearest, among equal ones with room for
another load)::

   eco1: 4 changed register or port pins, 6 new registers
   eco1: changed u_regs.acc_rdata[0]$_DFFE_PP0P_/D
   eco1: changed u_regs.acc_rdata[1]$_DFFE_PP0P_/D
   eco1: changed u_regs.acc_status[1]$_DFFE_PP0P_/D
   eco1: changed u_regs.irq$_DFF_PP0_/D
   eco1: 53 gates copied, 55 nets of the routed netlist reused

With 512 random values the first trial saw only ``irq`` change: the read-data and status cones
differ only when the ring's address register holds 0x0C or 0x0D with a valid access, which 512
values did not reach. 8,192 values found 5 and 2 differing patterns, and the stage uses 65,536,
on which the three cones differ in 61, 14 and 14 patterns. A function matched by simulation alone
could still differ in a state that no value reached; the equivalence checker's proof of the final
netlist against the patched RTL, and sign-off's equiv and rtl checks, close that gap.

Cells
-----

``scripts/eco_apply.tcl`` builds the patch on 1.1's final database:

.. list-table::
   :header-rows: 1

   * - figure
     - count
     - what
   * - cells added
     - 61
     - 53 copied gates, 6 scan flops (``sg13g2_sdfrbpq_1``) for the new registers, the leaf
       buffer ``eco1_clock_leaf`` and the fanout buffer ``eco1_fanout_0``
   * - cells removed
     - 20
     - the gates of the old cones of ``acc_rdata[1:0]``, ``acc_status[1]`` and ``irq`` that
       nothing else read (8 a22oi, 3 a21oi, 3 nand3, 2 nand4 and 4 others)
   * - cells resized
     - 0
     -
   * - cells moved
     - 0
     - every cell of 1.1 is locked while the new ones are legalised
   * - fill
     - 707 taken out, 686 put back
     - round the new cells only, within 12 um of each
   * - nets routed again
     - 207
     - 128 nets whose pins changed, and 79 whose Metal1 or Metal2 wires crossed a new cell

The new registers join scan chain 9 between ``u_regs.solves_done[10]`` and ``u_regs.error[3]``, the
link between two ``kse_regs`` flops nearest the patch, which makes that chain 646 flops long against
640 to 641 for the others (0.93% apart, within the 2% of the specification). Each takes its reset
from the nearest leaf of the reset tree with room for a load, and its scan enable likewise.

The new registers are clocked by a leaf of their own. Every leaf that drives ``kse_regs`` already
has the eight sinks that the cells' fanout limit allows. The stage copies the nearest leaf buffer of
the core clock at the same depth (14 cells from the port), ``clkbuf_leaf_186_clk``, 19.6 um away,
and feeds the copy from the same parent net ``clknet_10_15__f_clk``, which has room for another
load.

``u_ring_node.cmd[1]`` fed six loads in 1.1, and the copied decoder added three; sign-off's
electrical check failed the first ECO layout on that net (9 loads, at most 8) and on
``rebuffer11077/X`` (11). Reused nets with room now go first among equals, and a net that the patch
still takes over the limit hands the patch's loads to a buffer: ``eco1_fanout_0`` takes 3 of them off
``cmd[1]``, which keeps 7.

Routing with the clock nets held
--------------------------------

The router moves neighbours and clock trunks when a changed net is routed, and 1.1's SRAM clock
offset keeps only 3 ps from its fast bound. ``scripts/eco_route.tcl`` therefore reads the placed
layout as DEF and turns every net that is not routed again into a special net, its wires into
special wires (125,646 nets, 2.1 million shapes), so the router cannot touch them. It then routes
the 207 nets (global routing overflow 0, no violation left by the detailed router), and
``scripts/eco_splice.py`` copies only their wiring into the placed DEF. Every other net keeps 1.1's
wires exactly. The parent net of the new leaf is among the 128 touched nets, since it gained a
load; no other clock net was routed again.

``scripts/eco_close.tcl`` puts fill into the gaps, runs the router's check of the whole layout
(0 violations), the antenna check (0 net and 0 pin violations), writes the layout, and times it
on OpenROAD's extraction at both corners, as 1.1's closing stage does. No repair was needed.

Trials on the way
-----------------

.. list-table::
   :header-rows: 1

   * - trial
     - what
     - outcome
   * - 1
     - every other net held, the new cells legalised into fill removed within 6 um
     - the router found no access point for 32 pins of new cells, shut in by held wires on Metal1
       and Metal2 above them (DRT-0073)
   * - 2
     - nets whose low wires cross a new cell routed again too, clock nets included
     - routed clean, but nine clock leaves were rerouted; rejected
   * - 3
     - clock nets held even where they cross; the new registers on the nearest free clock leaf
       (``clknet_leaf_9_clk``, two sinks)
     - six pins still shut in under clock wires; and that leaf lies a level higher in the tree and
       reached the new registers 0.41 ns before ``kse_regs``: hold -0.116 ns at the fast corner on
       the scan link into ``u_regs.error[3]``
   * - 4
     - free leaves at the depth of ``kse_regs``' own
     - the nearest lay 270 to 600 um away; replaced by the leaf buffer of its own
   * - 5
     - placement blockages over the clock wires on Metal1 and Metal2 while the new cells are
       legalised, fill removed within 6 um
     - two registers found no place (DPL-0036); within 12 um all were placed and the route was clean
   * - 6
     - new registers and nets named with plain brackets
     - the netlist writer wrote the nets as bus bits and the scan flush's tracer lost chain 9;
       names are now escaped as synthesis writes them
   * - 7
     - the closing session from the DEF
     - the 686 new fill cells' supply pins stayed open, since a DEF carries no global connections
       (sign-off's grid check: 1,372 pins); the grid's connection rules are given again

Results of the stage (eco1-4)
-----------------------------

From the stage's own final report and the project's own checks in the patched copy, against
layout-16 (release 1.1):

.. list-table::
   :header-rows: 1

   * - figure
     - layout-16 (1.1)
     - eco1-4 (ECO 1)
   * - setup, func, slow, max RC (ns)
     - +0.752
     - +0.754
   * - setup, shift, slow (ns)
     - +6.319
     - +6.313
   * - hold, func and shift, fast, min RC (ns)
     - +0.092
     - +0.092
   * - SRAM clock offset, slow (ns)
     - 1.226 to 1.292
     - 1.223 to 1.289
   * - SRAM clock offset, fast (ns)
     - 0.503 to 0.534
     - 0.502 to 0.533
   * - clock skew, slow and fast (ns)
     - 0.173, 0.079
     - 0.173, 0.079
   * - scan chains
     - 16 of 640 to 641
     - 16 of 640 to 646
   * - global routing overflow, router violations
     - 0, 0
     - 0, 0
   * - equivalence with the RTL
     - proved
     - proved against the patched RTL (EQUIVALENT, exit 0)

The mean register arrival moved by about 3 ps, so the SRAM offset lies 2 ps from its fast bound
(0.502 against 0.5). The trim of 1.1 was not run again, and no cell of the SRAM branch changed.
