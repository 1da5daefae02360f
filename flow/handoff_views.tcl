# Hand-off views of the final layout: LEF abstract and netlist with supply pins
# (the parasitics come from flow/handoff_extract.tcl)

source flow/settings.tcl
source flow/libraries.tcl

read_db $env(LAYOUT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set top $env(DESIGN_NAME)
set out $env(HANDOFF)
set scratch $env(HANDOFF_LOG)

proc number {value} {
  regsub {\.?0+$} [format %.3f $value] ""
}

# Ports, for the read-back of the abstract and the Liberty views
set channel [open $scratch/ports.txt w]
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  puts $channel "[$bterm getName] [$bterm getIoType] [$bterm getSigType]"
}
close $channel
puts "handoff: [llength [$block getBTerms]] ports"

# Abstract
# Every layer up to TopMetal1 is closed over the whole die, except the keep-out below TopMetal1,
# which the chip's monitor and its wires use. The abstract writer knows nothing of the keep-out,
# so its rectangles are cut around it here.
write_abstract_lef -bloat_occupied_layers $scratch/$top.lef.raw

set top_level [[$tech findLayer TopMetal1] getNumber]
set open_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getNumber] < $top_level} {
    lappend open_layers [$layer getName]
  }
}

proc cut_out {rect box} {
  lassign $rect x1 y1 x2 y2
  lassign $box bx1 by1 bx2 by2
  if {$x2 <= $bx1 || $x1 >= $bx2 || $y2 <= $by1 || $y1 >= $by2} {
    return [list $rect]
  }
  set pieces {}
  if {$y1 < $by1} {
    lappend pieces [list $x1 $y1 $x2 $by1]
  }
  if {$y2 > $by2} {
    lappend pieces [list $x1 $by2 $x2 $y2]
  }
  set low [expr {max($y1, $by1)}]
  set high [expr {min($y2, $by2)}]
  if {$x1 < $bx1} {
    lappend pieces [list $x1 $low $bx1 $high]
  }
  if {$x2 > $bx2} {
    lappend pieces [list $bx2 $low $x2 $high]
  }
  return $pieces
}

set channel [open $scratch/$top.lef.raw]
set lines [split [read $channel] "\n"]
close $channel
set edited {}
set in_obstruction 0
set layer ""
set cuts 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
  } elseif {$in_obstruction && $layer in $open_layers &&
            [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x1 y1 x2 y2]} {
    set pieces [cut_out [list $x1 $y1 $x2 $y2] $keepout]
    if {[llength $pieces] != 1 || [lindex $pieces 0] ne [list $x1 $y1 $x2 $y2]} {
      incr cuts
    }
    foreach piece $pieces {
      lappend edited "${indent}RECT  [join [lmap value $piece {number $value}] { }] ;"
    }
    continue
  } elseif {$in_obstruction && [string match *RECT* $line]} {
    if {$layer in $open_layers} {
      error "handoff: unread obstruction line '$line'"
    }
  }
  lappend edited $line
}
if {$cuts == 0} {
  error "handoff: no obstruction of the abstract crosses the keep-out {$keepout}"
}
set channel [open $out/$top.lef w]
puts -nonewline $channel [join $edited "\n"]
close $channel
puts "handoff: abstract with $cuts obstructions cut around the keep-out on [join $open_layers {, }]"

# Netlist with supply pins. Fill cells hold no device and are left out; the antenna diodes stay,
# because they are devices of the layout.
write_verilog -include_pwr_gnd -remove_cells $fill_cells $out/${top}_pg.v

