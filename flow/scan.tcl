# Mux-D scan: flops are swapped for their scan versions after the floorplan and stitched into
# chains by place after a first global placement. The chip tool has no scan commands, so this
# works on the database directly.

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
