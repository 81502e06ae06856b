source [file join [file dirname [file normalize [info script]]] settings.tcl]

# ECO on the routed design: hold buffers that lie on failing setup paths
#
# Hold is repaired on the global routes, where the clock groups near the root
# read 70 ps later than they are once routed. The buffers put in then stay
# when the groups are balanced again on the extracted routes, and on the
# transport and read-check inputs, whose registers stand beside their pins, a
# chain of them shared by all loads of an input pin held up its long branches
# (rck_req_data[8] to u_read_check.ready_q: -174.9 ps at SS, nine hold buffers
# of about 300 ps). A hold buffer on a path that misses setup is taken out
# where the hold slack through it, at both corners, exceeds the margin by its
# own delay; the ends that then miss hold in shift mode get buffers of their
# own on a hold round.

open_stage $build_dir/10_route_repair.odb {ss ff}
set_thread_count 8
set_mode func
set_routing_layers -signal $signal_layer_bottom-$top_signal_layer -clock $clock_layer_bottom-$top_signal_layer
trunk_layers

proc extract_for_timing {} {
  global rcx_rules report_dir
  set spef $report_dir/route_eco.spef
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
  read_spef $spef
  return $spef
}
extract_for_timing
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FUNC)
set before [corner_slacks]
set before_cells [llength [[ord::get_db_block] getInsts]]
set route_args [list -or_seed $router_seed -bottom_routing_layer $signal_layer_bottom \
  -top_routing_layer $top_signal_layer]

# hold buffers on failing setup paths, the latest first
proc pin_delay_min {inst} {
  set name [get_full_name $inst]
  set in [get_property [get_pins $name/A] arrival_min_rise]
  set out [get_property [get_pins $name/Y] arrival_min_rise]
  return [expr {$out - $in}]
}
set candidates {}
foreach inst [get_cells hold*] {
  if {![string match HB* [get_property $inst ref_name]] && ![string match BUF* [get_property $inst ref_name]]} {
    continue
  }
  set setup [get_property [get_pins [get_full_name $inst]/Y] slack_max]
  if {$setup < 0} {
    lappend candidates [list [get_full_name $inst] $setup]
  }
}
set candidates [lsort -real -index 1 $candidates]

run_hook edits_begin
set taken {}
foreach candidate $candidates {
  lassign $candidate name setup
  set inst [get_cells $name]
  set hold [get_property [get_pins $name/Y] slack_min]
  set delay [pin_delay_min $inst]
  if {[get_property [get_pins $name/Y] slack_max] >= 0} {
    continue
  }
  if {$hold - $delay > $hold_margin} {
    remove_buffers [list $name]
    lappend taken $name
  }
}

if {[llength $taken] > 0} {
  run_hook edits_route $route_args $rcx_rules
}
extract_for_timing
read_sdc $::env(TOP_SDC_FUNC)
set after_removal [corner_slacks]

# Shift mode gets a hold round, as in the routed repair, timed in both modes
# at once: its scenes join func's, so that no hold buffer for shift goes on a
# path that func needs fast. Func needs no round of its own, since each
# buffer went only where its hold slack covered its delay.
set spef [extract_for_timing]
read_sdc $::env(TOP_SDC_FUNC)
add_shift_scenes $spef eco
set shift_before [scene_slacks]
run_hook route_repair_hold $hold_margin $rcx_rules $route_args
set spef [extract_for_timing]
read_sdc $::env(TOP_SDC_FUNC)
add_shift_scenes $spef eco_after
set shift_after [scene_slacks]
file delete $spef
set after_cells [llength [[ord::get_db_block] getInsts]]

# checks
check_placement -verbose -report_file_name $report_dir/placement_route_eco.rpt
global_connect
check_supply_pins

# report
set report [open $report_dir/route_eco.rpt w]
puts $report "as repaired on the extracted routes, func\n$before\n"
puts $report "[llength $candidates] hold buffers on failing setup paths, [llength $taken] taken out, func\n$after_removal\n"
puts $report "both modes before the hold round\n$shift_before\n\nboth modes after\n$shift_after\n"
puts $report "instances $before_cells before, $after_cells after"
puts $report "\ntaken out:\n[join $taken \n]"
close $report

write_db $build_dir/10_route_eco.odb
