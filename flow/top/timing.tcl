source [file join [file dirname [file normalize [info script]]] settings.tcl]

set mode $::env(TOP_MODE)
set stage $::env(TOP_STAGE)
set checkpoints [list \
  place        6_detail_place.odb \
  clock_tree   7_clock_tree.odb \
  global_route 8_global_route.odb \
  final        final/wae_top.odb]
open_stage $build_dir/[dict get $checkpoints $stage] {ss ff}
if {$stage ne "place"} {
  set ::clock_tree_built 1
}

# parasitics of the stage
# The constraints follow them, so that the port budgets count from the mean
# clock arrival on these wires.
switch $stage {
  place {
    estimate_parasitics -placement
    set title "placed, wires estimated from placement, ideal clocks"
  }
  clock_tree {
    estimate_parasitics -placement
    set title "clock tree built and repaired, wires estimated from placement"
  }
  global_route {
    estimate_parasitics -global_routing
    set title "globally routed, wires estimated from the global routes"
  }
  final {
    read_spef $build_dir/final/wae_top.spef
    set title "routed and filled, extracted parasitics"
  }
}
read_sdc $::env(TOP_SDC_[string toupper $mode])

set summary [join [lmap line [split [corner_slacks] "\n"] {string cat "$mode  " $line}] "\n"]
puts $summary

set report [open $report_dir/timing_${stage}_$mode.rpt w]
puts $report "$title, slice view $slice_views\n"
puts $report $summary

# cells by threshold flavour, without taps and fill
set flavours [dict create R 0 L 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
    incr cells
  }
}
puts $report ""
dict for {flavour count} $flavours {
  puts $report [format "%-3s cells %6d  %4.1f %%" $flavour $count [expr {100.0 * $count / $cells}]]
}
if {$stage ne "place" && $mode eq "func"} {
  puts $report "\nlate clock arrivals at the slow corner\n[clock_figures]"
  write_group_report $report_dir/clock_groups_${stage}_timing.rpt \
    "clock groups of the top, late arrival at SS in ps, $title" [list [group_spread [clock_groups]]]
}
puts $report ""
close $report

report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded \
  >> $report_dir/timing_${stage}_$mode.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded \
  >> $report_dir/timing_${stage}_$mode.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/timing_${stage}_$mode.rpt
check_setup -unconstrained_endpoints >> $report_dir/timing_${stage}_$mode.rpt
