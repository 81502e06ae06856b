source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

set level $::env(REFERENCE_LEVEL)
set mode $::env(REFERENCE_MODE)
set written $::env(REFERENCE_WRITTEN)
set report_file $::env(REFERENCE_REPORT)
set work [file dirname $report_file]

set results {}
proc verdict {name ok detail} {
  lappend ::results [expr {$ok ? "PASS" : "FAIL"}] $name $detail
}
proc finish {} {
  set failures 0
  set report [open $::report_file w]
  puts $report "reference registers of the written $::level $::mode constraints against the timer's choice on the extracted layout"
  foreach {state name detail} $::results {
    puts $report [format "%-4s %-9s %-6s %-8s %s" $state $::level $::mode $name $detail]
    if {$state eq "FAIL"} {
      incr failures
    }
  }
  close $report
  exit [expr {$failures > 0}]
}

# clock and reference register of every port delay, by clock
proc references {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set found {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*set_(input|output)_delay\s} $line]} {
      continue
    }
    if {![regexp {\-clock\s+\[get_clocks\s+(?:\{([^\}]*)\}|([^\s\]]+))\]} $line -> braced bare]} {
      continue
    }
    set clock "$braced$bare"
    set pin ""
    if {[regexp {\-reference_pin\s+\[get_pins\s+(?:\{([^\}]*)\}|([^\s\]]+))\]} $line -> braced bare]} {
      set pin "$braced$bare"
    }
    dict lappend found $clock $pin
  }
  return [dict map {clock pins} $found { lsort -unique $pins }]
}

set inputs [list $::env(REFERENCE_ODB) $::env(REFERENCE_SPEF) $written constraints/${level}_$mode.sdc]
if {$level eq "wae_top"} {
  lappend inputs $::env(REFERENCE_SLICE_LIB)
}
foreach file $inputs {
  if {![file readable $file]} {
    verdict inputs 0 "$file not found"
    finish
  }
}

# the level as sign-off times it: parasitics first, then the constraints
set_thread_count $thread_count
foreach lib [corner_libs SS] {
  read_liberty $lib
}
if {$level eq "wae_top"} {
  read_liberty $::env(REFERENCE_SLICE_LIB)
  read_liberty views/wae_pll_ss.lib
} else {
  foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
  }
}
read_db $::env(REFERENCE_ODB)
read_spef $::env(REFERENCE_SPEF)
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
set timer_file $work/${level}_${mode}_timer.sdc
write_sdc -digits 3 $timer_file

set chosen [references $timer_file]
set named [references $written]
verdict delays [expr {[dict size $chosen] > 0}] \
  "port delays against [dict size $chosen] clocks in the constraints read on the layout: [dict keys $chosen]"
dict for {clock pins} $chosen {
  set ok [expr {[llength $pins] == 1 && [lindex $pins 0] ne ""}]
  verdict timer_$clock $ok "the timer counts every delay of $clock from [join $pins {, }]"
  if {![dict exists $named $clock]} {
    verdict $clock 0 "$written has no port delay against $clock"
    continue
  }
  set written_pins [dict get $named $clock]
  verdict $clock [expr {$written_pins eq $pins}] "$written names [join $written_pins {, }], the timer [join $pins {, }]"
}
dict for {clock pins} $named {
  if {![dict exists $chosen $clock]} {
    verdict $clock 0 "$written has port delays against $clock, which the constraints read on the layout do not"
  }
}

finish
