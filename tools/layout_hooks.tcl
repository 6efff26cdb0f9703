# laypnr's tree builder spends skew on timing unless -max_skew bounds it, so
# the port registers would drift from the mean clock arrival.
if {[info exists clock_max_skew]} {
  set clock_tree_bounds [list -max_skew $clock_max_skew -max_slew $clock_max_slew]
}

# laypnr repairs a routed layout in rounds that it routes and extracts again, and
# takes back a round that loses. Its setup repair stopped 20 ps short where it
# priced 1 % of the period at 2.8 % of area, so the period is priced higher,
# every gain is routed, and second tries and closing rounds are allowed.
proc repair_setup_routed {setup_margin hold_margin rcx_rules route_args} {
  set_opt_config -area_per_period 10
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -all_gains -more_rounds \
    -extract_args [list -ext_model_file $rcx_rules] -route_args $route_args
}
