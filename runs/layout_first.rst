First layout to GDS
===================

The first passes through the clock tree, routing and the closing repairs ran on the netlist of
RTL 88dd515 (die 3192.0 x 2298.2 um, 7.336 mm2, 13,727 scan flops). layout-1 routed with the
layout tool free to rebuild logic, layout-2 without that, for the equivalence check, and layout-3
with the fixes that the first sign-off run on layout-2 called for. The flow from synthesis to the
checked routed layout takes about 7 minutes at 6 threads (synthesis 21 s, placement 52 s, tree
and shift hold 2 min 11 s, routing 1 min 14 s, closing repairs 44 s, route check 48 s). Before
that, trials on the netlist synthesized from RTL 6d00f49 showed three faults of the earlier
floorplan and placement.

Clock tree on lane regions
--------------------------

The first tree (cts-t1) came out with 1.9 ns of skew at the slow corner, although the builder was
bounded to 0.15 ns. The registers of lanes 3 to 6 arrived up to 4.26 ns after the clock edge, the
others at 2.3 to 2.7 ns:

::

   lane  3 n 606 min 2.715 med 3.199 max 3.484
   lane  6 n 606 min 2.493 med 3.881 max 4.256
   lane 11 n 606 min 2.412 med 2.520 max 2.568
   g_lane[6].u_lane.u_gate.u_icg/CLK 1.617307 -> 2.239838 slew 0.588440

Placement kept the lane regions to the end, and the legalizer keeps every cell that belongs to no
region out of all of them. Clock buffers could only stand outside the whole lane band, so the
middle lanes' branches came in from 500 um away. Placement now drops the regions after global
placement (place-5), and the same tree had 82 ps of skew and 2.0 ns of latency.

Routing congestion
------------------

Global routing of place-5 (route-t1) overflowed on 12% of the die, mostly on vertical layers in
the lane band. Trials at global route, before the tree, compared the lane arrangement:

.. list-table::
   :header-rows: 1

   * - placement
     - placed WNS (ns)
     - die over capacity
   * - lanes in 12 stripes (place-5)
     - +0.55
     - 13%
   * - lanes in 2 rows of 6 regions
     - +0.44
     - 10%
   * - lanes in 3 rows of 4 regions
     - +0.54
     - 12%
   * - 3 rows, routability-driven placement
     - +0.49
     - 13%
   * - 3 rows, lanes at density 0.55
     - +0.70
     - 17%
   * - no lane regions
     - +0.85
     - 5%

Without regions each lane settles as a block about 450 um across, though no longer in lane
order, so the regions are gone from the flow. Looser layer adjustments (0.3, 0.2 and 0.1 in
place of 0.65, 0.5 and 0.15) left 6% over capacity, so they stayed as they were.

The remaining 5% did not route (route-t2). Global routing put 87% of TopMetal1 to use and the
first detailed pass ended with 1,295,599 violations. The power grid was the cause: the core's
Metal5 straps lay along the Metal1 rails of their own net, and the connection between the two
became a via stack the width of the core at each strap (``via1_2_3151680_440_1_7687_410_410``
and its kin, 28 of each), whose Metal2 to Metal4 pads closed those layers to every vertical wire
at every 37.8 um. The grid now joins the rails to the TopMetal1 straps directly and has Metal5
only over the SRAMs. On the 88dd515 netlist the global route then overflowed by 11 tracks before
the tree and 3 after it, with TopMetal1 at 10%, and detailed routing closed with no violation in
67 seconds.

SRAM clock branch
-----------------

The SRAM clock pins leave the clock net while the register trees are built. A buffer beside the
clock pin then starts a branch of their own, which the tree builder balances over the ten pins.
The offset is set by buffers: ahead of the register tree while the fast corner is short of 0.5 ns,
or ahead of the SRAM branch while both corners have room, and the last one is sized for the most
margin. The branch is mostly long wire, so its delay falls less from the slow corner to the fast
one than the registers' does, and the offset at the fast corner is only 0.4 of that at the slow
one. The bounds (1.0 to 1.3 ns slow, 0.5 ns fast) then leave a window of about 40 ps at the slow
corner. layout-1 needed eight buffers ahead of the registers:

