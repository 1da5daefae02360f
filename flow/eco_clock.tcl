# SRAM clock trim on the routed layout, the first session of the closing repairs

source flow/settings.tcl
set corners {slow fast}
source flow/libraries.tcl
source flow/signoff_rc.tcl

read_db $env(ROUTED)
if {[info exists env(LAYOUT_HOOK)]} {
  source $env(LAYOUT_HOOK)
}
set clock_tree_built 1
read_sdc $env(SDC_FILE)
source flow/corner_rc.tcl
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

proc report_stage {when} {
  puts [format "eco: %s: setup %.3f ns (tns %.3f), hold %.3f ns, slew %d, capacitance %d, fanout %d" $when \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

read_extracted clock_routed
report_stage "routed"

# Routing moves each SRAM group's clock by up to a tenth of a nanosecond, so the offset is trimmed
# here on extracted wires. A buffer that a trial removes takes its nets' parasitics with it, so the
# timing repairs follow in a session of their own.
source flow/sram_clock.tcl
proc report_sram_clock {} {
  set means [register_means]
  dict for {net pins} [sram_clock_groups] {
    puts [format "eco: SRAM clock offset %.3f ns slow, %.3f ns fast at %s" {*}[sram_offsets $pins $means] [join $pins]]
  }
}
report_sram_clock
if {[least_margin [sram_clock_groups] [register_means]] < $sram_clock_margin} {
  remove_fillers
  global_route -start_incremental
  puts [format "eco: SRAM clock margin %.3f ns after trimming" [trim_sram_clock]]
  report_sram_clock
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $env(RESULTS)/drc.rpt -verbose 1
  filler_placement $fill_cells
  global_connect
}

write_db $env(RESULTS)/$env(DESIGN_NAME)_clock.odb
