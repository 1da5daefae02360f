# Layout settings of the 125 MHz grade that differ from the block's (flow/settings.tcl)

# Placement
# At 0.64 global routing left 11 gcell edges over by a track, each in a cluster of lane, solver or
# line-window capture logic, since the netlist of this grade packs more pins into its smaller cell
# area. A lower density spread those clusters and left 8, seven of them in the solver west of the
# weights, so the placement also swells cells where the global routes run short of tracks. The
# cap keeps it from packing the rest of the die to make that room (runs/kse125.rst).
set place_density 0.58
set place_options {-routability_driven -routability_target_rc_metric 0.9 -routability_max_density 0.7}

# SRAM clock offset at 8.0 ns. Before the grade's placement, an estimate on 1.2's layout put the
# line window's reads at about 1.3 ns of offset at the slow corner; grade-4's read paths need 0.952
# ns (specification, SRAM clock window). A path into an SRAM pin keeps about 5.0 ns of logic and
# wire only while the offset stays under 1.6 ns, and the clock check asks 20 ps inside that, so the
# trim stops at 1.58 ns. It aims at 1.45 ns, between the groups' lower bounds and that cap.
set sram_clock_advance 1.45
set sram_clock_slow_max 1.58
set sram_clock_fast_min 0.5

# Window of each SRAM group's clock offset, ahead of the mean register arrival, at the slow and fast
# corners (specification, SRAM clock window), and the margin that the clock check asks inside it
set sram_windows {
  "line window" {pins u_line_window.lw_mem*.u_macro/A_CLK slow {0.96 1.60} fast {0.34 2.48}}
  "normal-equation store" {pins u_ne_store.ne_mem*.u_macro/A_CLK slow {0.68 1.60} fast {0.25 2.20}}
  weights {pins u_bcast.w_mem*.u_macro/A_CLK slow {0.61 1.60} fast {0.27 2.18}}
}
set sram_window_margin 0.02

# Routing
# Every edge that global routing left over capacity was vertical and one track over, where the
# technology set-up keeps 65% of Metal2 from the global router, and detailed routing finished each
# of those layouts without a violation. Metal2 keeps 60% back for this grade.
set route_adjustments {Metal2 0.6}

# Closing repairs
# The final netlist keeps the antenna diodes, as 1.2's does, so that timing with the hand-off
# netlist sees their pin load at the SRAMs. Release 1.1's leaves them out.
set netlist_keeps_diodes 1
