# Slack of one mode on the final layout, on sign-off's extraction at both corners

source flow/settings.tcl
set corners {slow fast}
source flow/libraries.tcl

set mode $env(ECO_MODE)
read_db $env(ECO_DB)
if {[info exists env(LAYOUT_HOOK)]} {
  source $env(LAYOUT_HOOK)
}
set clock_tree_built 1
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $env(RESULTS)/final/$env(DESIGN_NAME)_$corner.spef
}

foreach corner $corners {
  puts [format "eco: final %s %s setup %.3f ns, hold %.3f ns" $mode $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 3
set stage_name eco_$mode
source flow/report_paths.tcl
