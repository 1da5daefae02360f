KSE port from sky130 to IHP SG13G2
==================================

The KSE RTL is the same for both kits. Everything that depends on the kit is
kept in the wrappers under ``rtl/kit/ihp`` and ``rtl/kit/sky130``, which have
the same module names and ports, and in the technology set-up of the flow.
The IHP build is the product: it is synthesized, laid out, signed off and
handed to the chip. The sky130 build is a synthesized reference netlist that
we keep so that a second kit's cells and memories run the same RTL and give
the same output trace. This note lists what changes between the two and why.

Memories
--------

The block has ten single-port memories behind three wrapper modules. On IHP
each wrapper holds one macro of the kit's SRAM library. The sky130 library has
no single-port memory of these sizes, so each sky130 wrapper builds its memory
from ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros (32 bits x 512 words, one
read-write port and one read port) in ``kse_sram_sky130``.

.. list-table::
   :header-rows: 1

   * - wrapper
     - instances
     - IHP SG13G2
     - sky130
   * - ``kse_sram_1024x64``
     - 4, line window (``lw_mem0`` to ``lw_mem3``)
     - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
     - 2 banks x 2 slices, 4 macros each
   * - ``kse_sram_512x64``
     - 4, normal-equation store (``ne_mem0`` to ``ne_mem3``)
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 2 slices, 2 macros each
   * - ``kse_sram_512x32``
     - 2, weights (``w_mem0``, ``w_mem1``)
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 1 macro each

That makes 10 macros on IHP and 26 on sky130.

Both wrappers must show the same behaviour at ``rdata``: a read is valid
from the rising edge after the read, and ``rdata`` then holds through idle
cycles and writes. The IHP wrappers get this from the macro itself. They
drive the read enable as the inverse of the write enable, because with both
enables high the macro writes through and ``rdata`` would follow the write.
The bit mask is all ones, the BIST inputs are tied inactive, and ``A_DLY`` is
tied high as the macro's datasheet asks.

The sky130 macro registers its inputs on the rising edge but drives its
output only after the falling edge, and the output is undefined for the rest
of the cycle. ``kse_sram_sky130`` hides this. It remembers that a read was
issued (and which bank), passes the macro's output through in the cycle after
the read, and loads it into a holding register at the next rising edge, which
then drives ``rdata``. The function matches the IHP macro cycle for cycle,
but the read data only arrives half a cycle into its cycle, so paths from an
SRAM output are much shorter on sky130 than on IHP. Port 1 of the sky130
macro is held deselected.

Standard cells
--------------

.. list-table::
   :header-rows: 1

   * - function
     - IHP SG13G2
     - sky130
     - reason
   * - clock gate (``kse_clock_gate``)
     - ``sg13g2_slgcp_1``
     - ``sky130_fd_sc_hd__sdlclkp_1``
     - Both have a test enable (``SCE``), which ``test_mode`` drives so that
       every gate is open in scan. The stock IHP platform bars
       ``sg13g2_slgcp_1``. We allow it in synthesis and bar
       ``sg13g2_lgcp_1`` instead, which has no test enable.
   * - synchronizers (``kse_sync2``, ``kse_reset_sync``)
     - flip-flops of the library
     - flip-flops of the library
     - Neither kit has a synchronizer cell, so both wrappers are the same
       two-flop RTL. On IHP the flops become scan flops, and no scan chain
       ends on a first stage.
   * - tie cells
     - ``sg13g2_tiehi`` (``L_HI``), ``sg13g2_tielo`` (``L_LO``)
     - ``sky130_fd_sc_hd__conb_1`` (``HI``, ``LO``)
     - The kits' own tie cells. On IHP a tie cell also holds the reset of the
       scan lockup latch high.
   * - port driver in the SDC
     - ``sg13g2_buf_2``
     - ``sky130_fd_sc_hd__buf_2``
     - The SDC takes the driver from ``port_driver``, which the sky130
       synthesis sets.
   * - scan flops
     - ``sg13g2_sdfrbpq_1``, ``sg13g2_sdfrbpq_2``, ``sg13g2_sdfrbp_1``
     - none
     - Synthesis maps to the plain flops and the floorplan step swaps each
       for its scan version. The sky130 reference has no scan.
   * - scan lockup latch
     - ``sg13g2_dllrq_1``
     - none
     - Between the ring-domain flops and the core flops of chain 15.
   * - fill
     - ``sg13g2_fill_1``, ``_2``, ``_4``, ``_8``
     - none
     - The stock platform also fills with ``sg13g2_decap_4`` and ``_8``,
       which break rule M1.b next to some cells.
   * - antenna diodes
     - ``sg13g2_antennanp``
     - none
     - Placed beside every SRAM input and every gate that an SRAM drives,
       because the SRAM LEF has no antenna values, and by antenna repair.

