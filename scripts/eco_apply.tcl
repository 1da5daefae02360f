# ECO 1, first session: the patch's cells and connections on release 1.1's final database, the new
# cells placed, and every touched net's wiring removed

source flow/settings.tcl
set corners {slow fast}
source flow/libraries.tcl

read_db $env(ECO_START)
if {[info exists env(LAYOUT_HOOK)]} {
  source $env(LAYOUT_HOOK)
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set results $env(RESULTS)

source $env(PATCH)

# Start state, for the record
set start_cells [llength [$block getInsts]]
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && $net ne ""} {
    dict set ::touched [$net getName] 1
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [center [$iterm getInst]]
    }
  }
  set places [lmap iterm [$net getITerms] {center [$iterm getInst]}]
  if {[llength $places] == 0} {
    return {0 0}
  }
  return [lindex $places 0]
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Where the patch sits: the registers of kse_regs that it changes
set anchors {}
foreach target [dict get $patch targets] {
  set inst [$block findInst [dict get $target instance]]
  if {$inst eq "NULL"} {
    error "eco1: no instance [dict get $target instance] in the start database"
  }
  lappend anchors [center $inst]
}
set anchor_x [expr {[tcl::mathop::+ {*}[lmap place $anchors {lindex $place 0}]] / [llength $anchors]}]
set anchor_y [expr {[tcl::mathop::+ {*}[lmap place $anchors {lindex $place 1}]] / [llength $anchors]}]
set anchor [list $anchor_x $anchor_y]
puts [format "eco1: patch centred at %.1f %.1f um" [expr {$anchor_x / double($dbu)}] [expr {$anchor_y / double($dbu)}]]

# Nets of the new netlist: the routed database's own where the function exists, the one whose
# driver lies nearest the patch among equals, else a new net
set net_map [dict create]
proc map_net {name} {
  if {[dict exists $::net_map $name]} {
    return [dict get $::net_map $name]
  }
  if {[dict exists $::patch reused $name]} {
    set best ""
    set best_distance 0
    foreach candidate [dict get $::patch reused $name] {
      set net [$::block findNet $candidate]
      if {$net eq "NULL"} {
        error "eco1: reused net $candidate is not in the start database"
      }
      # A net with room for more loads goes first.
      set length [distance [driver_place $net] $::anchor]
      if {[load_count $net] >= $::clock_fanout} {
        incr length 1000000000
      }
      if {$best eq "" || $length < $best_distance} {
        set best $net
        set best_distance $length
      }
    }
    dict set ::net_map $name $best
    return $best
  }
  # Brackets are escaped as in the names that synthesis gave, or the netlist writer takes them for a bus.
  set net [odb::dbNet_create $::block [string map {[ \\[ ] \\]} "eco1_net_$name"]]
  if {$net eq "NULL"} {
    error "eco1: cannot create net eco1_net_$name"
  }
  dict set ::net_map $name $net
  return $net
}

# Copied gates
set added {}
foreach gate [dict get $patch gates] {
  set master [$db findMaster [dict get $gate cell]]
  set inst [odb::dbInst_create $block $master "eco1_[dict get $gate name]"]
  lappend added $inst
  dict for {pin name} [dict get $gate pins] {
    set net [map_net $name]
    [$inst findITerm $pin] connect $net
    touch $net
  }
}

# New registers as scan flops. The reset comes from the nearest leaf of the reset tree with room
# for another load, the clock from the nearest leaf of the clock tree likewise.
set scan_master [$db findMaster sg13g2_sdfrbpq_1]
set registers {}
foreach register [dict get $patch registers] {
  if {[dict get $register cell] ni {sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}} {
    error "eco1: register [dict get $register name] is a [dict get $register cell], which has no scan twin here"
  }
  set inst [odb::dbInst_create $block $scan_master [string map {[ \\[ ] \\]} [dict get $register name]]]
  lappend added $inst
  lappend registers $inst
  dict for {pin name} [dict get $register pins] {
    if {$pin in {CLK RESET_B}} {
      continue
    }
    set net [map_net $name]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  dict set reset_names [$inst getName] [dict get $register pins RESET_B]
}

# Changed registers take their new data input; the old cone is swept below
set replaced_nets {}
foreach target [dict get $patch targets] {
  set inst [$block findInst [dict get $target instance]]
  set iterm [$inst findITerm [dict get $target pin]]
  set old [$iterm getNet]
  $iterm disconnect
  lappend replaced_nets $old
  touch $old
  set net [map_net [dict get $target net]]
  $iterm connect $net
  touch $net
}

# Initial places: the mean of each new cell's placed neighbours, repeated so that cells joined only
# to new cells follow them
foreach inst $added {
  dict set place $inst $anchor
}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[load_count $net] > 12} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[lsearch -exact $added $neighbour] >= 0} {
          set where [dict get $place $neighbour]
        } else {
          set where [center $neighbour]
        }
        lappend xs [lindex $where 0]
        lappend ys [lindex $where 1]
      }
    }
    if {[llength $xs] > 0} {
      dict set place $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}

