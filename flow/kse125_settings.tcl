# Layout settings of the 125 MHz grade that differ from the block's (flow/settings.tcl)

# Placement
# At 0.64 global routing left 11 gcell edges over by a track, each in a cluster of lane, solver or
# line-window capture logic, since the netlist of this grade packs more pins into its smaller cell
# area. A lower density spreads those clusters (runs/kse125.rst).
set place_density 0.58

# SRAM clock offset at 8.0 ns. The line window's read paths need the SRAM clock about 1.3 ns ahead
# at the slow corner, and a path into an SRAM pin keeps about 5.0 ns of logic and wire only while
# the offset stays under 1.6 ns. The placement times the SRAM clocks in the middle of that window.
set sram_clock_advance 1.45
set sram_clock_slow_max 1.6
set sram_clock_fast_min 0.5

# Window of each SRAM group's clock offset, ahead of the mean register arrival, at the slow and fast
# corners (specification, Timing budget), and the margin that the clock check asks inside it
set sram_windows {
  "line window" {pins u_line_window.lw_mem*.u_macro/A_CLK slow {1.0 1.6} fast {0.5 2.5}}
  "normal-equation store" {pins u_ne_store.ne_mem*.u_macro/A_CLK slow {1.0 1.6} fast {0.5 2.5}}
  weights {pins u_bcast.w_mem*.u_macro/A_CLK slow {1.0 1.6} fast {0.5 2.5}}
}
set sram_window_margin 0.02
