source [file join [file dirname [info script]] .. flow common.tcl]

set report_file $::env(CLOCK_REPORT)
set top_netlist $::env(CLOCK_TOP_NETLIST)
set slice_netlist $::env(CLOCK_SLICE_NETLIST)
set top_spef $::env(CLOCK_TOP_SPEF)
set slice_spef $::env(CLOCK_SLICE_SPEF)
set sdc $::env(CLOCK_SDC)
set pll_lef views/wae_pll.lef
set pll_lib views/wae_pll_ss.lib

# budgets of the specification, in ps from u_pll/CLKOUT
set sink_limit 595.0
set port_limit 150.0
set skew_limit 100.0
set pin_limit 300.0
set slice_limit 250.0
set forwarded_ports {tp_clk hb_clk}
set max_leaf_sinks 200

set results {}
proc verdict {name ok detail} {
  lappend ::results [expr {$ok ? "PASS" : "FAIL"}] $name $detail
}
proc finish {} {
  set failures 0
  set report [open $::report_file w]
  puts $report "clock tree of wae_top and its slices, flat, slow corner with the late derate of $::sdc"
  foreach {state name detail} $::results {
    puts $report [format "%-4s %-18s %s" $state $name $detail]
    if {$state eq "FAIL"} {
      incr failures
    }
  }
  close $report
  exit [expr {$failures > 0}]
}

foreach file [list $top_netlist $slice_netlist $top_spef $slice_spef $sdc] {
  if {![file readable $file]} {
    verdict inputs 0 "$file not found: the flat measure needs both routed netlists and their parasitics"
    finish
  }
}

# both netlists, linked with their hierarchy so that each slice copy takes its own parasitics
read_physical
read_lef $pll_lef
read_timing_libraries
read_liberty $pll_lib
read_verilog $slice_netlist
read_verilog $top_netlist
link_design -hier wae_top

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# one SPEF for the top and one for each placed copy of the slice
read_spef $top_spef
set slices [lsort [lmap cell [get_cells -filter "ref_name =~ wae_slice*" *] { get_full_name $cell }]]
foreach slice $slices {
  read_spef -path $slice $slice_spef
}
if {[llength $slices] == 0} {
  verdict slices 0 "no wae_slice in $top_netlist"
  finish
}
# arrivals are read as properties, which need a timing update first
report_worst_slack -max

proc late_arrival {pin} {
  set rise [get_property $pin arrival_max_rise]
  if {$rise eq "" || $rise eq "INF" || $rise eq "-INF"} {
    return ""
  }
  return $rise
}

# A forwarded clock leaves on both edges, so a port takes the later of its
# rising delay and its falling delay after the source's falling edge, at half
# the period since clk_core is created without a waveform.
proc late_edge_delay {pin} {
  set rise [late_arrival $pin]
  set fall [get_property $pin arrival_max_fall]
  if {$rise eq "" || $fall eq "" || $fall eq "INF" || $fall eq "-INF"} {
    return ""
  }
  set fall_edge [expr {[get_property [get_clocks clk_core] period] / 2.0}]
  return [expr {max($rise, $fall - $fall_edge)}]
}

# sinks: flip-flop and memory clock pins, by level
set sinks [all_registers -clock clk_core -edge_triggered -clock_pins]
foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  lappend sinks {*}[get_pins -of_objects $macro -filter "name =~ *clk"]
}
set arrivals {}
set unclocked {}
foreach pin $sinks {
  set name [get_full_name $pin]
  set arrival [late_arrival $pin]
  if {$arrival eq ""} {
    lappend unclocked $name
    continue
  }
  dict set arrivals $name $arrival
}
verdict sinks_clocked [expr {[llength $unclocked] == 0 && [dict size $arrivals] > 0}] \
  "[dict size $arrivals] sinks clocked by the tree, [llength $unclocked] without an arrival [lrange $unclocked 0 2]"

# Without a tree, one net carries the top's thousands of sinks. A built
# tree leaves no net with more than a few dozen.
set fanouts {}
foreach pin $sinks {
  set name [get_full_name $pin]
  if {![string match u_slice_* $name]} {
    dict incr fanouts [get_full_name [get_nets -of_objects $pin]]
  }
}
set widest [lrange [lsort -integer -stride 2 -index 1 -decreasing $fanouts] 0 1]
verdict tree_built [expr {[dict size $fanouts] > 0 && [lindex $widest 1] <= $max_leaf_sinks}] \
  "the top's sinks hang on [dict size $fanouts] nets, at most [lindex $widest 1] on [lindex $widest 0]"

set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
set deepest [lindex [lsort -real -stride 2 -index 1 -decreasing $arrivals] 0]
verdict insertion [expr {$latest <= $sink_limit}] \
  [format "%.1f ps at most, at %s, limit %.0f ps" $latest $deepest $sink_limit]
verdict skew [expr {$latest - $earliest <= $skew_limit}] \
  [format "%.1f ps between %.1f and %.1f ps over every sink of both levels, limit %.0f ps" \
    [expr {$latest - $earliest}] $earliest $latest $skew_limit]

# forwarded clock ports
foreach port $forwarded_ports {
  if {[catch {late_edge_delay [get_ports $port]} arrival]} {
    set arrival ""
    foreach pin [get_pins -of_objects [get_nets $port]] {
      if {[get_property $pin direction] eq "output"} {
        set arrival [late_edge_delay $pin]
      }
    }
  }
  if {$arrival eq ""} {
    verdict $port 0 "no clock arrival at the port"
  } else {
    verdict $port [expr {$arrival <= $port_limit}] [format "%.1f ps, limit %.0f ps" $arrival $port_limit]
  }
}

# A hierarchical pin has no arrival of its own, so a slice's clock pin is
# read at the first cells inside that its port net reaches. The short wire
# from the pin to those cells is then counted in the top's share.
foreach slice $slices {
  set inside [dict filter $arrivals key "$slice/*"]
  set entry ""
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $slice/clk]] {
    set arrival [late_arrival $pin]
    if {[get_property $pin direction] eq "input" && $arrival ne "" && ($entry eq "" || $arrival < $entry)} {
      set entry $arrival
    }
  }
  if {[dict size $inside] == 0 || $entry eq ""} {
    verdict pin_$slice 0 "no sinks or no clock arrival inside $slice"
    continue
  }
  verdict pin_$slice [expr {$entry <= $pin_limit}] [format "%.1f ps at the clock pin, limit %.0f ps" $entry $pin_limit]
  set slice_latest [tcl::mathfunc::max {*}[dict values $inside]]
  set slice_earliest [tcl::mathfunc::min {*}[dict values $inside]]
  verdict latency_$slice [expr {$slice_latest - $entry <= $slice_limit}] \
    [format "%.1f ps from the clock pin to the latest sink, spread %.1f ps over %d sinks, limit %.0f ps" \
      [expr {$slice_latest - $entry}] [expr {$slice_latest - $slice_earliest}] [dict size $inside] $slice_limit]
}

finish