Cells removed by the technology set-up
--------------------------------------

The technology set-up (``flow/platform.tcl``) copies the platform into the
build folder and only drops cells or tightens rules. The cells below are
barred in every step of the IHP flow, and the second group in synthesis only.

.. list-table::
   :header-rows: 1

   * - cells
     - steps
     - reason
   * - ``sg13g2_lgcp_1``
     - all
     - clock gate without a test enable
   * - ``sg13g2_sighold``, ``sg13g2_dfrbp_2``
     - all
     - barred by the stock platform as well
   * - ``sg13g2_ebufn_*``, ``sg13g2_einvn_*``
     - all
     - tri-state drivers; the block has no tri-state net
   * - ``sg13g2_sdfrbp_*``, ``sg13g2_sdfrbpq_*``
     - synthesis
     - the scan swap places them after synthesis
   * - ``sg13g2_dlygate4sd*``
     - synthesis
     - delay cells are left to hold repair
   * - ``sg13g2_antennanp``
     - synthesis
     - diodes are left to routing

``sg13g2_sdfbbp_1`` stays in, as the only flop with an asynchronous set.

The sky130 reference bars ``sky130_fd_sc_hd__probe_p_*`` and
``sky130_fd_sc_hd__probec_p_*``, which are probe points with shapes on every
metal layer, and ``sky130_fd_sc_hd__lpflow_*``, the cells for several power
domains.

Metal stack
-----------

The block uses Metal1 to TopMetal1. TopMetal2 is the chip's, for its power
straps and its own wiring over the block.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - pitch (um)
     - ohm per square
     - use in the block
   * - Metal1
     - horizontal
     - 0.42
     - 0.135
     - cell pins and supply rails, no signal routing
   * - Metal2
     - vertical
     - 0.48
     - 0.103
     - signals, north-edge pins
   * - Metal3
     - horizontal
     - 0.42
     - 0.103
     - signals, west and east pins
   * - Metal4
     - vertical
     - 0.48
     - 0.103
     - signals, SRAM supply pins
   * - Metal5
     - horizontal
     - 0.42
     - 0.103
     - signals, supply straps over the SRAMs
   * - TopMetal1
     - vertical
     - 2.28
     - 0.021
     - signals, the supply straps that are the block's power pins
   * - TopMetal2
     - horizontal
     - 4.0
     - 0.0145
     - not used; the chip's

The stock platform routes signals on Metal2 to Metal5. We route them on
Metal2 to TopMetal1, so signals share TopMetal1 with the supply straps. The
sky130 reference is not laid out, and its synthesis reads the technology LEF
only to estimate wires.

Rules tightened
---------------

.. list-table::
   :header-rows: 1

   * - rule
     - stock platform
     - this flow
     - reason
   * - via resistance, Via1 to Via4
     - 2 ohm a cut
     - 20 ohm, as the technology LEF
     - The stock value made the clock tree 0.75 ns faster than sign-off's
       extraction finds it. TopVia1 and TopVia2 take the LEF's 4 and 2.2 ohm
       likewise.
   * - routing tracks, Metal1 to Metal5
     - mixed pitches
     - 0.48 um vertical and 0.42 um horizontal, from the origin
     - Sites are 0.48 um wide and rows 3.78 um (9 x 0.42 um) tall. The stock
       tracks miss that grid, which slows the router.
   * - TopMetal2
     - tracks and routing
     - no tracks, no signals
     - the chip's layer
   * - global routing adjustment
     - 0.05 on every layer
     - 0.65 on Metal2, 0.5 on Metal3, 0.15 on Metal4 to TopMetal1
     - Metal2 and Metal3 are crowded by pin access. Looser values (0.3, 0.2
       and 0.1) left 6% of global routing over capacity.
   * - fill cells
     - fill and decap
     - fill only
     - decap cells break rule M1.b next to some cells

What stays sky130-only
----------------------

Only two things still use sky130, and neither reaches the layout.

``make synth-sky130`` synthesizes the RTL with the sky130 wrappers at the
``ss`` corner (1.60 V, 100 C). The SRAM macro has a typical view only
(1.8 V, 25 C), which synthesis uses as it is. The netlist is a reference for
function. Its timing is not pursued, and it has no scan, no clock tree and no
layout.

``make trace-compare`` runs the testbench on the RTL, the IHP netlist and the
sky130 netlist, each with its kit's own cell and SRAM models, and requires
the three output traces to be identical cycle for cycle. It first checks that
both netlists were synthesized from the same RTL. Because the sky130 wrapper
reads on the falling edge, this is also the check that the wrapper hides
that edge from the rest of the design.
