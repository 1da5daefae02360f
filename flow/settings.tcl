# Layout settings of kse, by stage

# Wire parasitics at each corner
# Sign-off extracts with the kit's nominal rules and takes 1.12 times the capacitance for max RC at
# the slow corner and 0.88 times for min RC at the fast one. Every estimate of the flow scales the
# platform's wire values alike, and the closing repairs read that extraction itself.
set corner_capacitance {slow 1.12 fast 0.88}

# Floorplan
set utilization 0.62
set aspect_ratio 1.4
# The clock tree, repair and antenna cells add this share to the cell area counted with scan
# flops: layout-4 ended at 2,086,716 um2 from 1,939,293 um2 at its floorplan.
set cell_growth 1.076
# The core's corner sits on the site grid (42 x 0.48 um) and the row grid (6 x 3.78 um), where
# the tracks of the technology set-up also start.
set core_margin_x 20.16
set core_margin_y 22.68
set keepout {0 0 280 280}
set macro_gap 40.0
set keepout_channel 50.0
set store_channel 120.0
set store_pair_gap 40.0
# Free strip east of the store column, and halo south and west of its lowest macro, for the
# store's nets round the column
set store_east_clearance 20.16
set store_halo 40.32
set weight_channel 80.0
set pin_clearance 40.0

# Power grid
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set macro_strap_width 1.6
set macro_strap_pitch 12.0

# Scan
set scan_chains 16

# Placement
# At 0.68 the lanes' multiplier arrays overflowed global routing by a track in eight gcells.
set place_density 0.64
# Options of the timing-driven global placement beyond the density
set place_options {}
# Setup margin of the repairs at placement and after the clock tree, on estimates at sign-off's
# corners: the goal of +0.25 ns at sign-off and a little for what routing moves
set setup_margin 0.3
# Reset trees: the cell at each level from the leaves up, the last one for every level above
set reset_tree_fanout 8
set reset_tree_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
# Until the tree exists the SRAM clock pins are timed this much ahead of the registers.
set sram_clock_advance 1.15

# Ports. Case analysis holds these in the functional mode, and repair gives them buffer trees for
# scan. Every other switching input gets a buffer of this cell again where a repair took its own
# away (flow/port_buffers.tcl).
set case_ports {scan_en test_mode}
set port_buffer_cell sg13g2_buf_2

# Clock tree
set clock_fanout 8
# The SRAM branch must lead the mean register arrival by 1.0 to 1.3 ns at the slow corner and by
# 0.5 ns or more at the fast one; the flow aims this far inside those bounds.
set sram_clock_slow_max 1.3
set sram_clock_fast_min 0.5
set sram_clock_margin 0.03
set sram_clock_cell sg13g2_buf_16
set clock_delay_cell sg13g2_buf_2
set clock_delay_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set hold_margin 0.1

# Routing
# Global-routing adjustments by layer on top of the technology set-up's
set route_adjustments {}
# Rounds of global routing against overflow; given a count, the router runs every round rather than
# end early.
set route_iterations 100
set antenna_cell sg13g2_antennanp
set antenna_margin 30

# Closing repairs on sign-off's extraction
# The margins cover what the last detailed routing and fill move after the repair, and leave the
# goals of release 1.1, +0.25 ns setup at the slow corner and +0.05 ns hold at the fast one.
set eco_setup_margin 0.3
set eco_hold_margin 0.07
set eco_hold_cell sg13g2_dlygate4sd1_1

# A grade of the block overrides some of these in a file of its own.
if {[info exists env(GRADE_SETTINGS)]} {
  source $env(GRADE_SETTINGS)
}
