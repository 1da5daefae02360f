# Every input that switches drives buffers or inverters and nothing else, antenna diodes aside.
# Placement buffers the ports, but a later repair can take such a buffer out and hang logic on
# the port's net again, so the stages that repair call this afterwards. Clocks are left to the tree, and the ports
# that case analysis holds (scan enable, test mode) to repair's buffer trees.
proc buffer_bare_inputs {buffer_cell held_ports} {
  set block [ord::get_db_block]
  set inserted {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend held_ports [get_full_name $source]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [lsearch -exact $held_ports [$bterm getName]] >= 0} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      set cell [lindex [get_lib_cells -quiet [$master getName]] 0]
      if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        set bare 1
      }
    }
    if {$bare} {
      set buffer [insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] \
        -buffer_name [$bterm getName]_port_buffer -net_name [$bterm getName]_buffered]
      lappend inserted [$bterm getName]
    }
  }
  puts "port buffers: [llength $inserted] inputs buffered again: $inserted"
  return $inserted
}
