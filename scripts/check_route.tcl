# Routed kse in one mode: unrouted nets, the router's rule violations, global routing overflow, and
# slack at both corners
# usage: CONFIG=... MODE=... SDC_FILE=... DEF_FILE=... SPEF_FOLDER=... DRC_REPORT=... OVERFLOW=...
# (layout tool) -exit scripts/check_route.tcl, with PLATFORM_DIR set. CONFIG is the name by which
# signoff/pending knows the layout (kse, kse_eco1, kse125); MODE (func or shift) is the mode that
# SDC_FILE constrains; SPEF_FOLDER holds the DEF's parasitics as sign-off extracts them
# (DESIGN_NAME_CORNER.spef); OVERFLOW the global router's overflow as the routing stage counted it;
# PENDING_FILE, if set, is read in place of signoff/pending.
# make route runs it once for each mode.
#
# Overflow passes while it is at most the count of the row of signoff/pending that names CONFIG:
#   overflow  CONFIG  EDGES  reason
# Negative slack passes only while a row CONFIG:slack:KIND/MODE/CORNER lists it (KIND setup or
# hold, CORNER as sign-off names it; * as in sign-off's keys). Prints one line per rule and fails
# when any is broken, or when a figure or a row of the pending file cannot be read.

set platform $env(PLATFORM_DIR)
set pending_file [expr {[info exists env(PENDING_FILE)] ? $env(PENDING_FILE) : "signoff/pending"}]
set config $env(CONFIG)
set mode $env(MODE)
if {$mode ni {func shift}} {
  error "check_route: no mode '$mode'"
}
# Sign-off's names of the two corners
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}

set failures 0
proc verdict {rule ok detail} {
  puts [format "%-5s %-30s %s" [expr {$ok ? "PASS" : "FAIL"}] $rule $detail]
  if {!$ok} {
    incr ::failures
  }
}

define_corners slow fast
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [lsort [glob $platform/lef/RM_IHPSG13_*.lef]] {
  read_lef $lef
}
foreach {corner patterns} {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_*_slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_*_fast_1p32V_m55C}
} {
  foreach pattern $patterns {
    foreach lib [lsort [glob $platform/lib/$pattern.lib]] {
      read_liberty -corner $corner $lib
    }
  }
}
read_def $env(DEF_FILE)
set block [ord::get_db_block]

# Every signal net with two or more pins has wires
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
verdict unrouted [expr {[llength $unrouted] == 0}] "[llength $unrouted] nets without wires [lrange $unrouted 0 2]"

# The router's report of the violations it left
if {![file exists $env(DRC_REPORT)]} {
  verdict router_drc 0 "no report $env(DRC_REPORT)"
} else {
  set channel [open $env(DRC_REPORT)]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  verdict router_drc [expr {$violations == 0}] "$violations violations in $env(DRC_REPORT)"
}

# Overflow that global routing left to detailed routing, up to the count that the row of
# signoff/pending for this configuration gives
set pending_lines {}
if {[file exists $pending_file]} {
  set channel [open $pending_file]
  set pending_lines [split [read $channel] \n]
  close $channel
}
set listed_edges ""
set row_errors {}
foreach line $pending_lines {
  if {![regexp {^overflow(\s|$)} $line]} continue
  if {![regexp {^overflow\s+(\S+)\s+(\S+)(\s|$)} $line -> row_config row_edges]
      || ![string is integer -strict $row_edges] || $row_edges < 0} {
    lappend row_errors "unreadable row '[string range $line 0 60]'"
  } elseif {![file exists signoff/$row_config.toml]} {
    lappend row_errors "row for '$row_config', which is no sign-off configuration"
  } elseif {$row_config eq $config} {
    if {$listed_edges ne ""} {
      lappend row_errors "two rows for $config"
    }
    set listed_edges $row_edges
  }
}
if {[llength $row_errors]} {
  verdict overflow 0 "[join $row_errors {; }] in $pending_file"
} elseif {![file exists $env(OVERFLOW)]} {
  verdict overflow 0 "no file $env(OVERFLOW)"
} else {
  set channel [open $env(OVERFLOW)]
  set edges [string trim [read $channel]]
  close $channel
  if {![string is integer -strict $edges]} {
    verdict overflow 0 "unreadable count '$edges' in $env(OVERFLOW)"
  } elseif {$listed_edges eq ""} {
    verdict overflow [expr {$edges == 0}] \
      "$edges gcell edges over capacity before detailed routing, none listed for $config in $pending_file"
  } else {
    verdict overflow [expr {$edges <= $listed_edges}] \
      "$edges gcell edges over capacity before detailed routing, $listed_edges listed for $config in $pending_file"
  }
}

# Slack in this mode at each corner, with the misses that signoff/pending lists
set clock_tree_built 1
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $env(SPEF_FOLDER)/[$block getName]_$corner.spef
}

set pending {}
foreach line $pending_lines {
  if {[regexp {^([^:\s]+):slack:(\S+)} $line -> name item]} {
    lappend pending [list $name $item]
  }
}
proc listed {item} {
  foreach row $::pending {
    lassign $row name pattern
    if {[string match $name $::config] && [string match $pattern $item]} {
      return 1
    }
  }
  return 0
}
foreach {kind delay} {setup max hold min} {
  foreach corner {slow fast} {
    set item $kind/$mode/[dict get $corner_names $corner]
    set worst [worst_slack -$delay -corner $corner]
    if {![string is double -strict $worst]} {
      verdict $item 0 "no $kind slack"
      continue
    }
    set note ""
    if {$worst < 0 && [listed $item]} {
      set note ", listed in $pending_file"
    }
    verdict $item [expr {$worst >= 0 || $note ne ""}] \
      [format "worst %.3f ns, total %.3f ns%s" $worst [total_negative_slack -$delay -corner $corner] $note]
  }
}

if {$failures} {
  puts "ROUTE CHECK FAIL $config $mode ($failures rules)"
  exit 1
}
puts "ROUTE CHECK PASS $config $mode"
