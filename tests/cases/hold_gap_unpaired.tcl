# The worst register pin at FF left without its hold check, so the routed side misses an endpoint that the
# estimate has and the table must fail on the pairing

set untimed ""
foreach path [find_timing_paths -path_delay min -corner ff -group_path_count 100 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {![$pin is_top_level_port] && ![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    set untimed $pin
    break
  }
}
if {$untimed eq ""} {
  error "hold gap case: no register pin among the worst hold paths"
}
set_false_path -hold -to $untimed
puts "hold gap case: no hold check at [get_full_name $untimed]"
