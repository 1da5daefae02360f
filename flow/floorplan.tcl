# Floorplan of kse

source flow/settings.tcl
source flow/libraries.tcl
source flow/scan.tcl

read_verilog $env(NETLIST)
link_design $env(DESIGN_NAME)
if {[info exists env(LAYOUT_HOOK)]} {
  source $env(LAYOUT_HOOK)
}
read_sdc $env(SDC_FILE)
source flow/corner_rc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

proc microns {value} {
  expr {$value / double($::dbu)}
}

proc snap {value step} {
  expr {round(floor($value / $step + 1e-6) * $step * 1000) / 1000.0}
}

proc snap_up {value step} {
  expr {round(ceil($value / $step - 1e-6) * $step * 1000) / 1000.0}
}

# Area of cells, counted as scan flops, and of macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_versions [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $scan_versions [$master getName]]]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline. Utilization counts against the core less the keep-out.
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
set keepout_in_core [expr {($keepout_x2 - $core_margin_x) * ($keepout_y2 - $core_margin_y)}]
set core_area [expr {($cell_area * $cell_growth + $macro_area) / $utilization + $keepout_in_core}]
set core_width [snap_up [expr {sqrt($core_area * $aspect_ratio)}] $site_width]
set core_height [snap_up [expr {$core_area / $core_width}] $row_height]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

# A grade of the block fills the slot of the release that it replaces, so it takes that release's
# die and signal pins from a table of its final layout, and the core keeps the same margins.
set slot_pins {}
if {[info exists env(SLOT_OUTLINE)]} {
  set channel [open $env(SLOT_OUTLINE)]
  foreach line [split [read $channel] \n] {
    switch -- [lindex $line 0] {
      units {
        if {[lindex $line 1] != $dbu} {
          error "floorplan: the slot's table counts [lindex $line 1] units a micron, the design $dbu"
        }
      }
      die {
        lassign [lrange $line 1 end] x1 y1 x2 y2
        set die_width [microns [expr {$x2 - $x1}]]
        set die_height [microns [expr {$y2 - $y1}]]
      }
      pin {
        lappend slot_pins [lrange $line 1 end]
      }
    }
  }
  close $channel
  set core_width [expr {$die_width - 2 * $core_margin_x}]
  set core_height [expr {$die_height - 2 * $core_margin_y}]
  if {abs([snap $core_width $site_width] - $core_width) > 1e-6 || abs([snap $core_height $row_height] - $core_height) > 1e-6} {
    error "floorplan: the slot's core $core_width x $core_height um is off the site and row grid"
  }
  puts [format "floorplan: the slot's die and %d signal pins from %s" [llength $slot_pins] $env(SLOT_OUTLINE)]
}
puts [format "floorplan: cells %.0f um2 (scan flops, before growth), macros %.0f um2" $cell_area $macro_area]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um (%.3f mm2)" $core_width $core_height $die_width $die_height [expr {$die_width * $die_height / 1e6}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $platform/make_tracks.tcl
source $platform/fastroute.tcl

# A macro by its master and the name of its wrapper instance, such as lw_mem0
proc find_macro {master wrapper} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "*$wrapper.u_macro" [string map {\\ {}} [$inst getName]]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master named *$wrapper.u_macro"
  }
  return [lindex $found 0]
}

proc macro_size {master} {
  set cell [[ord::get_db] findMaster $master]
  list [microns [$cell getWidth]] [microns [$cell getHeight]]
}

# Core coordinates snapped to sites and rows, placed in die coordinates
proc put_macro {name x y orient} {
  set x [snap $x $::site_width]
  set y [snap $y $::row_height]
  place_macro -macro_name $name -orientation $orient -exact \
    -location [list [expr {$::core_margin_x + $x}] [expr {$::core_margin_y + $y}]]
  return [list $x $y]
}

set window [lmap name {lw_mem0 lw_mem1 lw_mem2 lw_mem3} {find_macro RM_IHPSG13_1P_1024x64_c2_bm_bist $name}]
set store [lmap name {ne_mem0 ne_mem1 ne_mem2 ne_mem3} {find_macro RM_IHPSG13_1P_512x64_c2_bm_bist $name}]
set weights [lmap name {w_mem0 w_mem1} {find_macro RM_IHPSG13_1P_512x32_c2_bm_bist $name}]
lassign [macro_size RM_IHPSG13_1P_1024x64_c2_bm_bist] window_width window_height
lassign [macro_size RM_IHPSG13_1P_512x64_c2_bm_bist] store_width store_height
lassign [macro_size RM_IHPSG13_1P_512x32_c2_bm_bist] weight_width weight_height

# Line window: two macros along the south edge east of the keep-out and two along the north edge,
# pins facing the logic between the rows
set keepout_edge [expr {$keepout_x2 - $core_margin_x}]
set window_top [expr {$core_height - $window_height}]
set south_window [put_macro [lindex $window 0] [expr {$keepout_edge + $keepout_channel}] 0 MX]
put_macro [lindex $window 1] [expr {[lindex $south_window 0] + $window_width + $macro_gap}] 0 MX
set north_window [put_macro [lindex $window 2] 0 $window_top R0]
set north_window_end [lindex [put_macro [lindex $window 3] [expr {$window_width + $macro_gap}] $window_top R0] 0]
set north_window_end [expr {$north_window_end + $window_width}]

