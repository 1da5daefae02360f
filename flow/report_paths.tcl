# Worst setup paths, one per endpoint: start, end, slack and logic levels

set paths [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack]
puts "place: worst setup paths (slack ns, levels, start, end)"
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
  puts [format "place: %8.3f %3d %s -> %s" [get_property $path slack] $levels \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts [format "place: wns %.3f ns, tns %.3f ns" [worst_slack -max] [total_negative_slack -max]]