# Clock and reset of the new registers, from leaves near their places
proc sink_nets {pin pattern} {
  set nets [dict create]
  foreach inst [$::block getInsts] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match $pattern [$net getName]]} {
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}
proc nearest_with_room {nets where limit} {
  set best ""
  foreach net $nets {
    if {[load_count $net] >= $limit} continue
    set length [distance [driver_place $net] $where]
    if {$best eq "" || $length < $best_distance} {
      set best $net
      set best_distance $length
    }
  }
  return $best
}
# The new registers get a leaf of their own: a copy of the nearest leaf buffer of the core clock,
# at the same depth of the tree and fed by the same parent net, so that they are clocked as the
# registers round them. Existing leaves near kse_regs are full, and the free ones nearest lay 270 to
# 600 um away or a level higher (0.4 ns early at the fast corner).
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}
proc clock_depth {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || [input_of [$driver getInst]] eq ""} {
      return $depth
    }
    set net [[input_of [$driver getInst]] getNet]
  }
  return $depth
}
set regs_depths {}
foreach net [sink_nets CLK clknet_leaf_*_clk] {
  foreach iterm [$net getITerms] {
    if {[string match u_regs.* [[$iterm getInst] getName]]} {
      lappend regs_depths [clock_depth $net]
      break
    }
  }
}
set regs_depth [lindex [lsort -integer $regs_depths] [expr {[llength $regs_depths] / 2}]]
set xs [lmap inst $registers {lindex [dict get $place $inst] 0}]
set ys [lmap inst $registers {lindex [dict get $place $inst] 1}]
set enable_nets [sink_nets SCE *]
set registers_centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
set best_leaf ""
foreach net [lsearch -all -inline -not -glob [sink_nets CLK clknet_leaf_*_clk] *ring_clk] {
  if {[clock_depth $net] != $regs_depth} continue
  set buffer [[driver_of $net] getInst]
  set parent [[input_of $buffer] getNet]
  if {[load_count $parent] >= $clock_fanout} continue
  set length [distance [center $buffer] $registers_centre]
  if {$best_leaf eq "" || $length < $best_length} {
    set best_leaf $buffer
    set best_length $length
  }
}
if {$best_leaf eq ""} {
  error "eco1: no leaf buffer of the core clock with room on its parent net"
}
set parent [[input_of $best_leaf] getNet]
set leaf [odb::dbInst_create $block [$best_leaf getMaster] eco1_clock_leaf]
set leaf_net [odb::dbNet_create $block clknet_leaf_eco1_clk]
$leaf_net setSigType CLOCK
foreach iterm [$leaf getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm connect $parent
  } elseif {[$iterm isOutputSignal]} {
    $iterm connect $leaf_net
  }
}
touch $parent
touch $leaf_net
lappend added $leaf
dict set place $leaf $registers_centre
puts [format "eco1: leaf buffer eco1_clock_leaf (%s) copies %s, %.1f um away, on %s, %d levels from the clock port" \
  [[$best_leaf getMaster] getName] [$best_leaf getName] [expr {$best_length / double($dbu)}] [$parent getName] $regs_depth]

foreach inst $registers {
  set where [dict get $place $inst]
  set clock_net $leaf_net
  set reset_leaves [lmap name [dict get $patch reused [dict get $reset_names [$inst getName]]] {$block findNet $name}]
  set reset_net [nearest_with_room $reset_leaves $where $reset_tree_fanout]
  if {$clock_net eq "" || $reset_net eq ""} {
    error "eco1: no clock or reset leaf with room near [$inst getName]"
  }
  [$inst findITerm CLK] connect $clock_net
  [$inst findITerm RESET_B] connect $reset_net
  touch $clock_net
  touch $reset_net
  puts [format "eco1: %s reset by %s, %.1f um away" [$inst getName] [$reset_net getName] \
    [expr {[distance [driver_place $reset_net] $where] / double($dbu)}]]
}

# Scan: the new registers join the chain whose link between two kse_regs flops lies nearest,
# between those two flops, in order of distance along the way
set best_link ""
foreach inst [$block getInsts] {
  if {![string match u_regs.* [$inst getName]]} continue
  set scd [$inst findITerm SCD]
  if {$scd eq "NULL"} continue
  set net [$scd getNet]
  if {$net eq "NULL"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match u_regs.* [$driver getName]] || [$driver findITerm SCD] eq "NULL"} continue
  set length [expr {[distance [center $inst] $anchor] + [distance [center $driver] $anchor]}]
  if {$best_link eq "" || $length < $best_length} {
    set best_link [list $driver $inst]
    set best_length $length
  }
}
lassign $best_link head tail
set order {}
set left $registers
set here [center $head]
while {[llength $left] > 0} {
  set next [lindex [lsort -integer -index 1 [lmap inst $left {list $inst [distance [dict get $place $inst] $here]}]] 0 0]
  lappend order $next
  set here [dict get $place $next]
  set left [lsearch -all -inline -not -exact $left $next]
}
set previous [[$head findITerm Q] getNet]
set tail_scd [$tail findITerm SCD]
touch [$tail_scd getNet]
$tail_scd disconnect
foreach inst $order {
  [$inst findITerm SCD] connect $previous
  touch $previous
  set previous [[$inst findITerm Q] getNet]
  set enable [nearest_with_room $enable_nets [dict get $place $inst] $clock_fanout]
  if {$enable eq ""} {
    set enable [[$tail findITerm SCE] getNet]
  }
  [$inst findITerm SCE] connect $enable
  touch $enable
}
$tail_scd connect $previous
touch $previous
puts "eco1: [llength $order] registers join the chain between [$head getName] and [$tail getName]"

