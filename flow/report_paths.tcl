# Worst setup paths, one per endpoint: start, end, slack and logic levels

if {![info exists stage_name]} {
  set stage_name place
}
set paths [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack]
puts "$stage_name: worst setup paths (slack ns, levels, start, end)"
foreach path $paths {
  set levels 0
  foreach point [get_property $path points] {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr levels
    }
  }
  # The launching register's output is no logic level.
  if {[get_property [get_property $path startpoint] is_register_clock]} {
    incr levels -1
  }
  puts [format "%s: %8.3f %3d %s -> %s" $stage_name [get_property $path slack] $levels \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts [format "%s: wns %.3f ns, tns %.3f ns" $stage_name [worst_slack -max] [total_negative_slack -max]]