# Weights stacked at the south-east corner, between the lanes and the output, with their pins
# facing a shared channel that opens west toward the broadcast pipeline
set weight_x [expr {$core_width - $weight_width}]
put_macro [lindex $weights 1] $weight_x 0 MX
set weight_top [lindex [put_macro [lindex $weights 0] $weight_x [expr {$weight_height + $weight_channel}] R0] 1]
set weight_top [expr {$weight_top + $weight_height}]

# Normal-equation store four deep at the north-east: two pairs, each facing a shared pin channel
set store_x [expr {$core_width - $store_width - $store_east_clearance}]
set level [lindex [put_macro [lindex $store 3] $store_x [expr {$core_height - $store_height}] R0] 1]
set level [lindex [put_macro [lindex $store 2] $store_x [expr {$level - $store_channel - $store_height}] MX] 1]
set level [lindex [put_macro [lindex $store 1] $store_x [expr {$level - $store_pair_gap - $store_height}] R0] 1]
lassign [put_macro [lindex $store 0] $store_x [expr {$level - $store_channel - $store_height}] MX] store_x store_bottom

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# The store column's gaps. The placer filled the pin channels and the gap between the pairs with
# solver and calibration logic, whose nets overflowed global routing at the west mouth of the lower
# channel and around the column's east end (runs/layout_8.rst). Soft blockages keep that logic out;
# repair buffers and the SRAM pins' ties may still be placed there. The store's nets then leave the
# column round its ends, so a strip east of it and a halo south and west of its lowest macro are
# kept free of cells as well.
set store_boxes [lsort -integer -index 1 [lmap name $store {
  set box [[$block findInst $name] getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
set column_x1 [lindex $store_boxes 0 0]
set column_y1 [lindex $store_boxes 0 1]
set column_x2 [lindex $store_boxes 0 2]
set column_y2 [lindex $store_boxes end 3]
set halo [expr {round($store_halo * $dbu)}]
set store_blockages {}
for {set index 1} {$index < [llength $store_boxes]} {incr index} {
  lappend store_blockages [list $column_x1 [lindex $store_boxes $index-1 3] $column_x2 [lindex $store_boxes $index 1]]
}
lappend store_blockages [list $column_x2 $column_y1 [[$block getCoreArea] xMax] $column_y2]
lappend store_blockages [list [expr {$column_x1 - $halo}] [expr {$column_y1 - $halo}] $column_x2 $column_y1]
lappend store_blockages [list [expr {$column_x1 - $halo}] $column_y1 $column_x1 $column_y2]
foreach box $store_blockages {
  set blockage [odb::dbBlockage_create $block {*}$box]
  $blockage setSoft
  puts [format "floorplan: soft blockage %.2f %.2f %.2f %.2f um" {*}[lmap value $box {microns $value}]]
}

# Keep-out for the chip's monitor: no cells, no rows and no wiring below TopMetal1
set box [lmap value $keepout {expr {round($value * $dbu)}}]
odb::dbBlockage_create $block {*}$box
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [[$block getTech] findLayer $layer] {*}$box
}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMin] >= [lindex $box 3] || [$row_box xMin] >= [lindex $box 2]} continue
  set first_site [expr {int(ceil(([lindex $box 2] - [$row_box xMin]) / double([$row getSpacing])))}]
  set name [$row getName]
  set site_master [$row getSite]
  set origin_y [$row_box yMin]
  set orient [$row getOrient]
  set sites [expr {[$row getSiteCount] - $first_site}]
  set origin_x [expr {[$row_box xMin] + $first_site * [$row getSpacing]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site_master $origin_x $origin_y $orient HORIZONTAL $sites [expr {round($site_width * $dbu)}]
}
# Row pieces narrower than a strap pitch can miss every TopMetal1 strap, so they are dropped.
cut_rows -halo_width_x 2.0 -halo_width_y 2.0 -row_min_width $strap_pitch

# Pins by side: the input stream west between the keep-out and the north window row, the output
# east between the weights and the store column, and clocks, resets, ring and scan north between
# the window row and the store column
proc ports_like {patterns} {
  set found {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  return $found
}

set west_low [expr {$keepout_y2 + $pin_clearance}]
set west_high [expr {$core_margin_y + $window_top - $pin_clearance}]
set east_low [expr {$core_margin_y + $weight_top + $pin_clearance}]
set east_high [expr {$core_margin_y + $store_bottom - $pin_clearance}]
set north_low [expr {$core_margin_x + $north_window_end + $pin_clearance}]
set north_high [expr {$core_margin_x + $store_x - $pin_clearance}]
if {[llength $slot_pins]} {
  foreach pin $slot_pins {
    lassign $pin name layer x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "floorplan: the slot's pin $name is no port of the design"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[$block getTech] findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus PLACED
  }
  foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
      error "floorplan: port [$bterm getName] has no pin in the slot"
    }
  }
} else {
  set_io_pin_constraint -region left:$west_low-$west_high -pin_names [ports_like {s_axis_*}]
  set_io_pin_constraint -region right:$east_low-$east_high -pin_names [ports_like {m_axis_* irq}]
  set_io_pin_constraint -region top:$north_low-$north_high -pin_names [ports_like {clk rst_n ring_* scan_* test_mode}]
  place_pins -hor_layers Metal3 -ver_layers Metal2
}

# Scan flops
swap_scan_flops

# Power grid
source flow/pdn.tcl

write_db $env(RESULTS)/$env(DESIGN_NAME).odb
write_def $env(RESULTS)/$env(DESIGN_NAME).def
