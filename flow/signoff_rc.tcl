# Timing on sign-off's extraction: the current layout is written as DEF, extracted in a session of
# its own (flow/extract.tcl) and read back at each corner of this session.
# usage: read_extracted NAME [DEF], with RESULTS, EXTRACTOR and DESIGN_NAME in the environment; without
# DEF the layout in memory is written out for it.

proc read_extracted {name {def ""}} {
  set folder $::env(RESULTS)/$name
  file mkdir $folder
  set written [expr {$def eq ""}]
  if {$written} {
    set def $folder/$::env(DESIGN_NAME).def
    write_def $def
  }
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_OUT) $folder
  if {[catch {exec {*}$::env(EXTRACTOR) flow/extract.tcl > $folder/extract.log 2>@1} message]} {
    error "extraction of $name failed: $message (see $folder/extract.log)"
  }
  foreach corner $::corners {
    set spef $folder/$::env(DESIGN_NAME)_$corner.spef
    if {[llength $::corners] > 1} {
      read_spef -corner $corner $spef
    } else {
      read_spef $spef
    }
  }
  if {$written} {
    file delete $def
  }
}
