Layouts of release 1.1
======================

Release 1.0.1 was signed off at +0.084 ns of setup (func, slow corner) while the flow's closing
stages read +0.291 ns on the same layout, and global routing handed 253 tracks of overflow on 226
gcell edges to the detailed router. The runs below (RTL b310369 throughout, 8 threads unless
noted) find both causes and fix them in the flow and the floorplan, on the die of 1.0.

Timing at sign-off's corners
----------------------------

Every stage of layout-7 timed both corners at the platform's nominal wire values, and the closing
repairs read the router's own extraction at nominal too. Sign-off extracts the same rules in
OpenROAD, which reads 2.3% less capacitance than the router (runs/handoff_extraction.rst), and
then takes 1.12 times the capacitance for the slow corner (max RC) and 0.88 times for the fast one
(min RC). No repair saw the paths that sign-off reports. The worst of them, from
``u_ne_store.bank_second[0]`` to ``u_solver.largest[3]`` (25 levels), lost most of its time in two
small cells on a long net::

   Fanout   Cap      Slew     Delay      Time   Description
        1  165.3310  2.1257   1.6619    5.9048 ^ _054221_/Y (sg13g2_a22oi_1)
        5   47.7734  0.8631   1.2433    7.1481 v _054222_/Y (sg13g2_nand2_1)
                                       10.6558   data arrival time
                                        0.0845   slack (MET)

The flow now scales the platform's wire capacitance by sign-off's factors in every estimate
(``flow/corner_rc.tcl``), and the closing repairs run one session a mode, shift and then func, each
on OpenROAD's extraction of the layout at both corners (``flow/signoff_rc.tcl``,
``flow/extract.tcl``), with a setup margin of 0.3 ns and a hold margin of 0.07 ns. The route and
clock checks read the final extraction as well. On layout-8 the flow's final report and
``signoff run --only slack,electrical,clocks`` (run l8) agree:

.. list-table::
   :header-rows: 1

   * - layout-8, func
     - flow (ns)
     - sign-off (ns)
   * - setup, slow corner
     - +0.879
     - +0.880
   * - hold, fast corner
     - +0.118
     - +0.119

On layout-16, the flow's final report against ``signoff run --only
slack,electrical,clocks,power,goals`` (run l16) on the same DEF, in ns:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, flow
     - setup, sign-off
     - hold, flow
     - hold, sign-off
   * - func, slow
     - +0.752
     - +0.7525
     - +0.380
     - +0.3803
   * - func, fast
     - +3.063
     - +3.0660
     - +0.092
     - +0.0921
   * - shift, slow
     - +6.318
     - +6.3189
     - +0.380
     - +0.3804
   * - shift, fast
     - +7.775
     - +7.7751
     - +0.092
     - +0.0921

All agree within 3 ps, inside the 10 ps asked for. The flow reads the same SPEF files as
sign-off's extraction would write; what is left is the timers' handling of the same parasitics.
The table for the released layout is in runs/signoff_full.rst.

Global routing overflow
-----------------------

Layout-7's congestion report lists 214 places (226 edges). Every one but two lies at the store
column in the north-east:

.. list-table::
   :header-rows: 1

   * - where
     - entries
     - direction and layer
   * - just inside ne_mem0 along its pin edge (y 1144 to 1195 um)
     - 66
     - vertical, TopMetal1 over the macro (capacity 1 to 2 a gcell)
   * - along ne_mem1's pin edge (y 1296 to 1340 um)
     - 43
     - vertical
   * - west mouth of the channel between ne_mem0 and ne_mem1 (x 2088 to 2200 um)
     - 41
     - horizontal, Metal3 and Metal5
   * - gap between the pairs and ne_mem1's top edge (y 1480 to 1560 um)
     - 35
     - 15 horizontal, 20 vertical
   * - strip east of the column (x over 2860 um)
     - 27
     - vertical, round the column's east end
   * - elsewhere
     - 2
     -

