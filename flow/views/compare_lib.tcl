source [file join [file dirname [file normalize [info script]]] .. common.tcl]
set_thread_count $thread_count
set side $::env(COMPARE_SIDE)
set work $::env(COMPARE_WORK)
set views $::env(VIEWS_OUT)
set sdc constraints/wae_top_func.sdc
set flat_table $work/flat_ss.tsv
set model_table $work/model_ss.tsv

proc write_table {name lines} {
  set file [open $name.new w]
  puts $file [join $lines "\n"]
  close $file
  file rename -force $name.new $name
}

proc read_table {name} {
  set file [open $name]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  return $lines
}

# worst setup and hold slack at every port that has a delay against a clock
proc port_slacks {} {
  set lines {}
  foreach port [get_ports *] {
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    if {![string is double -strict $setup] || abs($setup) > 1e20} {
      continue
    }
    if {![string is double -strict $hold] || abs($hold) > 1e20} {
      set hold ""
    }
    lappend lines [join [list port [get_full_name $port] [get_property $port direction] $setup $hold] "\t"]
  }
  return $lines
}

# The flat side times both levels at SS with the slices' parasitics, as the
# flat timing check does, and keeps the clock arrival at each reference
# register of the constraints, early and late.
if {$side eq "flat"} {
  foreach lib [corner_libs SS] {
    read_liberty $lib
  }
  foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
  }
  read_liberty views/wae_pll_ss.lib
  read_verilog $views/wae_slice.v
  read_verilog $views/wae_top.v
  link_design -hier wae_top
  read_spef $views/wae_top_ss.spef
  foreach slice [lsort [lmap cell [get_cells -filter "ref_name =~ wae_slice*" *] { get_full_name $cell }]] {
    read_spef -path $slice $views/wae_slice_ss.spef
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  set memories [get_lib_cells [lmap master $macro_masters { string cat */ $master }]]
  set_timing_derate -cell_delay -early 0.90 $memories
  set_timing_derate -cell_delay -late 1.10 $memories

  set lines {}
  foreach clock {clk_core ref_clk} {
    set pin [lindex [at_mean_arrival $clock] end]
    lappend lines [join [list reference $clock [get_full_name $pin] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] "\t"]
  }
  write_table $flat_table [concat $lines [port_slacks]]
  exit 0
}

# The model side places the top's Liberty in a wrapper whose ports carry the
# same names, the PLL's output included, and times it as the functional
# constraints do, with clk_core created on the model's pll_clkout pin. The
# clocks are propagated, so that the model's own tree latency counts. Each
# port delay gets the reference register's arrival from the flat side,
# because the model has no registers to take it from: late for an input's
# setup and an output's hold, early for the others.
set references {}
foreach line [read_table $flat_table] {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "reference"} {
    dict set references [lindex $fields 1] [lrange $fields 3 4]
  }
}

set ports {}
set file [open $views/wae_top.v]
set text [read $file]
close $file
foreach {match direction range name} [regexp -all -inline -line \
    {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?\\?([A-Za-z_][A-Za-z0-9_]*)\s*;} $text] {
  lappend ports [list $direction [string trim $range] $name]
}
lappend ports {input {} pll_clkout}
set wrapper $work/wae_top_wrapper.v
set out [open $wrapper w]
puts $out "module wae_top_wrapper ([join [lmap port $ports { lindex $port 2 }] {, }]);"
foreach port $ports {
  lassign $port direction range name
  puts $out "  $direction $range $name;"
}
puts $out "  wae_top u_top ([join [lmap port $ports { format ".%s(%s)" [lindex $port 2] [lindex $port 2] }] {, }]);"
puts $out "endmodule"
close $out

foreach lib [corner_libs SS] {
  read_liberty $lib
}
read_liberty $views/wae_top_ss.lib
read_verilog $wrapper
link_design wae_top_wrapper

