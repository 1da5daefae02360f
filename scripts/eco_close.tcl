# ECO 1, third session: the spliced layout filled, checked by the router and written out, with
# timing on sign-off's extraction at both corners

source flow/settings.tcl
set corners {slow fast}
source flow/libraries.tcl
source flow/signoff_rc.tcl

set results $env(RESULTS)
read_def $results/spliced.def
if {[info exists env(LAYOUT_HOOK)]} {
  source $env(LAYOUT_HOOK)
}
set clock_tree_built 1
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Fill where the patch left gaps. A DEF carries no global connections, so the supply pins' rules of
# the power grid are given again for the new fill.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
filler_placement $fill_cells
global_connect
check_placement

# The router's own check of the whole layout, and antennas
detailed_route -check_only -output_drc $results/drc.rpt
set violations 0
if {[file exists $results/drc.rpt]} {
  set channel [open $results/drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "eco1: router check: $violations violations"
check_antennas -report_file $results/antenna.rpt
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL" && ![$net isSpecial]} {
    incr unrouted
  }
}
puts "eco1: $unrouted unrouted nets"

# The timing netlist keeps the antenna diodes, so that it loads each net as the layout does.
write_db $results/$env(DESIGN_NAME).odb
write_def $results/$env(DESIGN_NAME).def
write_verilog -remove_cells $fill_cells $results/$env(DESIGN_NAME).v
write_sdc $results/$env(DESIGN_NAME).sdc
read_extracted final $results/$env(DESIGN_NAME).def
foreach corner $corners {
  puts [format "eco1: func %s setup %.3f ns, hold %.3f ns" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
