source [file join [file dirname [info script]] .. flow common.tcl]

set report_file $::env(FLAT_REPORT)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set slice_netlist $::env(FLAT_SLICE_NETLIST)
set slice_spef $::env(FLAT_SLICE_SPEF)
set sdc $::env(FLAT_SDC)
set mode $::env(FLAT_MODE)
set corner [string tolower $::env(FLAT_CORNER)]
set pll_lef views/wae_pll.lef
set pll_lib views/wae_pll_$corner.lib
set slice_copies 8
set path_count 5

set results {}
proc verdict {name ok detail} {
  lappend ::results [expr {$ok ? "PASS" : "FAIL"}] $name $detail
}
proc note {name detail} {
  lappend ::results INFO $name $detail
}
set details {}
proc finish {} {
  set failures 0
  set report [open $::report_file w]
  puts $report "flat timing of wae_top and its slices, $::mode mode, $::corner corner, extracted parasitics"
  foreach {state name detail} $::results {
    puts $report [format "%-4s %-6s %-5s %-12s %s" $state $::mode $::corner $name $detail]
    if {$state eq "FAIL"} {
      incr failures
    }
  }
  puts $report $::details
  close $report
  exit [expr {$failures > 0}]
}

foreach file [list $top_netlist $top_spef $slice_netlist $slice_spef $sdc $pll_lib] {
  if {![file readable $file]} {
    verdict inputs 0 "$file not found: flat timing needs both routed netlists and their parasitics"
    finish
  }
}

# both levels linked with their hierarchy, so that each slice copy takes its own parasitics
set_thread_count $thread_count
read_physical
read_lef $pll_lef
foreach lib [corner_libs [string toupper $corner]] {
  read_liberty $lib
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}
read_liberty $pll_lib
read_verilog $slice_netlist
read_verilog $top_netlist
link_design -hier wae_top

# parasitics of the top, then of each slice copy under its instance name
read_spef $top_spef
set slices [lsort [lmap cell [get_cells -filter "ref_name =~ wae_slice*" *] { get_full_name $cell }]]
foreach slice $slices {
  read_spef -path $slice $slice_spef
}
verdict slices [expr {[llength $slices] == $slice_copies}] \
  "[llength $slices] copies of wae_slice linked with $slice_spef, $slice_copies expected: [join $slices { }]"

# The slices' constraints derate the memories by 10 %, because their views
# are typical only. The top's constraints do not, so the derate is set here.
set ::clock_tree_built 1
read_sdc $sdc
set memories [get_lib_cells [lmap master $macro_masters { string cat */ $master }]]
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late 1.10 $memories

# worst and total slack
foreach {check name} {max setup min hold} {
  set worst [worst_slack -$check]
  set total [total_negative_slack -$check]
  verdict $name [expr {$worst >= 0.0}] [format "WNS %8.1f ps, TNS %10.1f ps" $worst $total]
}

# Nets without parasitics make the timing optimistic. A few tie and
# constant nets have none, so up to one in a hundred nets may go without.
with_output_to_variable annotation { report_parasitic_annotation }
set unannotated -1
regexp {Found\s+(\d+)\s+unannotated} $annotation -> unannotated
set nets [llength [get_nets -hierarchical *]]
verdict parasitics [expr {$unannotated >= 0 && $unannotated <= $nets / 100}] \
  "$unannotated of $nets nets without extracted parasitics, at most [expr {$nets / 100}]"

# endpoints without a check
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints -verbose }
set open_ends [lmap line [lsearch -all -inline [split $unconstrained "\n"] "  *"] { string trim $line }]
note unconstrained "[llength $open_ends] endpoints without a timing check [lrange $open_ends 0 9]"

# worst paths of each group, then in full
foreach check {max min} {
  set name [expr {$check eq "max" ? "setup" : "hold"}]
  foreach path [find_timing_paths -path_delay $check -group_path_count $path_count -sort_by_slack] {
    note $name-path [format "%8.1f ps  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count $path_count -format full_clock_expanded -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count $path_count -format full_clock_expanded -digits 1
}
set details "\n$annotation\n$paths"

finish
