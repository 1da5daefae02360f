# Mux-D scan, worked on the database directly: the flow's own scan commands crash on this kit once
# the grid exists and add no lockup latch.

set scan_versions {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
}

# Replaces every plain flop by its scan version under the same name and at the same place. Until
# the chains are stitched each SCD input takes the flop's own Q, and every SCE takes scan_en.
proc swap_scan_flops {} {
  global scan_versions
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [$block findNet scan_en]
  set count 0
  foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_versions $plain]} continue
    set master [$db findMaster [dict get $scan_versions $plain]]
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    if {![dict exists $nets Q]} {
      dict set nets Q [odb::dbNet_create $block "scan_q_$count"]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    dict for {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect [dict get $nets Q]
    incr count
  }
  puts "scan: $count flops swapped for scan flops"
  return $count
}

# Removes a net that no longer reaches anything, with the buffer or tie cell that drove it, and so
# on backwards. It frees the tie cells that held scan_out low before the chains existed.
proc drop_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach driver $drivers {
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      drop_unloaded $input
    }
  }
}

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

proc scan_flops {} {
  global scan_versions
  set masters [dict values $scan_versions]
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend flops $inst
    }
  }
  return $flops
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A chain must not end on the first stage of a synchronizer: the first flop of kse_sync2 and of
# kse_reset_sync is named first.
proc synchronizer_input {inst} {
  regexp {\.first(\[\d+\])?(\$\S*)?$} [plain_name $inst]
}

# Stitches every scan flop into chains by place. The die is cut into as many vertical stripes of
# equal flop count as there are chains, and each stripe is walked upward. The ring-domain flops head
# the last chain, followed by a lockup latch that holds their last bit through the high phase of
# ring_clk.
proc stitch_scan_chains {chains} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set ring_clock [[$block findBTerm ring_clk] getNet]
  set ring {}
  set core {}
  foreach flop [scan_flops] {
    if {[[$flop findITerm CLK] getNet] eq $ring_clock} {
      lappend ring [list {*}[center $flop] $flop]
    } else {
      lappend core [list {*}[center $flop] $flop]
    }
  }
  set total [expr {[llength $ring] + [llength $core]}]
  set core [lsort -integer -index 0 $core]

  # Chain lengths within one flop of each other; the last chain takes the ring flops first
  set order {}
  set taken 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {($total * ($chain + 1)) / $chains - ($total * $chain) / $chains}]
    set members {}
    if {$chain == $chains - 1} {
      foreach item [lsort -integer -index 1 $ring] {
        lappend members [lindex $item 2]
      }
      # The ring flops end at the lockup latch, which no synchronizer's first stage may feed
      for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
        if {![synchronizer_input [lindex $members $index]]} {
          set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
          break
        }
      }
      set length [expr {$length - [llength $ring]}]
    }
    set stripe [lrange $core $taken [expr {$taken + $length - 1}]]
    incr taken $length
    foreach item [lsort -integer -index 1 $stripe] {
      lappend members [lindex $item 2]
    }
    if {[llength $members] > 1 && [synchronizer_input [lindex $members end]]} {
      set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }
    lappend order $members
  }

  # Wiring: scan_in to the first SCD, each Q to the next SCD, the last Q to scan_out
  set tie_high [$db findMaster sg13g2_tiehi]
  set latch_master [$db findMaster sg13g2_dllrq_1]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lindex $order $chain]
    set previous [port_net "scan_in\[$chain\]"]
    set index 0
    foreach flop $members {
      set scan_data [$flop findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [[$flop findITerm Q] getNet]
      incr index
      if {$chain == $chains - 1 && $index == [llength $ring] && [llength $ring] > 0} {
        set latch [odb::dbInst_create $block $latch_master scan_lockup]
        $latch setLocation [[$flop getBBox] xMin] [[$flop getBBox] yMin]
        $latch setPlacementStatus PLACED
        set hold [odb::dbInst_create $block $tie_high scan_lockup_tie]
        $hold setLocation [[$flop getBBox] xMin] [[$flop getBBox] yMin]
        $hold setPlacementStatus PLACED
        set tie_net [odb::dbNet_create $block scan_lockup_reset_n]
        [$hold findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm GATE_N] connect $ring_clock
        [$latch findITerm D] connect $previous
        set previous [odb::dbNet_create $block scan_lockup_q]
        [$latch findITerm Q] connect $previous
      }
    }
    set out [$block findBTerm "scan_out\[$chain\]"]
    set old [$out getNet]
    $out disconnect
    drop_unloaded $old
    $out connect $previous
    puts "scan: chain $chain has [llength $members] flops"
  }
  puts "scan: $total flops in $chains chains, [llength $ring] of them in the ring domain"
}
