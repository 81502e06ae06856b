source [file join [file dirname [file normalize [info script]]] settings.tcl]

open_stage $build_dir/9_detail_route.odb {ss ff}
set_thread_count 8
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
  file delete $spef
}
extract_for_timing
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FUNC)
set before [corner_slacks]
set before_cells [llength [[ord::get_db_block] getInsts]]

# The last setup and hold misses are repaired on the extracted routes, in
# rounds that the router wires again and that are taken back if they lose.
set route_args [list -or_seed $router_seed -bottom_routing_layer $signal_layer_bottom \
  -top_routing_layer $top_signal_layer]
run_hook before_repair
run_hook route_repair $route_repair_rounds $route_setup_margin $hold_margin $rcx_rules $route_args
set after [corner_slacks]

# Shift mode gets a round of its own, since its hold from the scan ports into
# the slices' chains missed by 17 ps once routed.
set_mode shift
read_sdc $::env(TOP_SDC_SHIFT)
extract_for_timing
read_sdc $::env(TOP_SDC_SHIFT)
set shift_before [corner_slacks]
run_hook route_repair 1 $route_setup_margin $hold_margin $rcx_rules $route_args
set shift_after [corner_slacks]
set after_cells [llength [[ord::get_db_block] getInsts]]

# checks
check_placement -verbose -report_file_name $report_dir/placement_route_repair.rpt
global_connect
check_supply_pins

# report
set report [open $report_dir/route_repair.rpt w]
puts $report "as routed, extracted, func\n$before\n"
puts $report "after $route_repair_rounds rounds of repair on the extracted routes, func\n$after\n"
puts $report "shift before its round\n$shift_before\n\nshift after\n$shift_after\n"
puts $report "instances $before_cells before, $after_cells after"
close $report

write_db $build_dir/10_route_repair.odb