The nets in these places are mostly the solver's and ``kse_cal``'s (``u_solver.stage_op``,
``u_solver.st_wr_data``, ``u_cal.u_add_re.sum``), not the store's. The placed picture of 1.0 shows
why: the placer filled both pin channels and the gap between the pairs with solver and calibration
logic, whose nets then had to leave each channel through its west mouth, over the macros on
TopMetal1, or round the column's east end through the 20 um between the macros and the die edge.

Each attempt below was judged at global route. Overflow is counted as gcell edges in the router's
last congestion report before detailed routing.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow (edges)
     - what it showed
   * - layout-7
     - release 1.0
     - 214 (226)
     - see above
   * - layout-8
     - soft blockages over the two pin channels and the gap between the pairs
     - 84
     - the mouth is clear; the store's read-data registers and the solver's write data moved south
       of ne_mem0, and their nets went round the column's east end and over ne_mem0
   * - layout-9
     - the pin channels capped at 35% density instead
     - stopped
     - the router stopped with 14,715 tracks over: 908 nets had to cross the gap between the pairs,
       over 469 tracks
   * - layout-10, R2, R3
     - a fence in each pin channel for its banks' read-data registers (exclusive in layout-10,
       inclusive with the soft blockages in R2 and R3)
     - over 4,700; stopped; 1,221
     - the same crossing of the gap between the pairs (908 and 990 nets); fences are left out
   * - R1
     - layout-8 with the column moved 20.16 um west, its east strip soft-blocked
     - 25
     - the east end clears; left: the south-west corner of ne_mem0 and TopMetal1 over its
       bottom rows
   * - R4, R5
     - R1 with a soft halo of 20.16 or 40.32 um south and west of ne_mem0
     - 13, 8
     - with 40.32 um the column is clear; all 8 lie inside lanes, a track over each
   * - R6
     - R5 with routability-driven placement
     - 3
     -
   * - R7
     - R5 with a placement density of 0.64 for 0.68
     - 0
     - the lanes clear too
   * - layout-12
     - R7 at 8 threads
     - 0
     - the same settings as the release; utilization 63.3% (see below)

R1 to R7 ran at 4 threads up to global routing. Layout-9 and layout-10 also had a fault of the
new reset trees (below) that built trees on the tie nets of flops without a reset; that was
mended before R1, so their figures only show the trend.

The floorplan (``flow/floorplan.tcl``) now puts soft blockages over the three gaps of the store
column, a 20.16 um strip east of it and a 40.32 um halo south and west of ne_mem0. Repair
buffers and the SRAM pins' ties may still go there. The route check fails on any overflow unless
signoff/pending lists it under the key ``overflow``; it was seen to fail on layout-7's count
(``FAIL overflow 214 gcell edges over capacity before detailed routing``).

Repairs on global routes. Layout-12 repaired setup on global routes to the same 0.3 ns margin as
placement and the tree. Those estimates read about 0.6 ns below the extraction (+0.32 ns after
that repair, +0.90 ns extracted), and the margin there cost 4,160 buffers and put utilization at
63.3%, over the floorplan check's 63%. With that repair only mending misses (layout-13), the
incremental route behind it left one gcell edge over in a lane, and a second, full global route
after it (layout-14, and layout-15 with every round of the negotiation run) left three. The repair
on global routes is now left out: the closing repairs work on the extraction, where the misses it
mended do not appear.

.. list-table::
   :header-rows: 1

   * - run
     - repair on global routes
     - overflow (edges)
     - setup, hold at routing (ns)
     - utilization
   * - layout-12
     - setup margin 0.3 ns
     - 0
     - +0.901, +0.074
     - 63.3%
   * - layout-13
     - misses only
     - 1
     - +0.796, +0.074
     -
   * - layout-14, layout-15
     - misses only, then a second full global route
     - 3, 3
     -
     -
   * - layout-16
     - none
     - 0
     - +0.752, +0.051
     - 62.3%

Setup and hold at routing are the flow's, on the extraction before the closing repairs. Layouts 13
to 15 were stopped once global routing had shown the overflow.

Reset trees
-----------

