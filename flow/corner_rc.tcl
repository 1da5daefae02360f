# Wire values of the estimates at each corner of the session: the platform's nominal values with
# the capacitance scaled as sign-off scales its extraction

set channel [open $platform/setRC.tcl]
set nominal_rc [split [read $channel] \n]
close $channel

foreach line $nominal_rc {
  if {[regexp {^\s*(#.*)?$} $line]} continue
  if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} {
    error "corner RC: unexpected line in setRC.tcl: $line"
  }
  foreach corner $corners {
    set values $arguments
    if {[regexp {\-capacitance\s+(\S+)} $arguments -> capacitance]} {
      set scaled [expr {$capacitance * [dict get $corner_capacitance $corner]}]
      regsub {\-capacitance\s+\S+} $arguments "-capacitance $scaled" values
    }
    if {[llength $corners] > 1} {
      $command {*}$values -corner $corner
    } else {
      $command {*}$values
    }
  }
}
