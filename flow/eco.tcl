# Closing repairs of one mode on the routed layout, timed on sign-off's extraction at both corners

source flow/settings.tcl
set corners {slow fast}
source flow/libraries.tcl
source flow/signoff_rc.tcl

set mode $env(ECO_MODE)
read_db $env(ECO_INPUT)
if {[info exists env(LAYOUT_HOOK)]} {
  source $env(LAYOUT_HOOK)
}
set clock_tree_built 1
read_sdc $env(SDC_FILE)
source flow/corner_rc.tcl
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

proc report_stage {when} {
  set figures {}
  foreach corner $::corners {
    lappend figures [format "%s setup %.3f, hold %.3f" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  puts [format "eco: %s %s: %s ns, tns %.3f, slew %d, capacitance %d, fanout %d" $::mode $when [join $figures "; "] \
    [total_negative_slack -max] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
}

read_extracted ${mode}_routed
report_stage routed

# One round of repair where a margin is short. Touched nets are routed again, the rest keep their
# wires.
if {[worst_slack -max] < $eco_setup_margin || [worst_slack -min] < $eco_hold_margin ||
    [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
  remove_fillers
  global_route -start_incremental
  # Ends short of the hold margin on the extracted wires get a delay cell each, before any repair:
  # repair times new nets with its own estimates, by which the ends right behind input ports meet
  # hold.
  set late_ends [lmap path [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 1000 \
    -endpoint_path_count 1 -sort_by_slack] {get_full_name [get_property $path endpoint]}]
  foreach end $late_ends {
    insert_buffer -buffer_cell $eco_hold_cell -load_pins [get_pins $end] -buffer_name hold_delay -net_name hold_delay
  }
  puts "eco: $mode: [llength $late_ends] delay cells for hold"
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin -hold -hold_margin $eco_hold_margin
  source flow/port_buffers.tcl
  buffer_bare_inputs $port_buffer_cell $case_ports
  detailed_placement
  global_route -end_incremental
  report_stage repaired
  detailed_route -output_drc $env(RESULTS)/drc.rpt -verbose 1
  filler_placement $fill_cells
  global_connect
} elseif {![file exists $env(RESULTS)/drc.rpt]} {
  detailed_route -check_only -output_drc $env(RESULTS)/drc.rpt
}

# Nets that the router left with a violation lose their wires and are routed again, the rest keep
# theirs. Two rounds at most.
proc violation_nets {report} {
  set names {}
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      if {[lsearch -exact $names $name] < 0} {
        lappend names $name
      }
    }
  }
  close $channel
  return $names
}

for {set round 1} {$round <= 2} {incr round} {
  set names [violation_nets $env(RESULTS)/drc.rpt]
  if {[llength $names] == 0} {
    break
  }
  puts "eco: $mode: round $round routes again [llength $names] nets with violations: [lrange $names 0 9]"
  remove_fillers
  global_route -start_incremental
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $env(RESULTS)/drc.rpt -verbose 1
  filler_placement $fill_cells
  global_connect
}

write_db $env(ECO_OUTPUT)
if {[info exists env(ECO_FINAL)]} {
  write_def $env(RESULTS)/$env(DESIGN_NAME).def
  set netlist_leaves_out [concat $fill_cells $antenna_cell]
  if {[info exists netlist_keeps_diodes] && $netlist_keeps_diodes} {
    set netlist_leaves_out $fill_cells
  }
  write_verilog -remove_cells $netlist_leaves_out $env(RESULTS)/$env(DESIGN_NAME).v
  write_sdc $env(RESULTS)/$env(DESIGN_NAME).sdc
  read_extracted final $env(RESULTS)/$env(DESIGN_NAME).def
  report_stage final
}
