# Buffer trees for the asynchronous resets
#
# Repair builds the distribution of a reset as it builds any net of high fanout, and in layout-7 that
# gave the core reset a serial chain of 22 buffers ahead of u_sched, the first path to fail when the
# clock tree's insertion moves. Here each reset net gets a tree by recursive bisection of its loads:
# groups of at most reset_tree_fanout pins, each driven by a buffer at the group's centre, level by
# level up to the driver. The buffers are kept from later repairs, which may still add repeaters on
# the tree's long nets.

proc pin_location {pin} {
  set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Groups of at most size pins, split at the median of the wider spread
proc split_pins {located size} {
  if {[llength $located] <= $size} {
    return [list $located]
  }
  set xs [lmap item $located {lindex $item 1 0}]
  set ys [lmap item $located {lindex $item 1 1}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 0 : 1}]
  set sorted [lsort -real -index [list 1 $axis] $located]
  set groups [expr {int(ceil([llength $located] / double($size)))}]
  set first [expr {$size * int(ceil($groups / 2.0))}]
  concat [split_pins [lrange $sorted 0 $first-1] $size] [split_pins [lrange $sorted $first end] $size]
}

proc build_reset_tree {net_name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pins [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]
  set level 0
  set buffers {}
  while {[llength $pins] > $::reset_tree_fanout} {
    incr level
    set cell [lindex $::reset_tree_cells [expr {min($level, [llength $::reset_tree_cells]) - 1}]]
    set located [lmap pin $pins {list $pin [pin_location $pin]}]
    set inputs {}
    foreach group [split_pins $located $::reset_tree_fanout] {
      set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1 0}]] / [llength $group] / $dbu}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1 1}]] / [llength $group] / $dbu}]
      set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap item $group {lindex $item 0}] \
        -location [list $x $y] -buffer_name reset_tree -net_name reset_tree]
      lappend buffers $buffer
      lappend inputs {*}[get_pins -of_objects $buffer -filter "direction == input"]
    }
    set pins $inputs
  }
  if {[llength $buffers]} {
    set_dont_touch $buffers
  }
  puts [format "reset tree: %s, %d buffers on %d levels" $net_name [llength $buffers] $level]
}

# Nets into more asynchronous set or reset pins than one buffer may drive. Flops without a reset
# have their pin tied high, and those ties are left to repair.
set tie_cells [list [lindex $tie_high 0] [lindex $tie_low 0]]
set reset_nets {}
foreach net [[ord::get_db_block] getNets] {
  set reset_pins 0
  set tied 0
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $tie_cells} {
      set tied 1
    } elseif {$pin in {RESET_B SET_B}} {
      incr reset_pins
    }
  }
  if {$tied || [llength [$net getBTerms]]} continue
  if {$reset_pins > $reset_tree_fanout} {
    lappend reset_nets [$net getName]
  }
}
foreach name $reset_nets {
  build_reset_tree $name
}
