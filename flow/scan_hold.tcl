# Hold of the scan shift. Functional constraints hold scan_en low, so no earlier repair sees the
# paths from each flop's Q into the next SCD, nor the crossings that shift times as synchronous.

source flow/settings.tcl
set corners {slow fast}
source flow/libraries.tcl

read_db $env(RESULTS)/$env(DESIGN_NAME).odb
if {[info exists env(LAYOUT_HOOK)]} {
  source $env(LAYOUT_HOOK)
}
set clock_tree_built 1
read_sdc $env(SHIFT_SDC_FILE)
source flow/corner_rc.tcl
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
estimate_parasitics -placement

puts [format "scan hold: worst hold slack %.3f ns before repair" [worst_slack -min]]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement
puts [format "scan hold: worst hold slack %.3f ns, worst setup slack %.3f ns" [worst_slack -min] [worst_slack -max]]

write_db $env(RESULTS)/$env(DESIGN_NAME).odb
write_def $env(RESULTS)/$env(DESIGN_NAME).def
