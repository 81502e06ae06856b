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
# The tree was balanced on wires estimated from the placement, which came out
# some tens of ps early on the global routes. Each group is brought to the
# slices' sinks again: a group that comes early gets more delay buffers before
# its gate or strip buffer, and one that comes late gives back some of those
# that the clock tree stage put there.
set groups [clock_groups]
set spread_before [group_spread $groups]
set slice_slew [mean [lmap pin [slice_pins] {get_property $pin slew_max_rise}]]
set internal [clock_tree_paths $slice_views/wae_slice_ss.lib $slice_slew]
set target [expr {[slice_arrival] + [mean $internal]}]
set slice_before [slice_arrival]
set added 0
set removed 0
global_route -start_incremental

# Late groups first give back delays that the clock tree stage put before
# them. Groups that are still late then have the slices wait for them, as far
# as the insertion limit at the slices' deepest sinks allows, and every group
# is then brought to the new target.
proc balance_groups {only_late} {
  global groups target delay_step max_delay_buffers added removed report_dir group_offset
  dict for {group spread} [group_spread $groups] {
    set offset [expr {[dict exists $group_offset $group] ? [dict get $group_offset $group] : 0.0}]
    set count [expr {int(round(($target + $offset - [lindex $spread 0]) / $delay_step))}]
    set driver [group_driver $group]
    if {!$only_late} {
      for {set i 0} {$i < min($count, $max_delay_buffers)} {incr i} {
        delay_before $driver
        incr added
      }
    }
    for {set i 0} {$i < -$count} {incr i} {
      if {![delay_remove $driver]} {
        break
      }
      incr removed
    }
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/congestion_balance.rpt
  estimate_parasitics -global_routing
  global_route -start_incremental
}
# Port registers are counted against the mean arrival of them all, with no
# minimum delay outside. A group that mostly holds the registers behind input
# ports is aimed a little before the target, so that their paths from the
# pins need few hold buffers, and one that mostly holds those before output
# ports a little after it, within the port skew limit.
set inputs [get_ports -filter "direction == input" [lmap name $port_interfaces {string cat $name _*}]]
set outputs [get_ports -filter "direction == output" [lmap name $port_interfaces {string cat $name _*}]]
set port_side {}
foreach cell [get_fanout -from $inputs -endpoints_only -only_cells] {
  dict set port_side [get_full_name $cell]/CLK input
}
foreach cell [get_fanin -to $outputs -startpoints_only -only_cells] {
  dict set port_side [get_full_name $cell]/CLK output
}
set group_offset {}
set tally {}
dict for {pin group} $groups {
  dict incr tally "$group total"
  if {[dict exists $port_side $pin]} {
    dict incr tally "$group [dict get $port_side $pin]"
  }
}
foreach group [lsort -unique [dict values $groups]] {
  set total [dict get $tally "$group total"]
  foreach {side sign} {input -1.0 output 1.0} {
    if {[dict exists $tally "$group $side"] && 2 * [dict get $tally "$group $side"] >= $total} {
      dict set group_offset $group [expr {$sign * $port_group_offset}]
    }
  }
}

balance_groups 1
set means [lmap spread [dict values [group_spread $groups]] {lindex $spread 0}]
set latest [lindex [lsort -real $means] [expr {int(0.95 * ([llength $means] - 1))}]]
set slice_delays 0
while {[slice_arrival] + [mean $internal] < $latest - $delay_step / 2 && [slice_delay_allowed $internal]} {
  foreach driver [column_drivers] {
    delay_before $driver
  }
  incr slice_delays
  estimate_parasitics -global_routing
}
set target [expr {[slice_arrival] + [mean $internal]}]
balance_groups 0
balance_groups 0
global_route -end_incremental -congestion_report_file $report_dir/congestion_balance.rpt
estimate_parasitics -global_routing
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clock_delay_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
}
set spread_after [group_spread $groups]
write_group_report $report_dir/clock_groups_global_route.rpt \
  [format "clock groups of the top, late arrival at SS in ps on the global routes, before and after %d delay buffers were added and %d taken out; slice pins %.1f then %.1f ps after %d delays before each column; target %.1f ps" \
    $added $removed $slice_before [slice_arrival] $slice_delays $target] \
  [list $spread_before $spread_after]

# The port budgets count from the mean clock arrival on the global routes.
read_sdc $::env(TOP_SDC_FUNC)
set before [corner_slacks]

# repair on the global routes
# Slews and loads were repaired after the tree. Another pass here, with a
# margin, put its buffers beside the PLL ring, where the router then left 52
# markers.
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
# routed while its constraints are loaded. Sizing down is left to it: without
# that it took 3,871 hold buffers in place of 759, and the incremental route
# of the strips overflowed by 1,705 tracks before it was mended.
global_route -start_incremental
set_mode shift
read_sdc $::env(TOP_SDC_SHIFT)
estimate_parasitics -global_routing
read_sdc $::env(TOP_SDC_SHIFT)
set shift_before [corner_slacks]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
set shift_after [corner_slacks]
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
puts $report "shift before its hold repair\n$shift_before\n\nshift after, rerouted\n$shift_after\n"
close $report
# A few tracks over on one or two gcell edges, as a wide clock net beside a
# slice's edge once left after the last incremental route, are left to the
# detailed router, whose markers sign-off judges. More stops the flow.
if {$overflow > $overflow_left_to_router} {
  stop_flow "global route overflows by $overflow tracks on $edges gcell edges"
} elseif {$overflow > 0} {
  puts "WARNING: global route leaves $overflow tracks of overflow on $edges gcell edges to the detailed router"
}

write_db $build_dir/8_global_route.odb
