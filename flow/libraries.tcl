# Views of the kit for every layout stage, from the technology set-up in the build folder

set platform $env(PLATFORM_DIR)
source $platform/cells.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [lsort [glob $platform/lef/RM_IHPSG13_*.lef]] {
  read_lef $lef
}

# Timing corners. Stages before the clock tree time the slow corner alone; later ones set
# corners to {slow fast} before sourcing this file.
if {![info exists corners]} {
  set corners {slow}
}
set corner_libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_*_slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_*_fast_1p32V_m55C}
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  foreach pattern [dict get $corner_libraries $corner] {
    foreach lib [lsort [glob $platform/lib/$pattern.lib]] {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
}

set_thread_count $env(NUM_CORES)
