source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set build $::env(SLICE_BUILD)
set stage $::env(STAGE)
set mode $::env(MODE)

set checkpoints [list \
  place        6_detail_place.odb \
  clock_tree   7_clock_tree.odb \
  global_route 8_global_route.odb \
  final        final/$design.odb]
read_db $build/[dict get $checkpoints $stage]
read_corner_libraries
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer

# parasitics of the stage
switch $stage {
  place {
    estimate_parasitics -placement
    set title "placed, parasitics estimated from placement, ideal clocks"
  }
  clock_tree {
    estimate_parasitics -placement
    set title "clock tree built and repaired, parasitics estimated from placement"
  }
  global_route {
    estimate_parasitics -global_routing
    set title "globally routed, parasitics estimated from the global routes"
  }
  final {
    read_spef $build/final/$design.spef
    set title "routed and filled, extracted parasitics"
  }
}

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints find when they are read, so they follow the wires.
read_constraints $::env(SDC)

set report $build/reports/timing_${stage}_$mode.rpt
set summary [join [lmap line [split [corner_slacks] "\n"] { string cat "$mode  " $line }] "\n"]
puts $summary

# worst path of each group, since a bounded input can hide the register paths
set groups {}
foreach corner {ss ff} {
  foreach check {max min} {
    foreach path [find_timing_paths -path_delay $check -corner $corner -group_path_count 1] {
      lappend groups [format "%s %-5s %8.1f ps  %s -> %s" $corner [expr {$check eq "max" ? "setup" : "hold"}] \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}

with_output_to_variable paths {
  report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set file [open $report.new w]
puts $file "$title\n"
puts $file $summary
puts $file "\nworst path of each group:\n[join $groups \n]\n"
if {$stage ne "place" && $mode eq "func"} {
  puts $file "clock arrivals, registers by the middle of early and late\n[clock_tree_summary]\n"
}
puts $file $paths
close $file
file rename -force $report.new $report
