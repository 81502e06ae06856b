source [file join [file dirname [info script]] .. flow common.tcl]

set report_file $::env(BUDGET_REPORT)
set corner [string tolower $::env(BUDGET_CORNER)]
set top_netlist $::env(BUDGET_TOP_NETLIST)
set top_spef $::env(BUDGET_TOP_SPEF)
set slice_netlist $::env(BUDGET_SLICE_NETLIST)
set slice_spef $::env(BUDGET_SLICE_SPEF)
set sdc constraints/wae_top_func.sdc
set limits signoff/wae_slice.toml
set slice_sdc constraints/wae_slice_func.sdc
set pll_lib views/wae_pll_$corner.lib
set slice_copies 8

set results {}
proc verdict {name ok detail} {
  lappend ::results [expr {$ok ? "PASS" : "FAIL"}] $name $detail
}
set table {}
proc finish {} {
  set failures 0
  set report [open $::report_file w]
  puts $report "slice port budgets against flat timing of wae_top and its slices, func mode, $::corner corner\n"
  foreach {state name detail} $::results {
    puts $report [format "%-4s %-3s %-16s %s" $state $::corner $name $detail]
    if {$state eq "FAIL"} {
      incr failures
    }
  }
  puts $report "\n$::table"
  close $report
  exit [expr {$failures > 0}]
}

foreach file [list $top_netlist $top_spef $slice_netlist $slice_spef $sdc $slice_sdc $limits $pll_lib] {
  if {![file readable $file]} {
    verdict inputs 0 "$file not found: the budgets need both routed netlists and their parasitics"
    finish
  }
}

