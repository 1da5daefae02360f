# SRAM clock offset, skew and insertion delay of the routed kse at one corner, from its DEF
# usage: CORNER=slow|fast DEF_FILE=... SPEF_FOLDER=... SDC_FILE=... (layout tool) -exit scripts/check_clocks.tcl, with
# PLATFORM_DIR set; SPEF_FOLDER holds the DEF's parasitics as sign-off extracts them (DESIGN_NAME_CORNER.spef).
# Prints one line per rule and fails when any is broken or a figure cannot be read.

set platform $env(PLATFORM_DIR)
set corner $env(CORNER)
source flow/settings.tcl

# Bounds by corner. Each SRAM clock pin leads the mean register arrival of clk by the offset. Skew
# is the spread of register arrivals of a clock, insertion the latest of them.
set offset_bounds {slow {1.0 1.3} fast {0.5 100.0}}
set skew_limits {slow 0.30 fast 0.15}
set insertion_limits {slow 3.0 fast 1.5}
set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_*_slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_*_fast_1p32V_m55C}
}
if {![dict exists $libraries $corner]} {
  puts "FAIL  corner         no corner '$corner'"
  exit 1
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
foreach pattern [dict get $libraries $corner] {
  foreach lib [lsort [glob $platform/lib/$pattern.lib]] {
    read_liberty $lib
  }
}
read_def $env(DEF_FILE)
set clock_tree_built 1
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $env(SPEF_FOLDER)/[[ord::get_db_block] getName]_$corner.spef

# Midway between early and late arrival of the clock's rising edge
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "no arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# Registers of a clock, without the SRAMs and the clock gates
proc register_arrivals {clock} {
  set found {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match RM_IHPSG13_* $master] || [string match *lgcp* $master]} continue
    lappend found [arrival $pin]
  }
  return $found
}

foreach clock {clk ring_clk} {
  set arrivals [register_arrivals $clock]
  if {[llength $arrivals] == 0} {
    verdict ${clock}_tree 0 "no register clocked by $clock"
    continue
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  dict set means $clock $mean
  verdict ${clock}_skew [expr {$latest - $earliest <= [dict get $skew_limits $corner]}] \
    [format "%.3f ns over %d registers, %.3f to %.3f ns (at most %.2f)" [expr {$latest - $earliest}] \
      [llength $arrivals] $earliest $latest [dict get $skew_limits $corner]]
  verdict ${clock}_insertion [expr {$latest <= [dict get $insertion_limits $corner]}] \
    [format "latest %.3f ns, mean %.3f ns (at most %.2f)" $latest $mean [dict get $insertion_limits $corner]]
}

# A grade with windows of its own: each group's offsets at least the margin inside the window that
# the specification states, and its read paths and the paths into its pins each with that margin
# of slack. Each path bounds the offset (the read setup and the input hold from below, the input
# setup and the read hold from above), and the group's window is what all of its paths allow.
if {[info exists sram_windows]} {
  proc worst {kind args} {
    set paths [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
      return ""
    }
    get_property [lindex $paths 0] slack
  }
  set margin $sram_window_margin
  dict for {group window} $sram_windows {
    lassign [dict get $window $corner] lowest highest
    set offsets {}
    set lows {}
    set highs {}
    foreach pin [get_pins -hierarchical [dict get $window pins]] {
      set offset [expr {[dict get $means clk] - [arrival $pin]}]
      lappend offsets $offset
      set macro [get_cells -of_objects $pin]
      set inputs [get_pins -of_objects $macro -filter "direction == input && name != A_CLK"]
      set slacks [dict create read_setup [worst max -from $pin] read_hold [worst min -from $pin] \
        input_setup [worst max -to $inputs] input_hold [worst min -to $inputs]]
      dict for {name slack} $slacks {
        if {![string is double -strict $slack]} {
          verdict sram_paths 0 "no $name path at [get_full_name $pin]"
          set slack 0.0
        }
        dict set slacks $name $slack
      }
      lappend lows [expr {$offset - min([dict get $slacks read_setup], [dict get $slacks input_hold])}]
      lappend highs [expr {$offset + min([dict get $slacks input_setup], [dict get $slacks read_hold])}]
      puts [format "      %-14s %.3f ns %s, slack read %.3f setup %.3f hold, inputs %.3f setup %.3f hold" sram_offset \
        $offset [get_full_name $pin] [dict get $slacks read_setup] [dict get $slacks read_hold] \
        [dict get $slacks input_setup] [dict get $slacks input_hold]]
    }
    if {[llength $offsets] == 0} {
      verdict sram_window 0 "no SRAM clock pin of the $group"
      continue
    }
    set least [tcl::mathfunc::min {*}$offsets]
    set most [tcl::mathfunc::max {*}$offsets]
    set low [tcl::mathfunc::max {*}$lows]
    set high [tcl::mathfunc::min {*}$highs]
    set label [string map {" " _} $group]
    verdict sram_$label [expr {$least >= $lowest + $margin && $most <= $highest - $margin}] \
      [format "%.3f to %.3f ns, window %.2f to %.2f ns less %.3f ns each side" $least $most $lowest $highest $margin]
    verdict paths_$label [expr {$least >= $low + $margin && $most <= $high - $margin}] \
      [format "its paths allow %.3f to %.3f ns, %.3f ns wide for a spread of %.3f ns" $low $high \
        [expr {$high - $low}] [expr {$most - $least}]]
  }
  if {$failures} {
    puts "CLOCK CHECK FAIL at the $corner corner ($failures rules)"
    exit 1
  }
  puts "CLOCK CHECK PASS at the $corner corner"
  exit 0
}

# SRAM clock pins, each against the mean register arrival of clk
lassign [dict get $offset_bounds $corner] lowest highest
set offsets {}
foreach pin [get_pins -hierarchical *u_macro/A_CLK] {
  set offset [expr {[dict get $means clk] - [arrival $pin]}]
  lappend offsets $offset
  puts [format "      %-14s %.3f ns %s" sram_offset $offset [get_full_name $pin]]
}
if {[llength $offsets] != 10} {
  verdict sram_offset 0 "[llength $offsets] SRAM clock pins found, 10 expected"
} else {
  set least [tcl::mathfunc::min {*}$offsets]
  set most [tcl::mathfunc::max {*}$offsets]
  verdict sram_offset [expr {$least >= $lowest && $most <= $highest}] \
    [format "%.3f to %.3f ns ahead of the registers' mean (%.1f to %.1f)" $least $most $lowest $highest]
}

if {$failures} {
  puts "CLOCK CHECK FAIL at the $corner corner ($failures rules)"
  exit 1
}
puts "CLOCK CHECK PASS at the $corner corner"
