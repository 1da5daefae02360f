# Routing of kse

source flow/settings.tcl
set corners {slow fast}
source flow/libraries.tcl

read_db $env(CLOCK_TREE)
if {[info exists env(LAYOUT_HOOK)]} {
  source $env(LAYOUT_HOOK)
}
set clock_tree_built 1
read_sdc $env(SDC_FILE)
source flow/corner_rc.tcl
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Antenna diodes at the SRAMs. Their LEF has no antenna values, so a long net into an SRAM input,
# or from an SRAM output into a gate, passes the router's check and still breaks the rule in the
# layout. Each such input and gate gets a diode beside it.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
proc add_diode {net x y} {
  set diode [odb::dbInst_create $::block $::diode_master sram_antenna_$::diodes]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr ::diodes
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $net [$box xMin] [$box yMin]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {[$load isInputSignal] && ![[$gate getMaster] isBlock]} {
          add_diode $net [[$gate getBBox] xMin] [[$gate getBBox] yMin]
        }
      }
    }
  }
}
puts "route: $diodes antenna diodes at SRAM pins"
global_connect
detailed_placement
check_placement

# Global route. The router writes its congestion report only where gcell edges overflow.
source $platform/fastroute.tcl
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_report $env(RESULTS)/congestion.rpt
file delete -force $congestion_report
global_route -congestion_report_file $congestion_report -congestion_iterations $route_iterations -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# No timing repair on global routes. Their estimates read about 0.6 ns of setup below the
# extraction, so a repair there mended misses that routing does not make, and the incremental
# route behind it left one to three gcell edges over (layouts 12 to 15). The closing repairs work
# on the extraction instead.

repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement

# Overflow left to detailed routing, as gcell edges in the router's last congestion report
set overflow_edges 0
if {[file exists $congestion_report]} {
  set channel [open $congestion_report]
  set overflow_edges [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
set channel [open $env(RESULTS)/overflow.txt w]
puts $channel $overflow_edges
close $channel
puts "route: global routing overflow on $overflow_edges gcell edges"

# Fill before detailed routing, so the router sees the fill cells' pins and rails
filler_placement $fill_cells
global_connect

detailed_route -output_drc $env(RESULTS)/drc.rpt -verbose 1
check_antennas -report_file $env(RESULTS)/antenna.rpt

write_db $env(RESULTS)/$env(DESIGN_NAME).odb
write_def $env(RESULTS)/$env(DESIGN_NAME).def
