# Parasitics of a DEF at the slow and fast corners, extracted as sign-off extracts them
#
# Runs in OpenROAD, whose extract_parasitics sign-off also uses. The router's own extraction read
# 2.3% more wire capacitance than sign-off's on the same layout (runs/handoff_extraction.rst).
# Inputs (environment): PLATFORM_DIR, DESIGN_NAME, EXTRACT_DEF, EXTRACT_OUT; writes
# EXTRACT_OUT/DESIGN_NAME_slow.spef and _fast.spef.

source flow/settings.tcl
set platform $env(PLATFORM_DIR)
set top $env(DESIGN_NAME)
set out $env(EXTRACT_OUT)
set scratch $out
file mkdir $out

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [lsort [glob $platform/lef/RM_IHPSG13_*.lef]] {
  read_lef $lef
}
read_def $env(EXTRACT_DEF)
set block [ord::get_db_block]
if {[$block getName] ne $top} {
  error "extract: the DEF holds [$block getName], not $top"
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
    error "extract: the technology LEF states no resistance for $name"
  }
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $scratch/${top}_nominal.spef

# The kit's rules are nominal only. As at sign-off, max RC for the slow corner and min RC for the
# fast one scale every capacitance, through the unit line.
dict for {corner scale} $corner_capacitance {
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
      error "extract: a name in the SPEF holds the divider: $line"
    }
    puts $target $line
  }
  if {!$unit_found} {
    error "extract: no '*C_UNIT 1 PF' line in the SPEF header"
  }
  chan copy $source $target
  close $source
  close $target
  file rename -force $out/${top}_$corner.spef.part $out/${top}_$corner.spef
  puts "extract: $corner parasitics, capacitance x $scale"
}
file delete $scratch/${top}_nominal.spef
