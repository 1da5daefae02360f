# Views of the kit for every layout stage, from the technology set-up in the build folder

set platform $env(PLATFORM_DIR)
source $platform/cells.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [lsort [glob $platform/lef/RM_IHPSG13_*.lef]] {
  read_lef $lef
}

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [lsort [glob $platform/lib/RM_IHPSG13_*_slow_1p08V_125C.lib]] {
  read_liberty $lib
}

set_thread_count $env(NUM_CORES)
