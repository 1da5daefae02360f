# Floorplan and scan rules of the placed kse, read from its DEF
# usage: (layout tool) -exit scripts/check_floorplan.tcl, with PLATFORM_DIR and DEF_FILE set
# Prints one line per rule and fails on the first run that breaks any, or that cannot read a figure.

set platform $env(PLATFORM_DIR)

# Targets
set utilization_target 62.0
set utilization_below 1.0
set utilization_above 1.0
# A placed layout still lacks the clock tree and the closing repairs, which added 4.1% to the
# placed cell area in layout-5 (1,667,949 to 1,736,183 um2), so its cells count with that share.
set stage [expr {[info exists env(LAYOUT_STAGE)] ? $env(LAYOUT_STAGE) : "final"}]
set cell_share [dict get {place 1.041 final 1.0} $stage]
set die_limit 6.0
set aspect_ratio 1.4
set aspect_tolerance 0.05
set keepout {0 0 280 280}
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set top_layer TopMetal1
set chains 16
set chain_balance 0.02
set site_width 0.48
set row_height 3.78
set orientations {
  lw_mem0 MX lw_mem1 MX lw_mem2 R0 lw_mem3 R0
  w_mem0 R0 w_mem1 MX
  ne_mem0 MX ne_mem1 R0 ne_mem2 MX ne_mem3 R0
}

set failures 0
proc verdict {rule ok detail} {
  puts [format "%-5s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $rule $detail]
  if {!$ok} {
    incr ::failures
  }
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [lsort [glob $platform/lef/RM_IHPSG13_*.lef]] {
  read_lef $lef
}
read_def $env(DEF_FILE)

set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
lassign [lmap value $keepout {expr {round($value * $dbu)}}] keep_x1 keep_y1 keep_x2 keep_y2

proc um {value} {
  expr {$value / double($::dbu)}
}

proc overlaps_keepout {box} {
  expr {[$box xMin] < $::keep_x2 && [$box xMax] > $::keep_x1 && [$box yMin] < $::keep_y2 && [$box yMax] > $::keep_y1}
}

proc plain {name} {
  string map {\\ {}} $name
}

# Outline: a landscape rectangle of about 1.4:1 within the die limit
set die_mm2 [expr {[um [$die dx]] * [um [$die dy]] / 1e6}]
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict outline_area [expr {$die_mm2 <= $die_limit}] [format "die %.1f x %.1f um, %.3f mm2 (at most %.1f)" [um [$die dx]] [um [$die dy]] $die_mm2 $die_limit]
verdict outline_shape [expr {abs($aspect - $aspect_ratio) <= $aspect_tolerance}] [format "width over height %.3f (%.2f within %.2f)" $aspect $aspect_ratio $aspect_tolerance]

# Macros by wrapper name
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {([a-z]+_mem\d)\.u_macro$} [plain [$inst getName]] -> wrapper]} {
    dict set macros $wrapper $inst
  }
}
verdict macros [expr {[dict size $macros] == 10 && [lsort [dict keys $macros]] eq [lsort [dict keys $orientations]]}] \
  "found [lsort [dict keys $macros]]"

# Utilization: cells and macros over the core less the keep-out
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set keep_in_core [expr {max(0, [um [expr {min($keep_x2, [$core xMax]) - max($keep_x1, [$core xMin])}]]) * max(0, [um [expr {min($keep_y2, [$core yMax]) - max($keep_y1, [$core yMin])}]])}]
set usable [expr {[um [$core dx]] * [um [$core dy]] - $keep_in_core}]
set utilization [expr {100.0 * ($cell_area * $cell_share + $macro_area) / $usable}]
verdict utilization [expr {$utilization >= $utilization_target - $utilization_below && $utilization <= $utilization_target + $utilization_above}] \
  [format "%.1f%% at the %s stage (cells %.0f um2 x %.3f, macros %.0f um2, core less keep-out %.0f um2; allowed %.0f to %.0f%%)" \
    $utilization $stage $cell_area $cell_share $macro_area $usable [expr {$utilization_target - $utilization_below}] [expr {$utilization_target + $utilization_above}]]

# Keep-out: no cell, no row, no supply wire, and blockages on every layer below TopMetal1
set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps_keepout [$inst getBBox]]} {
    lappend intruders [plain [$inst getName]]
  }
}
verdict keepout_cells [expr {[llength $intruders] == 0}] "[llength $intruders] instances inside [lrange $intruders 0 2]"
set rows 0
foreach row [$block getRows] {
  if {[overlaps_keepout [$row getBBox]]} {
    incr rows
  }
}
verdict keepout_rows [expr {$rows == 0}] "$rows rows inside"
set wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps_keepout $box]} {
        incr wires
      }
    }
  }
}
verdict keepout_grid [expr {$wires == 0}] "$wires supply shapes inside"
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $keep_x1 && [$box yMin] <= $keep_y1 && [$box xMax] >= $keep_x2 && [$box yMax] >= $keep_y2} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
set missing {}
foreach layer $keepout_layers {
  if {$layer ni $blocked} {
    lappend missing $layer
  }
}
verdict keepout_route [expr {[llength $missing] == 0}] "full blockages on [lsort -unique $blocked]; missing [expr {[llength $missing] ? $missing : {none}}]"
set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= $keep_x1 && [$box yMin] <= $keep_y1 && [$box xMax] >= $keep_x2 && [$box yMax] >= $keep_y2} {
    set placement_blocked 1
  }
}
verdict keepout_place $placement_blocked "placement blockage over the keep-out"

