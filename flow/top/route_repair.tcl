source [file join [file dirname [file normalize [info script]]] settings.tcl]

open_stage $build_dir/9_detail_route.odb {ss ff}
set_thread_count 8
set_mode func
set_routing_layers -signal $signal_layer_bottom-$top_signal_layer -clock $clock_layer_bottom-$top_signal_layer
trunk_layers

# The constraints are read once the wires are extracted, so that the port
# budgets count from the mean arrival of the routed tree.
proc extract_for_timing {} {
  global rcx_rules report_dir
  set spef $report_dir/route_repair.spef
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
  read_spef $spef
  return $spef
}
extract_for_timing
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FUNC)
set before [corner_slacks]
set route_args [list -or_seed $router_seed -bottom_routing_layer $signal_layer_bottom \
  -top_routing_layer $top_signal_layer]
set before_cells [llength [[ord::get_db_block] getInsts]]

# clock groups balanced again on the extracted routes
# Routed and extracted, the groups near the clock root came 70 to 76 ps
# earlier than on the global routes, and those at the east end of the trunk
# 15 to 25 ps later (release 1.0, run record Top closure), which left 158 ps
# of skew and early capture clocks on the worst setup paths. Each group is
# brought to the slices' sinks once more on the extracted wires: an early
# group gets delay buffers before its gate or strip buffer, a late one gives
# back some. The edits are placed, routed and extracted again.
set groups [clock_groups]
set spread_before [group_spread $groups]
set slice_slew [mean [lmap pin [slice_pins] {get_property $pin slew_max_rise}]]
set internal [clock_tree_paths $slice_views/wae_slice_ss.lib $slice_slew]
set target [expr {[slice_arrival] + [mean $internal]}]
run_hook edits_begin
set added 0
set removed 0

# Where the latest groups still come after the slices' sinks, the slices wait
# for them by whole delay steps before every column driver, as far as their
# latest extracted pin, one step later each time, stays under the pin limit
# less its margin.
set means [lmap spread [dict values $spread_before] {lindex $spread 0}]
set latest [lindex [lsort -real $means] [expr {int(0.95 * ([llength $means] - 1))}]]
set pin [latest_slice_pin]
set slice_delays 0
while {$target + $delay_step / 2 < $latest && $pin + $delay_step <= $slice_pin_limit - $slice_pin_margin &&
       $pin + $delay_step + [lindex $internal 1] <= $insertion_limit} {
  foreach driver [column_drivers] {
    delay_before $driver
    incr added
  }
  set pin [expr {$pin + $delay_step}]
  set target [expr {$target + $delay_step}]
  incr slice_delays
}
dict for {group spread} $spread_before {
  set mean [lindex $spread 0]
  if {$group in {west east}} {
    set mean [expr {$mean + $slice_delays * $delay_step}]
  }
  set count [expr {int(round(($target - $mean) / $delay_step))}]
  set driver [group_driver $group]
  for {set i 0} {$i < min($count, $max_delay_buffers)} {incr i} {
    delay_before $driver
    incr added
  }
  for {set i 0} {$i < -$count} {incr i} {
    if {![delay_remove $driver]} {
      break
    }
    incr removed
  }
}
run_hook edits_route $route_args $rcx_rules
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clock_delay_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
}
extract_for_timing
read_sdc $::env(TOP_SDC_FUNC)
set spread_after [group_spread $groups]
write_group_report $report_dir/clock_groups_route_repair.rpt \
  [format "clock groups of the top, late arrival at SS in ps on the extracted routes, before and after %d delay buffers were added and %d taken out; %d delays before each column driver, slice pins then %.1f ps at the latest; target %.1f ps" \
    $added $removed $slice_delays [latest_slice_pin] $target] \
  [list $spread_before $spread_after]
set balanced [corner_slacks]

# The last setup and hold misses are repaired on the extracted routes, in
# rounds that the router wires again and that are taken back if they lose.
run_hook before_repair
run_hook route_repair $route_repair_rounds $route_setup_margin $hold_margin $rcx_rules $route_args
set after [corner_slacks]

# Shift mode gets a round of its own, since its hold from the scan ports into
# the slices' chains missed by 17 ps once routed. The round repairs hold
# with func's scenes loaded beside shift's. Repaired under the shift
# constraints alone, which give every path ten periods, slews and loads took
# 3,552 buffers and 2,855 new sizes chosen without regard to func, and func
# lost 150 ps of setup; hold buffers for shift then went on func's worst
# paths (-53 ps at SS on the read-check inputs). Slews and loads are the same
# in both modes and were repaired under func, and no cell is sized down.
set spef [extract_for_timing]
read_sdc $::env(TOP_SDC_FUNC)
add_shift_scenes $spef repair
set shift_before [scene_slacks]
run_hook route_repair_hold $hold_margin $rcx_rules $route_args
set spef [extract_for_timing]
read_sdc $::env(TOP_SDC_FUNC)
add_shift_scenes $spef repair_after
set shift_after [scene_slacks]
file delete $spef
set after_cells [llength [[ord::get_db_block] getInsts]]

# checks
check_placement -verbose -report_file_name $report_dir/placement_route_repair.rpt
global_connect
check_supply_pins

# report
set report [open $report_dir/route_repair.rpt w]
puts $report "as routed, extracted, func\n$before\n"
puts $report "clock groups balanced again ($added delay buffers added, $removed taken out), func\n$balanced\n"
puts $report "after $route_repair_rounds rounds of repair on the extracted routes, func\n$after\n"
puts $report "both modes before the hold round\n$shift_before\n\nboth modes after\n$shift_after\n"
puts $report "instances $before_cells before, $after_cells after"
close $report

write_db $build_dir/10_route_repair.odb
