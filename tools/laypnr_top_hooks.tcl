# Setup repair goes on after the worst end stops improving, to close the ends
# within reach, and prices 1 % of period at 10 % of area, since the strips have
# room to spare.
proc hook_before_placement {} {
  set_opt_config -close_reachable 1 -area_per_period 10 -keep_port_buffers 1
}

# Repairs time data as sign-off does, by the tables alone. By default they
# also buffer against crosstalk, which no limit asks for: at global route that
# added 220,000 buffers on nets over the slices and overflowed the strips.
# Under that aim the repairs also take out the buffers of ports whose outside
# the constraints give, which sign-off's port check wants kept.
proc hook_before_repair {} {
  set_opt_config -close_reachable 1 -area_per_period 10 -keep_port_buffers 1
  set_signoff_aim -placed
}

# The last misses are repaired on the extracted routes, and each round is
# routed and extracted again and taken back if it loses.
proc hook_route_repair {rounds setup_margin hold_margin rules route_args} {
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -route_args $route_args
}

# A round for hold, for shift mode: no repair of slews and loads, and no
# cell sized down for hold. With func's scenes loaded too, the round also
# repairs func's setup up to the margin given.
proc hook_route_repair_hold {hold_margin rules route_args {setup_margin 0}} {
  repair_routed_timing -rounds 1 -setup_margin $setup_margin -hold_margin $hold_margin -skip_design -skip_layers \
    -hold_args [list -skip_size_down] -extract_args [list -ext_model_file $rules] -route_args $route_args
}

# Edits of a routed design: the first call opens the session, the second
# places the cells that changed, routes their nets in detail and extracts.
proc hook_edits_begin {} {
  follow_edits
}

proc hook_edits_route {route_args rules} {
  return [follow_edits -detailed -route_args $route_args -extract_args [list -ext_model_file $rules]]
}

# The router keeps the trunk and branch nets of the hand-built tree to their
# layers, and the tree builder holds the strips' trees to a skew limit, since
# otherwise it spends skew on timing and undoes the balance with the slices.
proc hook_clock_trunk_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

proc hook_clock_tree_options {} {
  return [list -max_skew $::leaf_skew]
}

# The same, with the detailed routing left to the caller.
proc hook_edits_route_global {} {
  return [follow_edits]
}
