source [file join [file dirname [file normalize [info script]]] settings.tcl]

open_stage $build_dir/7_clock_tree.odb {ss ff}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FUNC)
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_bottom-$top_signal_layer -clock $clock_layer_bottom-$top_signal_layer
trunk_layers

# A route without overflow writes no congestion report, so old ones go first.
file delete {*}[glob -nocomplain $report_dir/congestion*.rpt]
global_route -congestion_report_file $report_dir/congestion_first.rpt
estimate_parasitics -global_routing

# clock groups balanced again on the global routes
# The tree was balanced on wires estimated from the placement. Each group that
# comes early of the slices' sinks on the global routes gets delay buffers
# before its gate or strip buffer, and the slices wait for groups that come
# late, so that hold is repaired on a balanced tree.
set groups [clock_groups]
set spread_before [group_spread $groups]
set slice_slew [mean [lmap pin [slice_pins] {get_property $pin slew_max_rise}]]
set internal [clock_tree_paths $slice_views/wae_slice_ss.lib $slice_slew]
set slice_before [slice_arrival]
global_route -start_incremental
set slice_delays 0
set latest [tcl::mathfunc::max {*}[lmap spread [dict values $spread_before] {lindex $spread 0}]]
while {$slice_delays < $max_slice_delays && [slice_arrival] + [mean $internal] + $delay_step / 2 < $latest} {
  foreach column {0 1} {
    delay_before [[ord::get_db_block] findInst clock_column_$column]
  }
  incr slice_delays
  estimate_parasitics -global_routing
}
set target [expr {[slice_arrival] + [mean $internal]}]
set group_delays 0
for {set pass 0} {$pass < 2} {incr pass} {
  dict for {group spread} [group_spread $groups] {
    set count [expr {min(int(round(($target - [lindex $spread 0]) / $delay_step)), $max_delay_buffers)}]
    for {set i 0} {$i < $count} {incr i} {
      delay_before [group_driver $group]
      incr group_delays
    }
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/congestion_balance.rpt
  estimate_parasitics -global_routing
  if {$pass == 0} {
    global_route -start_incremental
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clock_delay_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
}
set spread_after [group_spread $groups]
write_group_report $report_dir/clock_groups_global_route.rpt \
  [format "clock groups of the top, late arrival at SS in ps on the global routes, before and after %d delay buffers; slice pins %.1f then %.1f ps after %d delays each; target %.1f ps" \
    $group_delays $slice_before [slice_arrival] $slice_delays $target] \
  [list $spread_before $spread_after]

# The port budgets count from the mean clock arrival on the global routes.
read_sdc $::env(TOP_SDC_FUNC)
set before [corner_slacks]

# repair on the global routes
# Slews and loads were repaired after the tree. Another pass here buffers the
# long nets over the slices against crosstalk, which no limit asks for.
global_route -start_incremental
run_hook before_repair
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
estimate_parasitics -global_routing
set after [corner_slacks]

# Shift mode holds the resets to the scan clock, as at the clock tree. It
# gets an incremental round of its own, so that the functional repair is
# routed while its constraints are loaded.
global_route -start_incremental
set_mode shift
read_sdc $::env(TOP_SDC_SHIFT)
estimate_parasitics -global_routing
read_sdc $::env(TOP_SDC_SHIFT)
set shift_before [corner_slacks]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
check_placement -verbose -report_file_name $report_dir/placement_global_route.rpt
global_connect
check_supply_pins

# overflow, one report entry for each overfull gcell edge
set edges 0
set overflow 0
foreach file [glob -nocomplain $report_dir/congestion.rpt] {
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {congestion:(\d+)} $line -> tracks]} {
      incr edges
      incr overflow $tracks
    }
  }
  close $handle
}

# report
estimate_parasitics -global_routing
set report [open $report_dir/global_route.rpt w]
puts $report "overflow $overflow tracks on $edges gcell edges\n"
puts $report "func before repair\n$before\n\nfunc after repair\n$after\n"
puts $report "shift before its hold repair\n$shift_before\n\nshift after, rerouted\n[corner_slacks]"
close $report
if {$overflow > 0} {
  stop_flow "global route overflows by $overflow tracks on $edges gcell edges"
}

write_db $build_dir/8_global_route.odb