# The functional constraints are taken line by line, with clk_core on the
# model's pin. The port delays are set below, and the exceptions on LOCK
# name a pin inside the top, which the view does not have.
set file [open $sdc]
set lines [split [read $file] "\n"]
close $file
set clock_of {}
set delays {}
set budgeted {}
foreach line $lines {
  set line [string map [list {get_pins u_pll/CLKOUT} {get_pins u_top/pll_clkout} \
    {[file join [file dirname [info script]] wae_top_common.sdc]} constraints/wae_top_common.sdc] $line]
  if {[regexp {^\s*set (\w+) \[at_mean_arrival (\w+)\]} $line -> name clock]} {
    dict set clock_of $name $clock
  } elseif {[regexp {^\s*set_(input|output)_delay \{\*\}\$(\w+) -(max|min) ([-0-9.]+) \$(\w+)} $line -> kind name check value group]} {
    lappend delays [list $kind [dict get $clock_of $name] $check $value $group]
  } elseif {[regexp {^\s*(#|$)} $line] || [string match *at_mean_arrival* $line] || [string match *u_pll/LOCK* $line]
            || [string match {*source /opt/signoff*} $line]} {
    continue
  } else {
    uplevel #0 $line
  }
}
foreach delay $delays {
  lassign $delay kind clock check value group
  lassign [dict get $references $clock] early late
  switch $kind,$check {
    input,max { set shifted [expr {$value + $late}] }
    input,min { set shifted [expr {$value + $early}] }
    output,max { set shifted [expr {$value - $early}] }
    output,min { set shifted [expr {$value - $late}] }
  }
  set_${kind}_delay -clock $clock -$check $shifted -add_delay [set ::$group]
  foreach port [set ::$group] {
    dict set budgeted [get_full_name $port] 1
  }
}
set_propagated_clock [all_clocks]
write_table $model_table [port_slacks]

# both sides by port, worst bit of each bus, for the ports with a budget
proc by_bus {table} {
  set found {}
  foreach line [read_table $table] {
    lassign [split $line "\t"] kind name direction setup hold
    if {$kind ne "port" || ![dict exists $::budgeted $name]} {
      continue
    }
    dict set found $name [list [regsub {\[[0-9]+\]$} $name ""] $direction $setup $hold]
  }
  return $found
}
set flat [by_bus $flat_table]
set model [by_bus $model_table]

set rows {}
set missing {}
set widest 0.0
foreach name [dict keys $flat] {
  lassign [dict get $flat $name] bus direction flat_setup flat_hold
  if {![dict exists $model $name]} {
    lappend missing $name
    continue
  }
  lassign [dict get $model $name] unused unused model_setup model_hold
  set setup_gap [expr {$model_setup - $flat_setup}]
  set hold_gap [expr {$model_hold - $flat_hold}]
  foreach gap [list $setup_gap $hold_gap] {
    set widest [expr {max($widest, abs($gap))}]
  }
  if {![dict exists $rows $bus]} {
    dict set rows $bus [list $direction 0 1e30 1e30 1e30 1e30 0.0 0.0]
  }
  lassign [dict get $rows $bus] direction bits fs ms fh mh sg hg
  dict set rows $bus [list $direction [incr bits] [expr {min($fs, $flat_setup)}] [expr {min($ms, $model_setup)}] \
    [expr {min($fh, $flat_hold)}] [expr {min($mh, $model_hold)}] \
    [expr {abs($setup_gap) > abs($sg) ? $setup_gap : $sg}] [expr {abs($hold_gap) > abs($hg) ? $hold_gap : $hg}]]
}

set report [open $work/compare_ss.rpt w]
puts $report "wae_top at SS, func: port slacks from the Liberty view against flat timing of both levels, ps"
foreach clock [dict keys $references] {
  lassign [dict get $references $clock] early late
  puts $report [format "reference of %-8s early %7.1f late %7.1f" $clock $early $late]
}
puts $report [format "%d ports timed flat, %d in the view, %d flat only %s" [dict size $flat] [dict size $model] \
  [llength $missing] [lrange $missing 0 9]]
puts $report [format "largest difference at one port %.1f ps\n" $widest]
puts $report [format "%-16s %-6s %5s  %9s %9s %8s  %9s %9s %8s" port dir bits "setup" "" "" "hold" "" ""]
puts $report [format "%-16s %-6s %5s  %9s %9s %8s  %9s %9s %8s" "" "" "" flat view "largest" flat view "largest"]
foreach bus [lsort [dict keys $rows]] {
  lassign [dict get $rows $bus] direction bits fs ms fh mh sg hg
  puts $report [format "%-16s %-6s %5d  %9.1f %9.1f %+8.1f  %9.1f %9.1f %+8.1f" $bus $direction $bits $fs $ms $sg $fh $mh $hg]
}
close $report
exit [expr {[dict size $rows] == 0}]