# Sweep: cells whose outputs no longer reach a load are removed, back through their inputs
set removed {}
set queue $replaced_nets
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [load_count $net] > 0 || [llength [$net getBTerms]] > 0} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} continue
  set outputs_free 1
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]] > 0} {
      set outputs_free 0
    }
  }
  if {!$outputs_free} continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
      touch [$iterm getNet]
    }
  }
  lappend removed "[$driver getName] [[$driver getMaster] getName]"
  odb::dbInst_destroy $driver
  if {[llength [$net getITerms]] == 0} {
    dict unset touched [$net getName]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
  }
  lappend queue {*}$inputs
}
# Nets that now drive more loads than the cells' fanout limit hand the new cells' loads to a
# buffer of their own.
set buffer_master [$db findMaster sg13g2_buf_1]
set buffers 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [load_count $net] <= $clock_fanout} continue
  set moved {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $added [$iterm getInst]] >= 0} {
      lappend moved $iterm
    }
  }
  if {[load_count $net] - [llength $moved] + 1 > $clock_fanout || [llength $moved] == 0} {
    error "eco1: $name drives [load_count $net] loads, and moving the patch's [llength $moved] leaves it over $clock_fanout"
  }
  set buffer [odb::dbInst_create $block $buffer_master eco1_fanout_$buffers]
  set output [odb::dbNet_create $block eco1_fanout_net_$buffers]
  incr buffers
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  set xs {}
  set ys {}
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $output
    lassign [dict get $place [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  dict set place $buffer [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  lappend added $buffer
  touch $output
  puts "eco1: [$buffer getName] takes [llength $moved] of the patch's loads off $name, which keeps [load_count $net]"
}

puts "eco1: [llength $added] cells added, [llength $removed] removed"
foreach line $removed {
  puts "eco1: removed $line"
}

# Placement: fill is taken out round each new cell's place, the new cells go there and the
# detailed placer legalises them alone, with every other cell locked
set fill_names [lmap name $fill_cells {$db findMaster $name}]
set fills {}
foreach other [$block getInsts] {
  if {[lsearch -exact $fill_names [$other getMaster]] >= 0} {
    set box [$other getBBox]
    lappend fills [list $other [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set window [expr {int(12.0 * $dbu)}]
set fill_removed 0
foreach inst $added {
  lassign [dict get $place $inst] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
  $inst setPlacementStatus PLACED
  set kept {}
  foreach fill $fills {
    lassign $fill other x0 y0 x1 y1
    if {$x1 > $x - $window && $x0 < $x + $window && $y1 > $y - $window && $y0 < $y + $window} {
      odb::dbInst_destroy $other
      incr fill_removed
    } else {
      lappend kept $fill
    }
  }
  set fills $kept
}
puts "eco1: $fill_removed fill cells taken out round the new cells"
# Clock wires on the lowest layers over a new cell would shut in its pins, and clock nets keep their
# wiring, so the new cells are kept off them by placement blockages while they are legalised.
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set reach [expr {int(400 * $dbu)}]
set margin [expr {int(0.3 * $dbu)}]
set clock_blockages {}
foreach net [$block getNets] {
  if {!([$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]] || [string match sram_clock* [$net getName]])} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layer [expr {$via ne "NULL" ? [[$via getBottomLayer] getName] : [[[$shape getVia] getBottomLayer] getName]}]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer ni {Metal1 Metal2}} continue
    if {abs([$shape xMin] - $anchor_x) > $reach || abs([$shape yMin] - $anchor_y) > $reach} continue
    lappend clock_blockages [odb::dbBlockage_create $block [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
      [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]]
  }
}
puts "eco1: [llength $clock_blockages] placement blockages over clock wires near the patch"

set statuses [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0} continue
  dict set statuses $inst [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] in {PLACED}} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}
foreach blockage $clock_blockages {
  odb::dbBlockage_destroy $blockage
}
check_placement
foreach inst $added {
  lassign [center $inst] x y
  lassign [dict get $place $inst] want_x want_y
  puts [format "eco1: placed %s (%s) at %.2f %.2f um, %.2f um from its aim" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {[distance [list $x $y] [list $want_x $want_y]] / double($dbu)}]]
}

# Touched nets lose their wires; the second session routes them again
set channel [open $results/touched.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $channel $name
}
close $channel
puts "eco1: [dict size $touched] nets touched"
global_connect

set channel [open $results/cells.txt w]
foreach inst $added {
  puts $channel "added [$inst getName] [[$inst getMaster] getName]"
}
foreach line $removed {
  puts $channel "removed $line"
}
close $channel

write_db $results/placed.odb
write_def $results/placed.def
