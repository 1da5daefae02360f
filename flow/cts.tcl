# Clock tree of kse

source flow/settings.tcl
set corners {slow fast}
source flow/libraries.tcl

read_db $env(PLACEMENT)
if {[info exists env(LAYOUT_HOOK)]} {
  source $env(LAYOUT_HOOK)
}
read_sdc $env(SDC_FILE)
source flow/corner_rc.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The SRAM clock pins leave the net while the register trees are built, and get a branch of
# their own afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm A_CLK]
    $pin disconnect
    lappend sram_pins $pin
  }
}

# Register trees. Options that only the layout tool in use knows come from the tool set-up.
set clock_tree_options [expr {[info exists env(CLOCK_TREE_OPTIONS)] ? $env(CLOCK_TREE_OPTIONS) : ""}]
clock_tree_synthesis -sink_clustering_size $clock_fanout -apply_ndr none {*}$clock_tree_options

# SRAM branch, tapped from the clock pin ahead of the register tree
set clock_net [[$block findBTerm clk] getNet]
set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set tap_x [$clock_pin xCenter]
set tap_y [expr {[$core yMax] - round(20 * $dbu)}]
set tap [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_cell] sram_clock_tap]
$tap setLocation $tap_x $tap_y
$tap setPlacementStatus PLACED
[$tap findITerm A] connect $clock_net
set sram_net [odb::dbNet_create $block sram_clock]
$sram_net setSigType CLOCK
[$tap findITerm X] connect $sram_net
foreach pin $sram_pins {
  $pin connect $sram_net
}
detailed_placement
clock_tree_synthesis -sink_clustering_size $clock_fanout -apply_ndr none -clk_nets sram_clock {*}$clock_tree_options

# Port budgets follow the tree from here on.
set clock_tree_built 1
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source flow/sram_clock.tcl
set sram_clock_pins [lmap pin $sram_pins {expr {"[[$pin getInst] getName]/A_CLK"}}]

# SRAM clock offset. The SRAM branch is mostly long wire, so its fast corner is relatively
# slower than the register tree's, and the fast bound usually decides. Each step delays the
# register tree while the fast corner is short, or the SRAM branch while it is early at both, and
# the steps end when the next one would leave less margin to the nearer bound.
set tap_loads [get_pins -of_objects [get_nets clk] -filter "direction == input"]
set tap_loads [lmap pin $tap_loads {expr {[string match sram_clock_tap/* [get_full_name $pin]] ? [continue] : $pin}}]
set delay_cells {}
set offsets [sram_offsets $sram_clock_pins [register_means]]
set change {0 0}
for {set step 0} {$step < 12} {incr step} {
  lassign $offsets slow fast
  puts [format "cts: SRAM clock offset %.3f ns slow, %.3f ns fast" $slow $fast]
  set later [lmap value $offsets delta $change {expr {$value + abs($delta)}}]
  set earlier [lmap value $offsets delta $change {expr {$value - abs($delta)}}]
  if {$fast < $sram_clock_fast_min + $sram_clock_margin && [sram_margin $later] >= [sram_margin $offsets]} {
    set delay [insert_buffer -buffer_cell $clock_delay_cell -load_pins $tap_loads -load_pins_on_diff_nets \
      -buffer_name register_clock_delay -net_name register_clock]
    set tap_loads [get_pins -of_objects $delay -filter "direction == input"]
  } elseif {$slow > $sram_clock_advance + $sram_clock_margin && [sram_margin $earlier] >= [sram_margin $offsets]} {
    set delay [insert_buffer -buffer_cell $clock_delay_cell -net sram_clock -buffer_name sram_clock_delay -net_name sram_clock]
  } else {
    break
  }
  lappend delay_cells [get_full_name $delay]
  detailed_placement
  estimate_parasitics -placement
  set previous $offsets
  set offsets [sram_offsets $sram_clock_pins [register_means]]
  set change [lmap value $offsets before $previous {expr {$value - $before}}]
}

# The last step is a whole buffer. Its size, and so its delay, is then chosen for the most margin.
if {[llength $delay_cells]} {
  best_size [lindex $delay_cells end] {sram_margin [sram_offsets $sram_clock_pins [register_means]]}
  detailed_placement
  estimate_parasitics -placement
  set offsets [sram_offsets $sram_clock_pins [register_means]]
}
puts [format "cts: SRAM clock offset %.3f ns slow, %.3f ns fast, %d delay cells" {*}$offsets [llength $delay_cells]]

# Scan shift times both clocks together, so the ring tree is delayed to the core registers' mean
# arrival, in steps like those above, to keep the crossings' hold.
set ring_loads [get_pins -of_objects [get_nets ring_clk] -filter "direction == input"]
set core_mean [lindex [register_means] 0]
for {set step 0} {$step < 40} {incr step} {
  if {[mean_clock_arrival ring_clk slow] > $core_mean - 0.05} break
  set delay [insert_buffer -buffer_cell $clock_delay_cell -load_pins $ring_loads -load_pins_on_diff_nets \
    -buffer_name ring_clock_delay -net_name ring_clock]
  set ring_loads [get_pins -of_objects $delay -filter "direction == input"]
  lappend delay_cells [get_full_name $delay]
}
detailed_placement
estimate_parasitics -placement
puts [format "cts: ring_clk mean arrival %.3f ns, clk %.3f ns at the slow corner, after %d delay cells" \
  [mean_clock_arrival ring_clk slow] $core_mean $step]

# Repair keeps its hands off the SRAM branch and the delays, which set the offset.
set_dont_touch [concat $delay_cells sram_clock_tap]
set_dont_touch [get_nets {sram_clock* register_clock* ring_clock*}]

# Repair at both corners. The SRAMs' inputs need a hold margin.
repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
source flow/port_buffers.tcl
buffer_bare_inputs $port_buffer_cell $case_ports
detailed_placement
estimate_parasitics -placement

write_db $env(RESULTS)/$env(DESIGN_NAME).odb
write_def $env(RESULTS)/$env(DESIGN_NAME).def

# Timing of the tree, before routing
set means [register_means]
puts [format "cts: SRAM clock offset %.3f ns slow, %.3f ns fast" {*}[sram_offsets $sram_clock_pins $means]]
puts [format "cts: mean register arrival %.3f ns slow, %.3f ns fast" {*}$means]
report_clock_skew
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
set stage_name cts
source flow/report_paths.tcl
