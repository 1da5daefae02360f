# Placement of kse

source flow/settings.tcl
source flow/libraries.tcl
source flow/scan.tcl

read_db $env(FLOORPLAN)
read_sdc $env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# Until the tree exists the SRAM clocks are timed as early as their branch will make them, so that
# repair leaves the read paths alone and gives paths into the SRAM pins their shorter budget.
set_clock_latency [expr {-$sram_clock_advance}] [get_pins *u_macro/A_CLK]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan chains from a first placement by wire length alone
global_placement -density $place_density
stitch_scan_chains $scan_chains

# Lane regions
proc lane_of {inst} {
  if {[regexp {^g_lane\[(\d+)\]\.u_lane\.} [plain_name $inst] -> lane]} {
    return $lane
  }
  return -1
}

set lanes {}
set lane_area 0
foreach inst [$block getInsts] {
  set lane [lane_of $inst]
  if {$lane >= 0} {
    dict lappend lanes $lane $inst
    set lane_area [expr {$lane_area + [[$inst getMaster] getArea]}]
  }
}

# The band sits between the window rows around the core's centre, as wide as the lanes need.
set core [$block getCoreArea]
set band_south [$core yMin]
set band_north [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMax] < [$core xCenter] - [$core dx] / 10 || [$box xMin] > [$core xCenter] + [$core dx] / 10} continue
  if {[$box yMin] == [$core yMin]} {
    set band_south [expr {max($band_south, [$box yMax])}]
  } else {
    set band_north [expr {min($band_north, [$box yMin])}]
  }
}
set band_width [expr {$lane_area * $cell_growth / $lane_density / ($band_north - $band_south)}]
set band_west [expr {round([$core xCenter] - $band_width / 2)}]
set band_east [expr {round([$core xCenter] + $band_width / 2)}]

set count [dict size $lanes]
if {$count == 0} {
  puts "place: no lane instances, so no lane regions"
}
set lane 0
foreach index [lsort -integer [dict keys $lanes]] {
  set x1 [expr {$band_west + ($band_east - $band_west) * $lane / $count}]
  set x2 [expr {$band_west + ($band_east - $band_west) * ($lane + 1) / $count}]
  set region [odb::dbRegion_create $block "lane_$index"]
  odb::dbBox_create $region $x1 $band_south $x2 $band_north
  set group [odb::dbGroup_create $region "lane_$index"]
  foreach inst [dict get $lanes $index] {
    $group addInst $inst
  }
  incr lane
}
puts [format "place: %d lane regions between x %.1f and %.1f um, y %.1f and %.1f um" $count \
  [expr {$band_west / double($dbu)}] [expr {$band_east / double($dbu)}] [expr {$band_south / double($dbu)}] [expr {$band_north / double($dbu)}]]

# Timing-driven placement from scratch, with the chains in place
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
# scan_en and test_mode are held by case analysis here, but still need buffer trees for scan.
repair_design -case_ports
detailed_placement
estimate_parasitics -placement
repair_timing -setup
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