In 1.0 the synchronized core reset reached ``u_sched.stage_update`` through a serial chain of 20
repair buffers, several of them size 1 at 0.3 to 0.43 ns each (+3.06 ns of recovery slack). The
placement stage now builds a tree for each reset net before timing-driven placement
(``flow/reset_tree.tcl``): the loads are bisected at the median of the wider spread into groups of
at most eight, each under a buffer at its centre, level by level up to the driver. The core
reset's 855 pins take 123 buffers on three levels and the ring reset's 21 on two. The buffers are
kept from later repairs, which still add repeaters on the tree's long nets. At sign-off on layout-16
(run l16) the worst recovery path runs from ``u_core_reset.second`` through the test mux, the
three levels of the tree and 16 repeaters to ``u_seq.newest_line[2]``: arrival 6.857 ns against
7.718 ns in 1.0, the slowest cell 0.27 ns against 0.44 ns, and +3.82 ns of slack against +3.06 ns.
The repeaters come from the length of the nets (the tree spans the die), not from a chain of one
net's loads.

SRAM clock offset at sign-off's extraction
------------------------------------------

The clock check now reads the final extraction at max RC, as sign-off does, and the window is
narrow: at 1.0 to 1.3 ns slow and 0.5 ns or more fast, with each group's slow offset about 2.45
times its fast one, a group can keep at most about 0.02 ns from both bounds. On layout-12 the
old trim (one delay of the register tree, then one buffer a group) ended at -0.003 ns, and the
check failed at the fast corner (0.497 ns). The trim now tries each size of the register delay
together with the groups' own delays, keeps the best, and then sizes every delay ahead of the
register tree and each group's driver (``flow/sram_clock.tcl``). On layout-12's routed database it
reached +0.003 ns (slow 1.267 to 1.292 ns, fast 0.503 to 0.540 ns), and on layout-16 +0.003 ns,
where the clock check of the final layout read 1.226 to 1.292 ns slow and 0.503 to 0.534 ns fast.
The trim now takes about six minutes of the closing repairs.

Worst paths after the change
----------------------------

On layout-16 the 20 worst setup paths at the flow's final extraction start at +0.752 ns: the
cross-lane sum into ``kse_cal`` (``g_lane[*].u_lane.newest_re`` to ``u_cal.half_re``, 41 to 43
levels), the lanes' products and accumulates (``x`` to ``product_*``, ``acc_replace_7`` and
``other_im`` to ``newest_*``, 36 to 49 levels), one FP32 add of the solver (47 levels) and
``kse_cal``'s sum (40 levels). The store-to-solver path that led in 1.0 is not among them, so no
RTL change was needed.

Open
----

- The specification places every SRAM output's capture register within 50 um of the macro's
  pins. No check holds the layout to it, and it does not hold, in 1.0 either. Probe capture-1
  measured, pin centre to register centre, the first register behind each SRAM output (through
  buffers) on the final databases:

  .. list-table::
     :header-rows: 1

     * - macros
       - release 1.0.1 (layout-7)
       - layout-16
     * - line window (4 x 1024 x 64)
       - 256 of 256 over 50 um, up to 1,178 um
       - 239 of 239 reached, up to 1,266 um
     * - store (4 x 512 x 64)
       - 161 of 256, up to 615 um
       - 256 of 256, up to 1,041 um
     * - weights (2 x 512 x 32)
       - 37 of 64, up to 195 um
       - 40 of 64, up to 296 um

  With the store's channels blocked in 1.1 its capture registers sit outside the column. The
  fences that would hold them beside the pins broke global routing (layout-10, R2, R3). Sign-off
  times every one of these paths at both corners with the SRAM clock offset, and they meet it;
  the line window's reads are among the worst paths of layout-12 (+0.913 ns).
- The reset trees hold their three levels, but repair still adds repeaters, fanout splits and
  rebuffers of size 1 on the tree's long nets: the worst recovery path of layout-16 passes 25
  buffers in series (3 of them the tree's), against 20 in 1.0, though faster (6.857 ns against
  7.718 ns of arrival, +3.82 ns of slack). Run T1, with groups of six and cells of sizes 4 to 16,
  put 7 gcell edges of overflow back at global routing and was stopped; the release keeps the
  tree of layout-16.