::

   cts: SRAM clock offset 0.451 ns slow, 0.176 ns fast
   cts: SRAM clock offset 1.285 ns slow, 0.534 ns fast
   cts: SRAM clock offset 1.278 ns slow, 0.533 ns fast, 8 delay cells

Routing spread the SRAM groups by 0.16 ns at the slow corner, so the extracted offsets missed
both bounds by a few picoseconds:

::

   FAIL  sram_offset    1.140 to 1.303 ns ahead of the registers' mean (1.0 to 1.3)
   FAIL  sram_offset    0.496 to 0.562 ns ahead of the registers' mean (0.5 to 100.0)

The closing stage therefore trims the offset on the routed wires: each SRAM group that leads the
latest one gets a buffer of its own, the registers are delayed while that gains margin, and the
buffers and group drivers are sized for the most margin. In layout-2 that took the spread from
1.135 to 1.293 ns down to 1.228 to 1.269 ns at the slow corner (0.528 to 0.543 ns at the fast
one), inside both bounds by at least 28 ps.

Those figures, like every "extracted" figure of layout-1 and layout-2, were timed without wires:
the timer takes an extraction only through a SPEF file, which the checks did not write (see
below). A trial buffer that the trim removes again takes the parasitics of its nets with it,
and the layout tool's repair times with its own estimates of the wires in any case. In one
session the repair therefore saw no hold miss after the trim, while the written layout missed
hold by 42 ps behind input ports (``s_axis_tuser[6]`` into ``u_axis_in.peek_user[6]``,
``scan_in[0]`` into the first SCD of chain 0). The trim now runs in a session of its own, and the
second session puts a delay cell (``sg13g2_dlygate4sd1_1``) in front of each end that misses
hold by the extracted wires: 101 of them in layout-2, which then held by 31 ps.

Scan shift
----------

The functional constraints hold ``scan_en`` low, so no repair saw the shift paths from each Q to
the next SCD, nor the crossings between ``clk`` and ``ring_clk`` that shift times as synchronous.
Timed with the shift constraints after the tree, hold failed by 1.515 ns; 265 buffers mended it.

Sign-off of layout-2
--------------------

The whole sign-off run on layout-2 (full-1, stopped after 27 minutes once the rest had reported)
passed lock, design, size, bench, coverage, placement, equiv, antenna, grid, parasitics,
corners, macros, exceptions, constrained, clocks, sdc and power. It failed:

::

   fail port_buffers: 206 ports meet logic with no buffer or pad between: m_axis_tdata[0], ...
   fail setup/func/slow_1p08V_125C: -0.26537 ns (at least 0), u_solver.convert_shift[1]$_DFF_P_/Q
        to u_solver.w_wr_data[14]$_DFF_P_/D; 16 of 28151 endpoints miss, by 2.765 ns in all
   fail hold/shift/slow_1p08V_125C: -1.1876 ns (at least 0), u_ring_node.wdata[14]$_DFFE_PP_/Q
        to u_regs.tikhonov[14]$_DFFE_PP0P_/D; 90 of 28149 endpoints miss, by 28.63 ns in all
   fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup
   fail unlisted/func: 1112 crossings with no [[crossing]] entry

drc and lvs did not run, because the GDS merge had written nothing (KLayout takes the format from
the file name, and the flow wrote ``kse.gds.part``).

The setup miss showed the largest fault of these passes. Read with sign-off's SPEF, the flow's
own timer gave the same -0.266 ns, and a mean clock arrival of 2.78 ns where the route check had
2.03. The checks and the closing repairs had called the extraction but never handed its result to
the timer, which takes it only from a SPEF file, so they had timed the routed layout with no
wire. Besides, the stock wire settings put 2 ohms on a via cut where the technology LEF has 20.
The checks and both closing sessions now write and read the SPEF, and the technology set-up takes
each cut's resistance from the LEF. Placement buffers every port. The ring tree is delayed by 18
buffers to the core registers' mean arrival, because scan shift times both clocks together, and
the lockup latch is listed in the configuration. The crossings are for the RTL's owners.

