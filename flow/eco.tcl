# Closing repairs on the routed layout

source flow/settings.tcl
set corners {slow fast}
source flow/libraries.tcl

read_db $env(ROUTED)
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

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage "routed"

# Routing moves each SRAM group's clock by up to a tenth of a nanosecond, so the offset is trimmed
# here, on extracted wires, by the sizes of the clock cells.
source flow/sram_clock.tcl
proc report_sram_clock {} {
  set means [register_means]
  dict for {net pins} [sram_clock_groups] {
    puts [format "eco: SRAM clock offset %.3f ns slow, %.3f ns fast at %s" {*}[sram_offsets $pins $means] [join $pins]]
  }
}

# One round of repair, only where something fails. Touched nets are routed again and the rest keep
# their wires. The figures after it come from a second extraction in this session, which can lag
# the wires; check-clocks and route judge the written layout afresh.
report_sram_clock
set trim [expr {[least_margin [sram_clock_groups] [register_means]] < 0}]
if {$trim || [worst_slack -max] < 0 || [worst_slack -min] < $eco_hold_margin || [sta::max_slew_violation_count] > 0 ||
    [sta::max_capacitance_violation_count] > 0} {
  remove_fillers
  global_route -start_incremental
  if {$trim} {
    puts [format "eco: SRAM clock margin %.3f ns after trimming" [trim_sram_clock 1]]
  }
  if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
    repair_design
  }
  if {[worst_slack -max] < 0} {
    repair_timing -setup
  }
  if {[worst_slack -min] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $env(RESULTS)/drc.rpt -verbose 1
  filler_placement $fill_cells
  global_connect
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  report_stage "repaired"
  report_sram_clock
} else {
  detailed_route -check_only -output_drc $env(RESULTS)/drc.rpt
}

write_db $env(RESULTS)/$env(DESIGN_NAME).odb
write_def $env(RESULTS)/$env(DESIGN_NAME).def
write_verilog -remove_cells [concat $fill_cells $antenna_cell] $env(RESULTS)/$env(DESIGN_NAME).v
write_sdc $env(RESULTS)/$env(DESIGN_NAME).sdc

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3
set stage_name eco
source flow/report_paths.tcl
