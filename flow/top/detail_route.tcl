source [file join [file dirname [file normalize [info script]]] settings.tcl]

open_stage $build_dir/8_global_route.odb

# the router alone takes eight threads, since nothing else runs beside it
set_thread_count 8
set_routing_layers -signal $signal_layer_bottom-$top_signal_layer -clock $clock_layer_bottom-$top_signal_layer
trunk_layers

set markers [route_in_detail $report_dir/route_drc.rpt]

# Markers left after the last call are reported and the layout goes on, so
# that the sign-off run judges them with everything else.
set report [open $report_dir/detail_route.rpt w]
puts $report "router markers after each call: [join $markers {, }]"
close $report
if {[lindex $markers end] > 0} {
  puts "WARNING: [lindex $markers end] routing markers remain after [llength $markers] calls"
}

write_db $build_dir/9_detail_route.odb
