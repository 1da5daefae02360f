# Standalone constraints of one mode at one corner, with the port delays as plain numbers
#
# The block's SDCs count port delays from a register near the mean clock arrival (-reference_pin, from
# sign-off's helper). OpenSTA adds that pin's late arrival to a -max input delay and its early arrival
# to a -min one, and meets an output delay against the arrival of the same side, late for setup and
# early for hold, without reconvergence credit. The same sums go into the numbers written here.
# Inputs (environment): PLATFORM_DIR, DESIGN_NAME, NUM_CORES, CORNER, DEF_FILE, SPEF_FILE, SDC_FILE, OUTPUT.

source flow/settings.tcl
set corner $env(CORNER)
if {$corner ni {slow fast}} {
  error "handoff: no corner '$corner'"
}
set corners [list $corner]
source flow/libraries.tcl

read_def $env(DEF_FILE)
read_spef $env(SPEF_FILE)
with_output_to_variable text {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $text -> missing] || $missing > 0} {
  error "handoff: drivers without parasitics in [file tail $env(SPEF_FILE)]:\n$text"
}

# Constraints as sign-off reads them
set source_lines [split [string trimright [read [set channel [open $env(SDC_FILE)]]] \n] \n]
close $channel
set clock_tree_built 1
source $env(SDC_FILE)
set_propagated_clock [all_clocks]

# Clock arrival at each reference pin, early and late, for the rising edge that the delays count from
set references {}
foreach line $source_lines {
  if {![regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} continue
  set words [set ::$name]
  if {[llength $words] != 4 || [lindex $words 0] ne "-clock" || [lindex $words 2] ne "-reference_pin"} {
    error "handoff: at_mean_arrival $clock gave '$words', not a clock and a reference pin"
  }
  set pin [lindex $words 3]
  with_output_to_variable text [list report_arrival -digits 9 $pin]
  set edge [string map {( \\( ) \\) ^ \\^} "($clock ^) r "]
  if {![regexp -line "^$edge\(\[0-9.eE+-\]+\):(\[0-9.eE+-\]+)" $text -> early late]} {
    error "handoff: no rising $clock arrival at [get_full_name $pin]:\n$text"
  }
  dict set references $name [dict create clock $clock pin [get_full_name $pin] early $early late $late]
}
if {![dict size $references]} {
  error "handoff: [file tail $env(SDC_FILE)] asks for no mean clock arrival"
}

# The file, line by line: the helper's lines go, the delays get the reference pin's arrival
set def_sha [lindex [exec sha256sum $env(DEF_FILE)] 0]
set commit [exec git rev-parse --short HEAD]
set header [list "# Standalone for the $corner corner: written by flow/handoff_sdc.tcl from [file tail $env(DEF_FILE)]\
  (sha256 $def_sha), repository $commit."]
dict for {name reference} $references {
  dict with reference {
    lappend header [format "# %s delays count from its arrival at %s: %.6f ns early, %.6f ns late." $clock $pin $early $late]
  }
}

set lines {}
set propagated 0
for {set index 0} {$index < [llength $source_lines]} {incr index} {
  set line [lindex $source_lines $index]
  if {[regexp {^\s*source\s} $line] || [regexp {^\s*set\s+\w+\s+\[at_mean_arrival\s} $line]} continue
  if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.+)$} $line -> indent command name side value objects]} {
    if {![dict exists $references $name] || ![string is double -strict $value]} {
      error "handoff: cannot resolve '$line'"
    }
    set arrival [dict get $references $name [expr {$side eq "max" ? "late" : "early"}]]
    set value [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
    set line [format "%s%s -clock %s -%s %.6f %s" $indent $command [dict get $references $name clock] $side $value $objects]
  }
  foreach word {at_mean_arrival mean_clock_arrival clock_tree_built /opt/signoff -reference_pin} {
    if {[string first $word $line] >= 0} {
      error "handoff: cannot resolve '$line'"
    }
  }
  foreach name [dict keys $references] {
    if {[regexp "\\\$$name\\M" $line]} {
      error "handoff: cannot resolve '$line'"
    }
  }
  if {$line eq "" && [lindex $lines end] eq ""} continue
  lappend lines $line
  if {!$propagated && [regexp {^\s*set_clock_uncertainty\s} $line]
      && ![regexp {^\s*set_clock_uncertainty\s} [lindex $source_lines $index+1]]} {
    lappend lines "# The port delays count from the propagated clock arrival of this layout."
    lappend lines "set_propagated_clock \[all_clocks\]"
    set propagated 1
  }
}
if {!$propagated} {
  error "handoff: no set_clock_uncertainty in [file tail $env(SDC_FILE)] to put set_propagated_clock after"
}
set lines [linsert $lines 1 {*}$header]

set channel [open $env(OUTPUT).part w]
puts $channel [join $lines \n]
close $channel
file rename -force $env(OUTPUT).part $env(OUTPUT)
dict for {name reference} $references {
  dict with reference {
    puts [format "handoff: %s %s from %s, %.6f early, %.6f late" $corner $clock $pin $early $late]
  }
}
