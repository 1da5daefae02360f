# Hand-off parasitics: the final DEF extracted with the kit's rules, then written at both corners.
#
# Runs in OpenROAD, whose extract_parasitics sign-off also uses. The router's own extraction read
# 2.3% more wire capacitance than sign-off's on the same layout (runs/handoff_extraction.rst), so
# the views would not have matched the timing that was signed off.
# Inputs (environment): PLATFORM_DIR, DESIGN_NAME, DEF_FILE, HANDOFF, HANDOFF_LOG.

set platform $env(PLATFORM_DIR)
set top $env(DESIGN_NAME)
set out $env(HANDOFF)
set scratch $env(HANDOFF_LOG)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [lsort [glob $platform/lef/RM_IHPSG13_*.lef]] {
  read_lef $lef
}
read_def $env(DEF_FILE)
set block [ord::get_db_block]
if {[$block getName] ne $top} {
  error "handoff: the DEF holds [$block getName], not $top"
}

# Every layer, cuts included, takes the resistance that the technology LEF states.
set tech [ord::get_db_tech]
set channel [open $platform/lef/sg13g2_tech.lef]
set text [read $channel]
close $channel
regsub -all -line {\s*#.*$} $text "" text
set stated {}
foreach {body name} [regexp -all -inline {\nLAYER (\w+)\n.*?\nEND \1\n} $text] {
  if {[regexp {\n\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $body -> ohms]} {
    set layer [$tech findLayer $name]
    if {$layer ne "NULL"} {
      $layer setResistance $ohms
      lappend stated $name
    }
  }
}
foreach name {Cont Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1} {
  if {$name ni $stated} {
    error "handoff: the technology LEF states no resistance for $name"
  }
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $scratch/${top}_nominal.spef

# The kit's rules are nominal only. As at sign-off, max RC for the slow corner and min RC for the
# fast one scale every capacitance by the spread of the kit's other rule sets, through the unit line.
set spreads {slow 1.12 fast 0.88}
dict for {corner scale} $spreads {
  set source [open $scratch/${top}_nominal.spef]
  set target [open $out/${top}_$corner.spef.part w]
  set unit_found 0
  while {[gets $source line] >= 0} {
    if {[string match "*D_NET*" $line]} {
      puts $target $line
      break
    }
    if {!$unit_found && [regexp {^\*C_UNIT 1 PF\s*$} $line]} {
      set line "*C_UNIT $scale PF"
      set unit_found 1
    }
    # The layout is flat, so a divider in a name would be read as a level of hierarchy.
    if {[regexp {^\*\d+ \S*[^\\\s]/} $line]} {
      error "handoff: a name in the SPEF holds the divider: $line"
    }
    puts $target $line
  }
  if {!$unit_found} {
    error "handoff: no '*C_UNIT 1 PF' line in the SPEF header"
  }
  chan copy $source $target
  close $source
  close $target
  file rename -force $out/${top}_$corner.spef.part $out/${top}_$corner.spef
  puts "handoff: $corner parasitics, capacitance x $scale"
}
