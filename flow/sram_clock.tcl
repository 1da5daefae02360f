# SRAM clock offset: how far the SRAM clock pins lead the mean register arrival of clk, at the
# slow and the fast corner, and how it is trimmed

# Midway between early and late arrival of a rising clk edge at a pin
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no arrival of clk at $pin"
  }
  expr {($early + $late) / 2}
}

proc register_means {} {
  lmap corner {slow fast} {mean_clock_arrival clk $corner}
}

# {slow fast} offsets of the mean of some SRAM clock pins, given the register means
proc sram_offsets {pins means} {
  lmap corner {slow fast} mean $means {
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [clock_arrival $pin $corner]}]
    }
    expr {$mean - $total / [llength $pins]}
  }
}

# Margin to the nearer bound, negative once one is broken
proc sram_margin {offsets} {
  lassign $offsets slow fast
  expr {min($::sram_clock_slow_max - $slow, $fast - $::sram_clock_fast_min)}
}

# SRAM clock pins by the net that drives them
proc sram_clock_groups {} {
  set groups {}
  foreach pin [get_pins -hierarchical *u_macro/A_CLK] {
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
  }
  return $groups
}

proc group_margins {groups means} {
  lmap {net pins} $groups {sram_margin [sram_offsets $pins $means]}
}

# Tries each size on a clock cell and keeps the one for which score gives the most
proc best_size {cell score} {
  set best [get_property [get_cells $cell] ref_name]
  set best_score [uplevel 1 $score]
  foreach master $::clock_delay_sizes {
    replace_cell $cell $master
    set trial [uplevel 1 $score]
    if {$trial > $best_score} {
      set best $master
      set best_score $trial
    }
  }
  replace_cell $cell $best
  return $best_score
}

proc least_margin {groups means} {
  tcl::mathfunc::min {*}[group_margins $groups $means]
}

# A buffer beside the driver of a net, so that the new net is short and every extracted wire keeps
# its parasitics
proc buffer_after {net pins name} {
  set block [ord::get_db_block]
  set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
  if {[llength $driver]} {
    set box [[sta::sta_to_db_inst [get_property $driver instance]] getBBox]
  } else {
    set box [[lindex [[$block findBTerm $net] getBPins] 0] getBBox]
  }
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $::clock_delay_cell -load_pins [get_pins $pins] -location \
    [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] -buffer_name $name -net_name $name
}

# Each group tries a buffer of its own after its driver, kept in the size that gains the group the
# most margin, or not at all. Returns the buffers kept.
proc compensate_groups {means} {
  set kept {}
  dict for {net pins} [sram_clock_groups] {
    set group {sram_margin [sram_offsets $pins $means]}
    set before [eval $group]
    set delay [get_full_name [buffer_after $net $pins sram_clock_trim]]
    if {[best_size $delay $group] <= $before} {
      remove_buffers $delay
    } else {
      lappend kept $delay
    }
  }
  return $kept
}

# Trim on extracted wires, in rounds. A delay after the clock pin moves every group's offset at
# both corners, and the groups differ in how their offset splits between the corners, so each
# round tries a register delay of every size, each with the groups then delayed one by one as far
# as that gains them margin, and keeps the best trial if it gains margin over all groups. A round
# without one tries the group delays alone, and the rounds end when nothing gains.
proc trim_sram_clock {} {
  unset_dont_touch [get_cells -quiet {register_clock_* sram_clock_*}]
  set least {least_margin [sram_clock_groups] [register_means]}
  for {set round 0} {$round < 2} {incr round} {
    set before [eval $least]
    set delay [get_full_name [buffer_after clk [register_tree_inputs] register_clock_trim]]
    set best_master ""
    set best $before
    foreach master $::clock_delay_sizes {
      replace_cell $delay $master
      set trial [compensate_groups [register_means]]
      set margin [eval $least]
      if {$margin > $best} {
        set best $margin
        set best_master $master
      }
      if {[llength $trial]} {
        remove_buffers {*}$trial
      }
    }
    if {$best_master ne ""} {
      replace_cell $delay $best_master
      compensate_groups [register_means]
    } else {
      remove_buffers $delay
      set trial [compensate_groups [register_means]]
      if {[eval $least] <= $before} {
        if {[llength $trial]} {
          remove_buffers {*}$trial
        }
        break
      }
    }
    puts [format "eco: SRAM clock trim round %d, least margin %.3f ns" [expr {$round + 1}] [eval $least]]
  }

  # A whole buffer moves the slow offset by 0.08 ns or more, where the window leaves a few
  # picoseconds. The fine steps give each delay ahead of the register tree, and then each group's
  # driver, the size that leaves the most margin.
  for {set pass 0} {$pass < 2} {incr pass} {
    set before [eval $least]
    foreach cell [get_cells -quiet register_clock_*] {
      best_size [get_full_name $cell] $least
    }
    set means [register_means]
    dict for {net pins} [sram_clock_groups] {
      set driver [get_property [get_pins -of_objects [get_nets $net] -filter "direction == output"] instance]
      if {[llength [get_pins -of_objects [get_nets $net] -filter "direction == input"]] == [llength $pins]} {
        best_size [get_full_name $driver] {sram_margin [sram_offsets $pins $means]}
      }
    }
    set margin [eval $least]
    puts [format "eco: SRAM clock fine pass %d, least margin %.3f ns" [expr {$pass + 1}] $margin]
    if {$margin <= $before + 0.001} break
  }
  set_dont_touch [get_cells -quiet {register_clock_* sram_clock_*}]
  return [eval $least]
}

# The loads of the clock pin other than the SRAM branch: the start of the register delay chain
proc register_tree_inputs {} {
  lmap pin [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
    expr {[string match sram_clock_tap/* [get_full_name $pin]] ? [continue] : [get_full_name $pin]}
  }
}
