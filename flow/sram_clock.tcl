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

# Trim on extracted wires. In the first round each SRAM group that leads the latest one by more
# than the margin gets a buffer of its own, sized to come closest to it, and the registers are
# delayed, all groups together, one buffer at a time while that gains margin. Every round then
# gives the cell ahead of the register tree, and each group's driver, the size that leaves the most
# margin. Sizes keep every net and its extracted wires; a new buffer's own net is short.
proc trim_sram_clock {insert} {
  set margin $::sram_clock_margin
  unset_dont_touch [get_cells -quiet {register_clock_* sram_clock_*}]

  if {$insert} {
    set means [register_means]
    set groups [sram_clock_groups]
    set latest [tcl::mathfunc::min {*}[lmap {net pins} $groups {lindex [sram_offsets $pins $means] 0}]]
    set distance {expr {abs([lindex [sram_offsets $pins $means] 0] - $latest)}}
    dict for {net pins} $groups {
      set before [eval $distance]
      if {$before <= $margin} continue
      set delay [get_full_name [buffer_after $net $pins sram_clock_trim]]
      if {-[best_size $delay {expr {-[eval $distance]}}] >= $before} {
        remove_buffers $delay
      }
    }
    for {set step 0} {$step < 4} {incr step} {
      set groups [sram_clock_groups]
      set before [least_margin $groups [register_means]]
      set delay [get_full_name [buffer_after clk [register_tree_inputs] register_clock_trim]]
      if {[best_size $delay {least_margin $groups [register_means]}] <= $before} {
        remove_buffers $delay
        break
      }
    }
  }

  set groups [sram_clock_groups]
  set head [get_property [get_pins [lindex [register_tree_inputs] 0]] instance]
  if {[string match register_clock_* [get_full_name $head]]} {
    best_size [get_full_name $head] {least_margin $groups [register_means]}
  }
  set means [register_means]
  dict for {net pins} $groups {
    set driver [get_property [get_pins -of_objects [get_nets $net] -filter "direction == output"] instance]
    if {[llength [get_pins -of_objects [get_nets $net] -filter "direction == input"]] == [llength $pins]} {
      best_size [get_full_name $driver] {sram_margin [sram_offsets $pins $means]}
    }
  }
  set_dont_touch [get_cells -quiet {register_clock_* sram_clock_*}]
  return [least_margin [sram_clock_groups] [register_means]]
}

# The loads of the clock pin other than the SRAM branch: the start of the register delay chain
proc register_tree_inputs {} {
  lmap pin [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
    expr {[string match sram_clock_tap/* [get_full_name $pin]] ? [continue] : [get_full_name $pin]}
  }
}
