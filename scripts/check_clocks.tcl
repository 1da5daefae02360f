# SRAM clock offset, skew and insertion delay of the routed kse at one corner, from its DEF
# usage: CORNER=slow|fast DEF_FILE=... SPEF_FOLDER=... SDC_FILE=... (layout tool) -exit scripts/check_clocks.tcl, with
# PLATFORM_DIR set; SPEF_FOLDER holds the DEF's parasitics as sign-off extracts them (DESIGN_NAME_CORNER.spef).
# Prints one line per rule and fails when any is broken or a figure cannot be read.

set platform $env(PLATFORM_DIR)
set corner $env(CORNER)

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
