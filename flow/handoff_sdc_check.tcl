# Worst slacks of one standalone hand-off SDC in the plain static timer, with the hand-off netlist and parasitics
# Inputs (environment): PLATFORM_DIR, DESIGN_NAME, CORNER, NETLIST, SPEF_FILE, SDC_FILE.

# Libraries of the corner, as flow/libraries.tcl picks them
set corner_libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_*_slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_*_fast_1p32V_m55C}
}
set corner $env(CORNER)
if {![dict exists $corner_libraries $corner]} {
  error "handoff: no corner '$corner'"
}
foreach pattern [dict get $corner_libraries $corner] {
  set found [lsort [glob -nocomplain $env(PLATFORM_DIR)/lib/$pattern.lib]]
  if {![llength $found]} {
    error "handoff: no Liberty $pattern.lib in $env(PLATFORM_DIR)/lib"
  }
  foreach lib $found {
    read_liberty $lib
  }
}
puts "handoff: corner [string map {sg13g2_stdcell_ {}} [lindex [dict get $corner_libraries $corner] 0]]"

read_verilog $env(NETLIST)
link_design $env(DESIGN_NAME)

# The netlist has no antenna diodes, so the parasitics name pins that it lacks.
read_spef $env(SPEF_FILE)
with_output_to_variable text {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $text -> missing] || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "handoff: cannot read the annotation report:\n$text"
}
if {$missing > 0 || $partial > 0} {
  error "handoff: $missing drivers without parasitics and $partial in part"
}

read_sdc $env(SDC_FILE)

# Analysis as at sign-off
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

puts [format "handoff: setup %.6f hold %.6f" [worst_slack -max] [worst_slack -min]]
