# Setup repair goes on after the worst end stops improving, to close the ends
# within reach, and prices 1 % of period at 10 % of area, since the strips have
# room to spare.
proc hook_before_placement {} {
  set_opt_config -close_reachable 1 -area_per_period 10
}

# Repairs time data as sign-off does, by the tables alone. By default they
# also buffer against crosstalk, which no limit asks for: at global route that
# added 220,000 buffers on nets over the slices and overflowed the strips.
proc hook_before_repair {} {
  set_opt_config -close_reachable 1 -area_per_period 10
  set_signoff_aim -placed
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