layout-3 then routed with 81 tracks of global overflow before repair. The closing repairs found
setup at -0.015 ns on one endpoint and resized one cell, and the SRAM offsets needed no trim:

::

   PASS  setup          worst 0.033 ns, total 0.000 ns at both corners
   PASS  hold           worst 0.102 ns, total 0.000 ns at both corners
   PASS  sram_offset    1.197 to 1.285 ns ahead of the registers' mean (1.0 to 1.3)
   PASS  sram_offset    0.515 to 0.550 ns ahead of the registers' mean (0.5 to 100.0)
   PASS  clk_skew       0.138 ns over 13341 registers, 2.339 to 2.477 ns (at most 0.30)

Sign-off of layout-3
--------------------

The whole run on layout-3 (full-2) passed lock, design, size, placement, structure, bench, grid,
antenna, coverage, equiv, parasitics, electrical, corners, macros, exceptions, constrained,
clocks, sdc, routing, power and drc (the kit's main rules, without the extra ones, in 23 minutes
of KLayout). Port buffers, the lockup latch and the shift hold now pass. lvs, ir, rtl, gatesim
and mutants had not reported after 66 minutes, when this record was written. Two items
still fail, both listed in signoff/pending:

::

   fail setup/func/slow_1p08V_125C: -0.13718 ns (at least 0), u_solver.u_add_sum_im.leading_3[0]$_DFF_P_/Q
        to u_solver.u_add_sum_im.sum[1]$_DFF_P_/D; 1 of 28151 endpoints miss, by 0.1372 ns in all
   fail unlisted/func: 1112 crossings with no [[crossing]] entry

The flow's closing repairs time the nominal extraction (+0.033 ns on that path), while sign-off's
slow corner takes 1.12 times the capacitance. A setup margin in the closing repairs is the next
step.

Equivalence
-----------

The equivalence check proved the synthesized netlist of 88dd515 equal to the RTL in 90 seconds,
and the final netlist of layout-2 in 100 seconds.
The placed netlist of layout-1, whose repairs had rebuilt cones of logic, was not decided in 36
minutes (no answer, 3,339 compare points open). layout-2 keeps the logic as synthesis wrote it, by
a setting of the layout tool (tools/README.rst); its placed WNS came out at +0.730 ns against
+0.650 ns, and global routing overflowed by 113 tracks before repair against 3.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage (layout-1)
     - setup WNS (ns)
     - TNS (ns)
     - hold (ns)
     - notes
   * - placement
     - +0.650
     - 0
     - +0.357
     - slow corner only, ideal clocks
   * - clock tree and repair
     - +0.829
     - 0
     - +0.100
     - both corners; 107 hold buffers, 265 more for the shift
   * - global route, before repair
     - -0.402
     - 
     - +0.053
     - overflow 3 tracks
   * - global route, after repair
     - +0.174
     - 0
     - +0.100
     - 1,052 buffers for slew and fanout, 126 for hold
   * - detailed route, extracted
     - +1.502
     - 0
     - -0.036
     - 0 router violations, 0 antenna violations, 8.29 m of wire
   * - closing repairs (layout-2)
     - +1.440
     - 0
     - +0.031
     - 0 router violations; SRAM offset 1.228 to 1.269 ns slow, 0.528 to 0.543 ns fast
   * - layout-3, detailed route
     - -0.015
     - -0.015
     - +0.102
     - extracted through SPEF, overflow 81 tracks before repair
   * - layout-3, closing repairs
     - +0.033
     - 0
     - +0.102
     - 1 cell resized, 0 router violations

Figures up to layout-2's closing repairs come from the layout tool without wires (see above);
those of layout-3 are its own extraction with the LEF's via resistance.

Not checked
-----------

lvs, the IR drop at the chip's strap crossings, the RTL comparison and the gate-level runs of
sign-off had not finished on layout-3; drc and lvs never ran on layout-1 or layout-2. The SRAMs' own hold at the
fast corner rests on the 0.1 ns margin of the repair. The strict antenna deck that the kit's
notes give for the nets at the SRAM pins was not run; the diodes stand there in any case.
