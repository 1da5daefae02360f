# Routed kse: unrouted nets, the router's rule violations, and slack at both corners
# usage: DEF_FILE=... SPEF_FOLDER=... DRC_REPORT=... OVERFLOW=... SDC_FILE=... (layout tool) -exit scripts/check_route.tcl,
# with PLATFORM_DIR set; SPEF_FOLDER holds the DEF's parasitics as sign-off extracts them (DESIGN_NAME_CORNER.spef),
# OVERFLOW the global router's overflow as the routing stage counted it.
# Negative slack passes only while signoff/pending lists it. Prints one line per rule and fails
# when any is broken or a figure cannot be read.

set platform $env(PLATFORM_DIR)
set pending_file signoff/pending

set failures 0
proc verdict {rule ok detail} {
  puts [format "%-5s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $rule $detail]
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

# Overflow that global routing left to detailed routing, unless signoff/pending lists it under the
# key overflow
set pending_overflow 0
if {[file exists $pending_file]} {
  set channel [open $pending_file]
  set pending_overflow [regexp -line {^overflow\s} [read $channel]]
  close $channel
}
if {![file exists $env(OVERFLOW)]} {
  verdict overflow 0 "no file $env(OVERFLOW)"
} else {
  set channel [open $env(OVERFLOW)]
  set edges [string trim [read $channel]]
  close $channel
  if {![string is integer -strict $edges]} {
    verdict overflow 0 "unreadable count '$edges' in $env(OVERFLOW)"
  } else {
    verdict overflow [expr {$edges == 0 || $pending_overflow}] \
      "$edges gcell edges over capacity before detailed routing[expr {$edges && $pending_overflow ? ", listed in $pending_file" : ""}]"
  }
}

# Slack, with the misses that signoff/pending lists
set clock_tree_built 1
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $env(SPEF_FOLDER)/[$block getName]_$corner.spef
}

set pending {}
if {[file exists $pending_file]} {
  set channel [open $pending_file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(kse:slack:\S+)} $line -> key]} {
      lappend pending $key
    }
  }
  close $channel
}
proc listed {kind} {
  foreach key $::pending {
    if {[string match "kse:slack:$kind*" $key]} {
      return 1
    }
  }
  return 0
}
foreach {kind delay} {setup max hold min} {
  set worst [worst_slack -$delay]
  if {![string is double -strict $worst]} {
    verdict $kind 0 "no $kind slack"
    continue
  }
  set note ""
  if {$worst < 0 && [listed $kind]} {
    set note ", listed in $pending_file"
  }
  verdict $kind [expr {$worst >= 0 || $note ne ""}] \
    [format "worst %.3f ns, total %.3f ns at both corners%s" $worst [total_negative_slack -$delay] $note]
}

if {$failures} {
  puts "ROUTE CHECK FAIL ($failures rules)"
  exit 1
}
puts "ROUTE CHECK PASS"
