# Worst path of each class that binds the core clock, with the split of its delay into cells and
# wire, and the SRAM groups' four paths that set their clock window. Sourced in a session whose
# timing is loaded at the slow and fast corners; stage_name labels the lines.

if {![info exists stage_name]} {
  set stage_name classes
}

proc class_pins {pins pattern} {
  lmap pin $pins {expr {[string match $pattern [get_full_name $pin]] ? $pin : [continue]}}
}

# Slack, logic levels, cell and wire delay, and the straight distance from start to end
proc path_summary {path} {
  set cells 0.0
  set wires 0.0
  set levels 0
  set previous ""
  foreach point [get_property $path points] {
    set arrival [get_property $point arrival]
    set pin [get_property $point pin]
    if {$previous ne ""} {
      if {[get_property $pin direction] eq "output"} {
        set cells [expr {$cells + $arrival - $previous}]
        incr levels
      } else {
        set wires [expr {$wires + $arrival - $previous}]
      }
    }
    set previous $arrival
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set span 0.0
  set ends {}
  foreach pin [list $start $end] {
    set inst [sta::sta_to_db_inst [get_property $pin instance]]
    if {$inst ne "NULL"} {
      lappend ends [[$inst getBBox] xCenter] [[$inst getBBox] yCenter]
    }
  }
  if {[llength $ends] == 4} {
    lassign $ends x1 y1 x2 y2
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set span [expr {(abs($x2 - $x1) + abs($y2 - $y1)) / double($dbu)}]
  }
  format "%7.3f ns, %2d levels, cells %.3f, wire %.3f, span %5.0f um, %s -> %s" [get_property $path slack] $levels \
    $cells $wires $span [get_full_name $start] [get_full_name $end]
}

proc report_class {name kind corner from to} {
  set options [list -path_delay $kind -corner $corner -group_path_count 1 -endpoint_path_count 1]
  if {[llength $from]} {
    lappend options -from $from
  }
  if {[llength $to]} {
    lappend options -to $to
  }
  set paths [find_timing_paths {*}$options]
  if {[llength $paths] == 0} {
    puts [format "%s: %-26s %-5s %-4s no path" $::stage_name $name $corner [expr {$kind eq "max" ? "setup" : "hold"}]]
    return
  }
  puts [format "%s: %-26s %-5s %-5s %s" $::stage_name $name $corner [expr {$kind eq "max" ? "setup" : "hold"}] \
    [path_summary [lindex $paths 0]]]
}

set register_clocks [all_registers -clock_pins -edge_triggered]
set register_data [all_registers -data_pins -edge_triggered]
set lane_clocks [class_pins $register_clocks {g_lane*}]
set cal_data [class_pins $register_data {u_cal.*}]
set lane_data [class_pins $register_data {g_lane*}]
set solver_data [class_pins $register_data {u_solver.*}]

report_class "cross-lane sum into cal" max slow $lane_clocks $cal_data
report_class "cal" max slow [class_pins $register_clocks {u_cal.*}] $cal_data
report_class "lanes" max slow {} $lane_data
report_class "solver" max slow {} $solver_data
report_class "solver add" max slow {} [class_pins $solver_data {u_solver.u_add_*}]

# SRAM groups: the read paths from the clock pin and the paths into the inputs
set groups {
  "line window" {*lw_mem*.u_macro}
  "normal-equation store" {*ne_mem*.u_macro}
  "weights" {*w_mem*.u_macro}
}
foreach {group pattern} $groups {
  set macros [get_cells -hierarchical $pattern]
  set clocks [get_pins -of_objects $macros -filter "name == A_CLK"]
  set inputs [get_pins -of_objects $macros -filter "direction == input && name != A_CLK"]
  foreach corner {slow fast} {
    report_class "$group read" max $corner $clocks {}
    report_class "$group read" min $corner $clocks {}
    report_class "$group inputs" max $corner {} $inputs
    report_class "$group inputs" min $corner {} $inputs
  }
}