# budgets of the slice's ports, outside the slice
set file [open $limits]
set text [read $file]
close $file
if {![regexp {input_ns\s*=\s*\[\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $text -> input_min input_max]
    || ![regexp {output_ns\s*=\s*\[\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $text -> output_min output_max]} {
  verdict inputs 0 "no input_ns and output_ns under \[\[timing.port\]\] in $limits"
  finish
}
set budget [dict create \
  input,max [expr {$input_max * 1000.0}] input,min [expr {$input_min * 1000.0}] \
  output,max [expr {$output_max * 1000.0}] output,min [expr {$output_min * 1000.0}]]

# both levels linked with their hierarchy, each slice copy with its own parasitics
set_thread_count $thread_count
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
read_spef $top_spef
set slices [lsort [lmap cell [get_cells -filter "ref_name =~ wae_slice*" *] { get_full_name $cell }]]
foreach slice $slices {
  read_spef -path $slice $slice_spef
}
verdict slices [expr {[llength $slices] == $slice_copies}] "[llength $slices] copies of wae_slice, $slice_copies expected"

# The top's constraints do not derate the memories, whose views are typical only, so that is done here.
set ::clock_tree_built 1
read_sdc $sdc
set memories [get_lib_cells [lmap master $macro_masters { string cat */ $master }]]
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late 1.10 $memories

# period and uncertainty of the slice's own checks
set period [get_property [get_clocks clk_core] period]
set file [open $slice_sdc]
set text [read $file]
close $file
if {![regexp -- {set_clock_uncertainty -setup ([0-9.]+)} $text -> uncertainty_setup]
    || ![regexp -- {set_clock_uncertainty -hold ([0-9.]+)} $text -> uncertainty_hold]} {
  verdict inputs 0 "no setup and hold uncertainty in $slice_sdc"
  finish
}

# Each slice counts its budgets from the register nearest the mean clock
# arrival at its own registers, early for hold and late for setup, as its
# constraints do. Memories and clock gates are no registers here.
proc reference_arrival {slice} {
  global macro_masters
  set pins {}
  set middles {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {![string match $slice/* $name]} {
      continue
    }
    set master [get_name [get_property [get_property $pin instance] liberty_cell]]
    if {$master in $macro_masters || [string match ICG* $master]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    lappend pins [list $name $early $late]
    lappend middles [expr {($early + $late) / 2.0}]
  }
  set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
  set best {}
  foreach entry $pins {
    lassign $entry name early late
    set off [expr {abs(($early + $late) / 2.0 - $mean)}]
    if {$best eq "" || $off < [lindex $best 0]} {
      set best [list $off $name $early $late]
    }
  }
  return [list [llength $pins] $mean {*}[lrange $best 1 end]]
}

set references {}
foreach slice $slices {
  lassign [reference_arrival $slice] count mean name early late
  dict set references $slice [list $early $late]
  append table [format "%-10s %5d registers, mean clock arrival %6.1f ps, reference %s early %6.1f ps late %6.1f ps\n" \
    $slice $count $mean $name $early $late]
}
append table "\n"

# Per pin, the delay that the top takes outside the slice, in the terms of
# the slice's own constraints:
#   input, setup   latest arrival at the pin after the late reference
#   input, hold    earliest arrival at the pin after the early reference
#   output, setup  the period, less uncertainty, less the latest required time after the early reference
#   output, hold   the earliest required time after the late reference, less uncertainty, with its sign turned
# Setup is judged at the slow corner and hold at the fast one.
set check [expr {$corner eq "ff" ? "min" : "max"}]
set unbudgeted {clk rst_n scan_en test_mode}
set ports {}
foreach slice $slices {
  lassign [dict get $references $slice] early late
  foreach pin [get_pins $slice/*] {
    set port [string range [get_full_name $pin] [string length $slice/] end]
    set bus [regsub {\[[0-9]+\]$} $port ""]
    if {$bus in $unbudgeted} {
      continue
    }
    set direction [get_property $pin direction]
    set outside ""
    set worst ""
    foreach rf {rise fall} {
      set arrival [get_property $pin arrival_${check}_$rf]
      set slack [get_property $pin slack_${check}_$rf]
      if {$arrival eq "" || $slack eq "" || abs($slack) > 1e20} {
        continue
      }
      switch $direction,$check {
        input,max { set used [expr {$arrival - $late}] }
        input,min { set used [expr {$arrival - $early}] }
        output,max { set used [expr {$period - $uncertainty_setup - ($arrival + $slack - $early)}] }
        output,min { set used [expr {($late + $uncertainty_hold) - ($arrival - $slack)}] }
      }
      if {$outside eq "" || ($check eq "max" ? $used > $outside : $used < $outside)} {
        set outside $used
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$outside eq ""} {
      dict lappend ports $bus [list $direction "" "" $slice $port]
      continue
    }
    dict lappend ports $bus [list $direction $outside $worst $slice $port]
  }
}

# worst over the bits of a port and the eight slices
set misses 0
set untimed {}
append table [format "%-12s %-6s %8s %10s %-26s %9s %10s %s\n" port dir budget "outside" "worst pin" margin "flat slack" "worst pin"]
foreach bus [lsort [dict keys $ports]] {
  set entries [dict get $ports $bus]
  set direction [lindex $entries 0 0]
  set limit [dict get $budget $direction,$check]
  set outside ""
  set slack ""
  foreach entry $entries {
    lassign $entry unused used worst slice port
    if {$used eq ""} {
      lappend untimed $slice/$port
      continue
    }
    if {$outside eq "" || ($check eq "max" ? $used > [lindex $outside 0] : $used < [lindex $outside 0])} {
      set outside [list $used $slice/$port]
    }
    if {$slack eq "" || $worst < [lindex $slack 0]} {
      set slack [list $worst $slice/$port]
    }
  }
  if {$outside eq ""} {
    continue
  }
  set margin [expr {$check eq "max" ? $limit - [lindex $outside 0] : [lindex $outside 0] - $limit}]
  if {$margin < 0.0} {
    incr misses
  }
  append table [format "%-12s %-6s %8.1f %10.1f %-26s %9.1f %10.1f %s  %s\n" $bus $direction $limit \
    [lindex $outside 0] [lindex $outside 1] $margin [lindex $slack 0] [lindex $slack 1] \
    [expr {$margin < 0.0 ? "MISS" : "met"}]]
}

set kind [expr {$check eq "max" ? "setup" : "hold"}]
verdict budgets_$kind [expr {$misses == 0}] \
  "$misses of [dict size $ports] slice ports take more than their budget outside the slice ($kind, worst of [llength $slices] slices)"
verdict timed [expr {[llength $untimed] == 0}] \
  "[llength $untimed] slice pins without a timed path [lrange $untimed 0 9]"
finish
