# Liberty view of the final layout at one corner, with only that corner's libraries loaded

source flow/settings.tcl
set corner $env(CORNER)
if {$corner ni {slow fast}} {
  error "handoff: no corner '$corner'"
}
set corners [list $corner]
source flow/libraries.tcl

read_db $env(LAYOUT_DB)

# Parasitics of the corner
read_spef $env(SPEF_FILE)
with_output_to_variable text {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $text -> missing] || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "handoff: cannot read the annotation report:\n$text"
}
if {$missing > 0 || $partial > 0} {
  error "handoff: $missing drivers without parasitics and $partial in part, of [file tail $env(SPEF_FILE)]"
}
puts "handoff: every driver annotated from [file tail $env(SPEF_FILE)]"

read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]
puts [format "handoff: %s setup %.3f ns, hold %.3f ns" $corner [worst_slack -max] [worst_slack -min]]

write_timing_model -library_name $env(DESIGN_NAME)_$corner -cell_name $env(DESIGN_NAME) $env(OUTPUT).part
file rename -force $env(OUTPUT).part $env(OUTPUT)
