# Read-back of the hand-off abstract in a session of its own

source flow/settings.tcl
set platform $env(PLATFORM_DIR)

set failures 0
proc verdict {rule ok detail} {
  puts [format "%-5s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $rule $detail]
  if {!$ok} {
    incr ::failures
  }
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $env(LEF_FILE)
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $env(DESIGN_NAME)]
if {$master eq "NULL"} {
  verdict macro 0 "no macro $env(DESIGN_NAME) in $env(LEF_FILE)"
  puts "ABSTRACT CHECK FAIL"
  exit 1
}
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
verdict macro [expr {[$master getType] eq "BLOCK" && $width > 0 && $height > 0}] \
  [format "%s, class %s, %.2f x %.2f um" [$master getName] [$master getType] $width $height]

proc microns {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($::dbu)}}
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {max(0.0, min($ax2, $bx2) - max($ax1, $bx1)) * max(0.0, min($ay2, $by2) - max($ay1, $by1))}
}

# Pins
set expected {}
set channel [open $env(PORTS)]
foreach line [split [read $channel] "\n"] {
  if {[llength $line] == 3} {
    dict set expected {*}$line
  }
}
close $channel
set missing {}
set misplaced {}
set sides {}
dict for {name info} $expected {
  set io [lindex $info 0]
  set term [$master findMTerm $name]
  if {$term eq "NULL" || [$term getIoType] ne $io} {
    lappend missing $name
    continue
  }
  set boxes {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      lappend boxes [list [[$box getTechLayer] getName] {*}[microns $box]]
    }
  }
  if {[llength $boxes] == 0} {
    lappend missing $name
    continue
  }
  set supply [expr {[$term getSigType] in {POWER GROUND}}]
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    if {$supply} {
      if {$layer ne "TopMetal1"} {
        lappend misplaced "$name on $layer"
      }
      continue
    }
    if {[overlap [lrange $box 1 end] $keepout] > 0} {
      lappend misplaced "$name in the keep-out"
    }
    if {$x1 <= 0.001} {
      set side west
    } elseif {$x2 >= $width - 0.001} {
      set side east
    } elseif {$y1 <= 0.001} {
      set side south
    } elseif {$y2 >= $height - 0.001} {
      set side north
    } else {
      lappend misplaced "$name inside the outline"
      continue
    }
    dict incr sides "$side $layer"
  }
}
set extra {}
foreach term [$master getMTerms] {
  if {![dict exists $expected [$term getName]]} {
    lappend extra [$term getName]
  }
}
verdict pins [expr {[llength $missing] == 0 && [llength $extra] == 0}] \
  "[dict size $expected] ports, [llength $missing] without a pin [lrange $missing 0 4], [llength $extra] pins of no port [lrange $extra 0 4]"
verdict pin_places [expr {[llength $misplaced] == 0}] "[llength $misplaced] misplaced [lrange $misplaced 0 4]"
dict for {side count} $sides {
  puts "      pins       $side: $count"
}

# Obstructions
proc area_of {areas layer} {
  expr {[dict exists $areas $layer] ? [dict get $areas $layer] : 0.0}
}

set top_level [[$tech findLayer TopMetal1] getNumber]
set areas {}
set in_keepout {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  set rect [microns $box]
  dict set areas [$layer getName] [expr {[area_of $areas [$layer getName]] + [overlap $rect $rect]}]
  if {[$layer getNumber] < $top_level && [overlap $rect $keepout] > 0} {
    lappend in_keepout "[$layer getName] $rect"
  }
}
verdict keepout [expr {[llength $in_keepout] == 0}] \
  "[llength $in_keepout] obstructions below TopMetal1 in {$keepout} [lrange $in_keepout 0 2]"
set die [expr {$width * $height}]
set open [overlap $keepout [list 0 0 $width $height]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set wanted [expr {$layer eq "TopMetal1" ? $die : $die - $open}]
  set found [area_of $areas $layer]
  verdict closed_$layer [expr {abs($found - $wanted) <= 1e-6 * $die}] [format "%.0f of %.0f um2 blocked" $found $wanted]
}
if {[dict exists $areas TopMetal2]} {
  verdict topmetal2 0 "the chip's layer is blocked"
}

if {$failures} {
  puts "ABSTRACT CHECK FAIL ($failures rules)"
  exit 1
}
puts "ABSTRACT CHECK PASS"
