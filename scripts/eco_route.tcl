# ECO 1, second session: the touched nets routed while every other net is held. The router
# otherwise moves neighbours and clock trunks, and wires marked FIXED do not stop it, so each held
# net becomes a special net whose shapes are special wires. Only the touched nets' wiring is taken
# from this session (scripts/eco_splice.py).

source flow/settings.tcl
source flow/libraries.tcl

set results $env(RESULTS)
# A DEF, since converting the wiring of a database read from .odb crashed the router's set-up
read_def $results/placed.def
set block [ord::get_db_block]

set channel [open $results/touched.txt]
set touched [dict create]
foreach name [split [string trim [read $channel]] "\n"] {
  dict set touched $name 1
}
close $channel

# Nets whose wires on the lower layers cross a new cell would shut in its pins: they are routed
# again too, and counted with the touched ones. Clock nets are held even so.
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set channel [open $results/cells.txt]
set boxes {}
set margin [expr {int(0.3 * [$block getDbUnitsPerMicron])}]
foreach line [split [string trim [read $channel]] "\n"] {
  lassign $line kind name
  if {$kind ne "added"} continue
  set box [[$block findInst $name] getBBox]
  lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
close $channel
set low_layers {Metal1 Metal2}
set released {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  if {[$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]] || [string match sram_clock* [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $walker begin $wire
  set crossing 0
  while {!$crossing && [$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layer [expr {$via ne "NULL" ? [[$via getBottomLayer] getName] : [[[$shape getVia] getBottomLayer] getName]}]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer ni $low_layers} continue
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
        set crossing 1
        break
      }
    }
  }
  if {$crossing} {
    lappend released [$net getName]
    dict set touched [$net getName] 1
    odb::dbWire_destroy $wire
  }
}
puts "eco1: [llength $released] nets cross the new cells and are routed again: $released"
set channel [open $results/rerouted.txt w]
puts $channel [join [lsort [dict keys $touched]] "\n"]
close $channel

# Held nets: every routed signal or clock net that is not routed again
set held 0
set held_shapes 0
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      if {[$shape getTechVia] ne "NULL"} {
        odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getVia] $x $y NONE
      }
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held_nets $net
  incr held
}
puts "eco1: $held nets held as $held_shapes special shapes, [dict size $touched] to route"

# Routing with the settings of 1.1's route stage
source $platform/fastroute.tcl
set congestion_report $results/congestion.rpt
file delete -force $congestion_report
global_route -congestion_report_file $congestion_report -congestion_iterations $route_iterations -verbose
set overflow_edges 0
if {[file exists $congestion_report]} {
  set channel [open $congestion_report]
  set overflow_edges [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
set channel [open $results/overflow.txt w]
puts $channel $overflow_edges
close $channel
puts "eco1: global routing overflow on $overflow_edges gcell edges"
detailed_route -output_drc $results/route_drc.rpt -verbose 1
set violations 0
if {[file exists $results/route_drc.rpt]} {
  set channel [open $results/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "eco1: detailed routing of the touched nets left $violations violations"
# The held nets' special wires hold shapes that DEF cannot write as such; only the routed nets are
# written.
foreach net $held_nets {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}
write_def $results/routed_touched.def
