# Read-back of one hand-off Liberty view in the static timer

set top $env(DESIGN_NAME)
set corner $env(CORNER)
# The core clock's period comes from the release's constraints
if {![info exists env(CORE_PERIOD)] || ![string is double -strict $env(CORE_PERIOD)]} {
  error "handoff: no core clock period in CORE_PERIOD"
}
set periods [list clk $env(CORE_PERIOD) ring_clk 40.0]
set load 0.025

set failures 0
proc verdict {rule ok detail} {
  puts [format "%-5s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $rule $detail]
  if {!$ok} {
    incr ::failures
  }
}

read_liberty $env(LIBERTY)
set cells [get_lib_cells -quiet ${top}_$corner/$top]
if {[llength $cells] != 1} {
  puts "FAIL  cell             no cell $top in library ${top}_$corner"
  puts "LIBERTY CHECK FAIL"
  exit 1
}

# Operating conditions of the corner
set conditions {slow {1.08 125} fast {1.32 -40}}
set channel [open $env(LIBERTY)]
set head [read $channel 4000]
close $channel
if {![regexp {nom_voltage\s*:\s*([-0-9.]+)} $head -> voltage] || ![regexp {nom_temperature\s*:\s*([-0-9.]+)} $head -> temperature]} {
  set voltage none
  set temperature none
}
lassign [dict get $conditions $corner] wanted_voltage wanted_temperature
verdict conditions [expr {$voltage == $wanted_voltage && $temperature == $wanted_temperature}] \
  "$voltage V, $temperature C (wanted $wanted_voltage V, $wanted_temperature C)"

# Top with the view as its only instance and ports of the same names. Timing it shows whether every
# port of the functional mode carries its arcs.
set ports {}
set widths {}
set channel [open $env(PORTS)]
foreach line [split [read $channel] "\n"] {
  if {[llength $line] != 3 || [lindex $line 2] ne "SIGNAL"} continue
  set name [lindex $line 0]
  set direction [string tolower [lindex $line 1]]
  lappend ports $name $direction
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    set width [expr {[dict exists $widths $base] ? max([lindex [dict get $widths $base] 1], $bit + 1) : $bit + 1}]
    dict set widths $base [list $direction $width]
  } else {
    dict set widths $name [list $direction 0]
  }
}
close $channel
set channel [open $env(WRAPPER) w]
puts $channel "module ${top}_view_top ([join [dict keys $widths] {, }]);"
dict for {name info} $widths {
  lassign $info direction width
  puts $channel [expr {$width ? "  $direction \[[expr {$width - 1}]:0\] $name;" : "  $direction $name;"}]
}
puts $channel "  $top u_view ([join [lmap name [dict keys $widths] {string cat . $name ( $name )}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $env(WRAPPER)
link_design ${top}_view_top

proc port_of {name} {
  get_ports $name
}

# Clocks and port delays at zero, so that slack gives the view's own times
foreach {clock period} $periods {
  create_clock -name $clock -period $period [port_of $clock]
}
set core_inputs {}
set core_outputs {}
set ring_inputs {}
set ring_outputs {}
foreach {name direction} $ports {
  if {[string match s_axis_* $name] || [string match m_axis_* $name] || $name eq "irq"} {
    lappend core_${direction}s $name
  } elseif {[string match ring_*_data* $name] || [string match ring_*_frame $name]} {
    lappend ring_${direction}s $name
  }
}
foreach {clock group} {clk core ring_clk ring} {
  foreach name [set ${group}_inputs] {
    set_input_delay 0 -clock $clock [port_of $name]
  }
  foreach name [set ${group}_outputs] {
    set_output_delay 0 -clock $clock [port_of $name]
    set_load $load [port_of $name]
  }
}

# Clock to output of each output, and setup and hold of each input
set figures {}
set missing {}
foreach {clock group} {clk core ring_clk ring} {
  set period [dict get $periods $clock]
  foreach name [set ${group}_outputs] {
    set path [find_timing_paths -path_delay max -to [port_of $name]]
    if {[llength $path] == 0} {
      lappend missing "$name output"
      continue
    }
    dict set figures output $name [expr {$period - [get_property $path slack]}]
  }
  foreach name [set ${group}_inputs] {
    # Paths from an input port to the view's checks are found by their end. A path found earlier is
    # gone once the timer searches again, so each slack is read at once.
    set late [find_timing_paths -path_delay max -to [get_pins u_view/$name]]
    if {[llength $late] == 0} {
      lappend missing "$name input"
      continue
    }
    dict set figures setup $name [expr {$period - [get_property $late slack]}]
    set early [find_timing_paths -path_delay min -to [get_pins u_view/$name]]
    if {[llength $early] == 0} {
      lappend missing "$name input"
      continue
    }
    dict set figures hold $name [expr {-[get_property $early slack]}]
  }
}
set data_ports [expr {[llength $core_inputs] + [llength $core_outputs] + [llength $ring_inputs] + [llength $ring_outputs]}]
verdict arcs [expr {[llength $missing] == 0 && $data_ports > 0}] \
  "$data_ports data ports, [llength $missing] without a timed path [lrange $missing 0 4]"

proc spread {figures kind pattern} {
  set values {}
  dict for {name value} [dict get $figures $kind] {
    if {[string match $pattern $name]} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    return "none"
  }
  format "%.3f to %.3f ns" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}
foreach {label pattern} {core {[sm]_axis_*} irq irq ring ring_*} {
  if {[dict exists $figures output] && [spread $figures output $pattern] ne "none"} {
    puts "      $corner $label clock to output: [spread $figures output $pattern]"
  }
  if {[dict exists $figures setup] && [spread $figures setup $pattern] ne "none"} {
    puts "      $corner $label setup: [spread $figures setup $pattern], hold: [spread $figures hold $pattern]"
  }
}

# Shortest period of each clock that the view allows, from its own minimum_period arcs
set channel [open $env(LIBERTY)]
set text [read $channel]
close $channel
foreach {match clock period} [regexp -all -inline {related_pin : "(\w+)";\s*timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\("([0-9.eE+-]+)"\)} $text] {
  dict set figures period $clock $period
  puts [format "      %s %s minimum period: %.3f ns (clock %.3f ns)" $corner $clock $period [dict get $periods $clock]]
}
verdict periods [expr {[dict exists $figures period clk] && [dict exists $figures period ring_clk]}] \
  "minimum period found for [expr {[dict exists $figures period] ? [dict keys [dict get $figures period]] : "no clock"}]"

set channel [open $env(FIGURES) w]
dict for {kind values} $figures {
  dict for {name value} $values {
    puts $channel [format "%s %s %.4f" $kind $name $value]
  }
}
close $channel

# The fast view against the slow one: a view written with both corners loaded would carry the
# slow clock to output at the fast corner.
if {[info exists env(REFERENCE)]} {
  set channel [open $env(REFERENCE)]
  set slower 0
  set compared 0
  foreach line [split [read $channel] "\n"] {
    if {[llength $line] != 3 || [lindex $line 0] ne "output"} continue
    lassign $line kind name slow
    if {![dict exists $figures output $name]} continue
    incr compared
    if {[dict get $figures output $name] >= $slow} {
      incr slower
    }
  }
  close $channel
  verdict faster_than_slow [expr {$compared > 0 && $slower == 0}] \
    "$compared outputs compared, $slower not faster than in the slow view"
}

if {$failures} {
  puts "LIBERTY CHECK FAIL ($failures rules)"
  exit 1
}
puts "LIBERTY CHECK PASS"
