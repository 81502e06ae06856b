source [file join [file dirname [file normalize [info script]]] settings.tcl]

open_stage $build_dir/9_detail_route.odb {ss ff}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FUNC)
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_bottom-$top_signal_layer -clock $clock_layer_bottom-$top_signal_layer
trunk_layers

# Repair on extracted wires, since the global routes foretell setup only to
# within some tens of ps. The incremental global route takes the wires off
# every net whose pins change, and the router wires them again.
set spef $report_dir/route_repair.spef
proc extract_for_timing {spef} {
  global rcx_rules
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
  read_spef $spef
}

# A round of repair on the extracted routes took 1,830 setup and 9,893 hold
# buffers and left the router 9,303 markers, so the routed layout is only
# measured here until the clock tree's skew is brought nearer the estimates.
set route_repair_rounds 0
set route_setup_margin 10
set rounds {}
set markers {}
while {1} {
  extract_for_timing $spef
  lappend rounds [corner_slacks]
  if {([worst_slack -max] >= 0 && [worst_slack -min] >= 0) || [llength $rounds] > $route_repair_rounds} {
    break
  }
  global_route -start_incremental
  run_hook before_repair
  repair_timing -setup -setup_margin $route_setup_margin
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  detailed_placement
  global_route -end_incremental
  lappend markers {*}[route_in_detail $report_dir/route_repair_drc.rpt]
  if {[lindex $markers end] > 0} {
    stop_flow "[lindex $markers end] routing markers remain after the repair"
  }
}
file delete $spef

# checks
check_placement -verbose -report_file_name $report_dir/placement_route_repair.rpt
global_connect
check_supply_pins

# report
set report [open $report_dir/route_repair.rpt w]
set index 0
foreach slacks $rounds {
  puts $report "[expr {$index ? "after round $index" : "as routed"}], extracted, func\n$slacks\n"
  incr index
}
puts $report "router markers after each call: [join $markers {, }]"
close $report

write_db $build_dir/10_route_repair.odb
