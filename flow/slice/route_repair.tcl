source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set build $::env(SLICE_BUILD)

read_db $build/9_detail_route.odb
read_corner_libraries
set ::clock_tree_built 1
read_constraints $::env(SLICE_SDC_FUNC)
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top

# Repair on extracted wires, since the global routes foretell setup only to
# within about 55 ps. The incremental global route takes the wires off every
# net whose pins change, and the router wires them again.
# The timer leaves the nets of the scan enable out of the slew and load
# checks while its case analysis holds, and sign-off does not. The case is
# lifted for the counts and for repair_design only.
proc limit_violations {} {
  global scan_enable
  unset_case_analysis [get_ports $scan_enable]
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis 0 [get_ports $scan_enable]
  return $count
}

set spef $build/reports/route_repair.spef
set rounds {}
set markers {}
while {1} {
  extract_for_timing $spef
  read_constraints $::env(SLICE_SDC_FUNC)
  set limits [limit_violations]
  lappend rounds "[corner_slacks]\n$limits pins over their slew or load limit"
  if {([worst_slack -max] >= 0 && [worst_slack -min] >= $hold_floor && $limits == 0) ||
      [llength $rounds] > $route_repair_rounds} {
    break
  }
  global_route -start_incremental
  unset_case_analysis [get_ports $scan_enable]
  repair_design
  set_case_analysis 0 [get_ports $scan_enable]
  repair_timing -setup -setup_margin $route_setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  lappend markers {*}[route_in_detail $build/reports/route_repair_drc.rpt]
  if {[lindex $markers end] > 0} {
    stop_flow "[lindex $markers end] routing markers remain after the repair"
  }
}
file delete $spef

# checks
if {[catch {check_placement -verbose -report_file_name $build/reports/check_placement_route.rpt} message]} {
  stop_flow "illegal placement: $message"
}
global_connect
check_supply_pins

# report
set report [open $build/reports/route_repair.rpt w]
set index 0
foreach slacks $rounds {
  puts $report "[expr {$index ? "after round $index" : "as routed"}], extracted\n$slacks\n"
  incr index
}
puts $report "router markers after each call: [join $markers {, }]"
close $report

write_db $build/10_route_repair.odb
