# Placement of kse

source flow/settings.tcl
source flow/libraries.tcl
source flow/scan.tcl

read_db $env(FLOORPLAN)
if {[info exists env(LAYOUT_HOOK)]} {
  source $env(LAYOUT_HOOK)
}
read_sdc $env(SDC_FILE)
source flow/corner_rc.tcl
set_dont_use $dont_use_cells

# Until the tree exists the SRAM clocks are timed as early as their branch will make them, so that
# repair leaves the read paths alone and gives paths into the SRAM pins their shorter budget.
set_clock_latency [expr {-$sram_clock_advance}] [get_pins *u_macro/A_CLK]

# Scan chains from a first placement by wire length alone
global_placement -density $place_density
stitch_scan_chains $scan_chains
source flow/reset_tree.tcl

# Timing-driven placement from scratch, with the chains in place
global_placement -timing_driven -density $place_density {*}$place_options
# Every port that switches gets a buffer of its own. buffer_ports leaves out scan_en and test_mode,
# which case analysis holds here; repair gives them buffer trees for scan.
buffer_ports
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement

write_db $env(RESULTS)/$env(DESIGN_NAME).odb
write_def $env(RESULTS)/$env(DESIGN_NAME).def

# Timing at the slow corner
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3
source flow/report_paths.tcl