# Macros: orientation, inside the core, on the site and row grid
dict for {wrapper inst} $macros {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set x [expr {[um [expr {[$box xMin] - [$core xMin]}]] / $site_width}]
  set y [expr {[um [expr {[$box yMin] - [$core yMin]}]] / $row_height}]
  set on_grid [expr {abs($x - round($x)) < 1e-6 && abs($y - round($y)) < 1e-6}]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set wanted [expr {[dict exists $orientations $wrapper] ? [dict get $orientations $wrapper] : "?"}]
  verdict macro_$wrapper [expr {$orient eq $wanted && $on_grid && $inside}] \
    [format "%s (wanted %s) at %.2f %.2f um, %s, %s" $orient $wanted [um [$box xMin]] [um [$box yMin]] \
      [expr {$on_grid ? "on grid" : "off grid"}] [expr {$inside ? "inside the core" : "outside the core"}]]
}

# Pins by side
proc macro_box {wrapper} {
  if {![dict exists $::macros $wrapper]} {
    error "no macro $wrapper"
  }
  [dict get $::macros $wrapper] getBBox
}
set west_top [[macro_box lw_mem2] yMin]
set east_top [[macro_box ne_mem0] yMin]
set east_bottom [[macro_box w_mem0] yMax]
set north_west [[macro_box lw_mem3] xMax]
set north_east [[macro_box ne_mem0] xMin]
set sides {
  west  {s_axis_*}
  east  {m_axis_* irq}
  north {clk rst_n ring_* scan_* test_mode}
}
dict for {side patterns} $sides {
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[lsearch -exact {VDD VSS} $name] >= 0} continue
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} continue
    incr count
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      lappend wrong "$name unplaced"
      continue
    }
    set box [[lindex $pins 0] getBBox]
    switch $side {
      west {
        set ok [expr {[$box xMin] == [$die xMin] && [$box yMin] >= $keep_y2 && [$box yMax] <= $west_top}]
      }
      east {
        set ok [expr {[$box xMax] == [$die xMax] && [$box yMin] >= $east_bottom && [$box yMax] <= $east_top}]
      }
      north {
        set ok [expr {[$box yMax] == [$die yMax] && [$box xMin] >= $north_west && [$box xMax] <= $north_east}]
      }
    }
    if {!$ok} {
      lappend wrong $name
    }
  }
  verdict pins_$side [expr {$count > 0 && [llength $wrong] == 0}] "$count pins, [llength $wrong] out of place [lrange $wrong 0 2]"
}

# Layers: signal routing and the grid stay at or below TopMetal1
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set above {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {![$box isVia] && [$layer getRoutingLevel] > $top_level} {
        lappend above [$net getName]
      }
    }
  }
}
# Signal wires are read from the DEF's routing statements, which name each segment's layer.
set upper {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] > $top_level} {
    lappend upper [$layer getName]
  }
}
set channel [open $env(DEF_FILE)]
set text [read $channel]
close $channel
set nets_start [string first "\nNETS " $text]
set nets_end [string first "\nEND NETS" $text]
if {$nets_start < 0 || $nets_end < $nets_start} {
  verdict layers_read 0 "no NETS section in $env(DEF_FILE)"
} else {
  set nets [string range $text $nets_start $nets_end]
  set wires_above 0
  foreach layer $upper {
    incr wires_above [regexp -all "(ROUTED|NEW) $layer " $nets]
  }
  if {$wires_above > 0} {
    lappend above "$wires_above signal segments"
  }
  unset nets
}
unset text
verdict layers_wires [expr {[llength $above] == 0}] "[llength [lsort -unique $above]] nets or wire sets above $top_layer [lrange $above 0 2]"
set routing_setting [open $platform/fastroute.tcl]
set text [read $routing_setting]
close $routing_setting
verdict layers_flow [regexp -line "^set_routing_layers -signal \\S+-$top_layer\\M" $text] "the flow's signal layers end at $top_layer"

# Filling: decap cells break rule M1.b beside some cells, so the flow fills with fill cells only
source $platform/cells.tcl
verdict fill_cells [expr {[llength $fill_cells] > 0 && [lsearch -glob $fill_cells *decap*] < 0}] "fill cells $fill_cells"

# Scan chains, traced back from each scan_out through the SCD pins
set lengths {}
set broken {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL"} {
    lappend broken "scan_out\[$chain\] missing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set seen {}
  while 1 {
    if {$net eq "NULL"} {
      lappend broken "chain $chain open after $length"
      break
    }
    set inputs [lmap b [$net getBTerms] {$b getName}]
    if {"scan_in\[$chain\]" in $inputs} {
      lappend lengths $length
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [dict exists $seen [$driver getName]]} {
      lappend broken "chain $chain ends at [$net getName] after $length"
      break
    }
    dict set seen [$driver getName] 1
    set scan_data [$driver findITerm SCD]
    if {$scan_data ne "NULL"} {
      incr length
      set net [$scan_data getNet]
    } elseif {[$driver findITerm D] ne "NULL"} {
      set net [[$driver findITerm D] getNet]
    } else {
      set net [[lindex [lmap i [$driver getITerms] {expr {[$i isInputSignal] ? $i : [continue]}}] 0] getNet]
    }
  }
}
set shortest 0
set longest 0
if {[llength $lengths]} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
}
set balanced [expr {$longest - $shortest <= max(1, $chain_balance * $longest)}]
verdict scan_chains [expr {[llength $broken] == 0 && [llength $lengths] == $chains && $balanced}] \
  "[llength $lengths] of $chains chains traced, $shortest to $longest flops [lrange $broken 0 2]"

if {$failures} {
  puts "FLOORPLAN CHECK FAIL ($failures rules)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
