# Timing repairs on the routed layout, the second session of the closing repairs

source flow/settings.tcl
set corners {slow fast}
source flow/libraries.tcl

read_db $env(RESULTS)/$env(DESIGN_NAME)_clock.odb
if {[info exists env(LAYOUT_HOOK)]} {
  source $env(LAYOUT_HOOK)
}
set clock_tree_built 1
read_sdc $env(SDC_FILE)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

proc report_stage {when} {
  puts [format "eco: %s: setup %.3f ns (tns %.3f), hold %.3f ns, slew %d, capacitance %d, fanout %d" $when \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

# The timer takes extracted parasitics only through a SPEF file.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $env(RESULTS)/$env(DESIGN_NAME)_repair.spef
read_spef $env(RESULTS)/$env(DESIGN_NAME)_repair.spef
report_stage "trimmed"

# One round of repair, only where something fails. Touched nets are routed again and the rest keep
# their wires.
if {[worst_slack -max] < 0 || [worst_slack -min] < $eco_hold_margin || [sta::max_slew_violation_count] > 0 ||
    [sta::max_capacitance_violation_count] > 0} {
  remove_fillers
  global_route -start_incremental
  # Ends that miss hold on the extracted wires get a delay cell each, before any repair: repair
  # times with its own estimates of the wires, by which the ends right behind input ports meet hold.
  set hold_delay_cell sg13g2_dlygate4sd1_1
  set late_ends [lmap path [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 1000 \
    -endpoint_path_count 1 -sort_by_slack] {get_full_name [get_property $path endpoint]}]
  foreach end $late_ends {
    insert_buffer -buffer_cell $hold_delay_cell -load_pins [get_pins $end] -buffer_name hold_delay -net_name hold_delay
  }
  puts "eco: [llength $late_ends] delay cells for hold"
  if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
    repair_design
  }
  if {[worst_slack -max] < 0} {
    repair_timing -setup
  }
  detailed_placement
  global_route -end_incremental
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
  puts "eco: round $round routes again [llength $names] nets with violations: [lrange $names 0 9]"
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

write_db $env(RESULTS)/$env(DESIGN_NAME).odb
write_def $env(RESULTS)/$env(DESIGN_NAME).def
write_verilog -remove_cells [concat $fill_cells $antenna_cell] $env(RESULTS)/$env(DESIGN_NAME).v
write_sdc $env(RESULTS)/$env(DESIGN_NAME).sdc

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3
set stage_name eco
source flow/report_paths.tcl
