source [file join [file dirname [file normalize [info script]]] .. common.tcl]

# inputs and outputs, given by make
set build_dir $::env(TOP_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir
set netlist $::env(TOP_NETLIST)
set slice_lef $::env(TOP_SLICE_LEF)
set slice_lib $::env(TOP_SLICE_LIB)
set slice_views [file dirname $slice_lib]
set pll_lef views/wae_pll.lef
set pll_lib views/wae_pll_ss.lib

# floorplan sizes in um
set west_strip 76.0
set east_strip 24.0
set channel_max 12.0
set core_margin 1.08
set slice_halo 1.08
set pll_inset 5.0
set pll_keepout 5.0
set corridor_reach 30.0
set corridor_density 15

# routing layers of the top
set top_signal_layer M7
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}

# top grid
set strap_layer M7
set strap_width 0.288
set strap_pitch 5.4
set m8_width 2.0
set m8_pitch 6.0
set m9_width 4.0
set m9_pitch 10.0
set bump_pitch 50.0
set bump_pad 16.0

# Both rails' bumps share rows, VSS 25 um east of VDD. A pad stands between
# two M9 straps of its rail, 5 um east of the strap nearest its grid point.
set vdd_bump_origin {15.0 25.0}
set vss_bump_origin {40.0 25.0}

# placement
set place_density 0.55
set port_buffer BUFx4_ASAP7_75t_R

# The first and last registers of each interface on clk_core are fenced in a
# strip beside its pins, at 40 % density, leaving room for the port buffers
# and hold buffers between the strip and the edge.
set port_interfaces {rec0 rec1 ack rck hb0 hb1}
set port_region_gap 4.0
set port_region_density 0.4
set port_region_min_width 3.0

# the core reset synchronizer stands this many um west of the middle channel
set core_reset_sync {u_clock_reset[./]u_core_reset_sync[./]}
set reset_sync_clearance 6.0

# clock tree
# The hand-built paths run on SLVT buffers, the strips' trees on LVT, as the
# slices' do. Clock wires are estimated as M5, because the platform's default
# clock wire is more than twice as resistive as the layers that the tree is
# routed on.
set clock_mux {u_clock_reset[./]u_core_clock_mux[./]u_mux}
set ref_clock_mux {u_clock_reset[./]u_ref_clock_mux[./]u_mux}
set ref_buffer BUFx4_ASAP7_75t_L
set forward_buffer BUFx16f_ASAP7_75t_SL
set trunk_buffer BUFx16f_ASAP7_75t_SL
set leaf_buffer BUFx12f_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L
set gate_master ICGx4_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set forward_spacing 200.0
set trunk_spacing 200.0
set clock_pin_clearance 2.0
set clock_wire_layer M5
set trunk_layer M6
set branch_layer M7
set leaf_skew 30
set max_delay_buffers 12

# The slices may wait for late groups of the top only as far as their pins and
# deepest sinks stay under the specification's limits.
set insertion_limit 595.0
set slice_pin_limit 300.0

# The routed offset below was off by up to 20 ps between runs, so the slices
# are delayed only while their predicted pin stays this far under the limit.
set slice_pin_margin 15.0

# Routed and extracted, the slices' clock pins came 59 to 80 ps later than the
# placement and global-route estimates (run record Top closure).
set clock_route_offset 70.0

# groups of input port registers are aimed this much before the target and
# those of output port registers this much after it, in ps. At 30 ps the host
# groups, which the trunk's routed delay makes late already, came 86 ps from
# the mean (run 7 of the run record Top closure), so they aim at the target.
set port_group_offset 0.0

# delay of one delay buffer in a clock path at SS, as the balance at the
# clock tree stage measures it
set delay_step 28.0

# M6 allows only on-grid rectangles of widths from its width table
# (RECTONLY, RIGHTWAYONGRIDONLY), and a wide trunk left 180 router markers
# there, so the trunk keeps the least width with a free track on each side.
# The branches on M7 routed clean at the next width of that layer's table.
set trunk_wire_width 0.032
set trunk_wire_spacing 0.096
set branch_wire_width 0.160
set branch_wire_spacing 0.072

# timing repair
# The trees of the top run 400 ps deep to meet the slices' sinks, and the 5 %
# derates on their unshared parts take most of the hold time of a scan path,
# so hold repair is let add buffers up to half the cell count.
set setup_margin 20
set hold_margin 10
set hold_buffer_percent 50

# repair on the extracted routes
set route_repair_rounds 3
set route_setup_margin 10

# routing
set overflow_left_to_router 5
set route_calls 3
set router_seed 1
set rcx_rules $platform_dir/rcx_patterns.rules

# fill, in each threshold flavour, since a gap takes that of its neighbours
set fill_masters {}
foreach tag $vt_tags {
  lappend fill_masters FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}

# scan
set scan_chains 16
# first stage of a wae_sync, its register meta, in the flat netlist's names
set sync_first_stage {\.meta(\\?\[[0-9]+\\?\])?\$}

proc read_top_libs {} {
  global slice_lib pll_lib
  foreach lib [corner_libs SS] {
    read_liberty $lib
  }
  read_liberty $slice_lib
  read_liberty $pll_lib
}

# Setup is repaired at the slow corner and hold at both, so both corners are
# loaded from the clock tree on, each with its own views of the slice and PLL.
proc read_corner_libs {} {
  global slice_views
  define_corners ss ff
  foreach corner {ss ff} {
    foreach lib [corner_libs [string toupper $corner]] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $slice_views/wae_slice_$corner.lib
    read_liberty -corner $corner views/wae_pll_$corner.lib
  }
}

proc read_top_views {} {
  global tech_lef cell_lefs slice_lef pll_lef
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $slice_lef
  read_lef $pll_lef
  read_top_libs
}

proc open_stage {odb {corners ss}} {
  global rc_script thread_count clock_wire_layer
  set_thread_count $thread_count
  if {[llength $corners] > 1} {
    read_corner_libs
  } else {
    read_top_libs
  }
  read_db $odb
  source $rc_script
  set_wire_rc -clock -layer $clock_wire_layer

  # the kit's rules give M8 and M9 no resistance
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

  # Signal wires are priced as the mean of M4 and M5. The kit's figure fits
  # blocks whose short nets stay on M2 and M3, while most nets here cross a
  # strip or a channel.
  set_wire_rc -signal -resistance 1.98e-2 -capacitance 1.81e-1
}

# Settings of the layout tool in use that OpenROAD lacks are kept apart, in the
# file that TOP_HOOKS names, as procedures that the stages call by name.
if {[info exists ::env(TOP_HOOKS)] && $::env(TOP_HOOKS) ne ""} {
  source $::env(TOP_HOOKS)
}

proc run_hook {name args} {
  if {[info procs hook_$name] ne ""} {
    return [hook_$name {*}$args]
  }
  return {}
}

proc corner_slacks {} {
  set lines {}
  foreach corner {ss ff} {
    lappend lines [format "%s  setup WNS %7.1f ps, TNS %9.1f ps, hold WNS %7.1f ps, TNS %9.1f ps" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  return [join $lines "\n"]
}

# Shift mode as scenes of its own beside func's (ss and ff), on the
# parasitics of the given SPEF, so that a repair sees both modes at once. The
# scenes are named by the tag; commands go back to func afterwards.
proc add_shift_scenes {spef tag} {
  global slice_views
  read_spef -name $tag $spef
  set_mode shift
  foreach corner {ss ff} {
    set libs [concat [corner_libs [string toupper $corner]] \
      $slice_views/wae_slice_$corner.lib views/wae_pll_$corner.lib]
    define_scene shift_${corner}_$tag -mode shift -liberty $libs -spef $tag
  }
  read_sdc $::env(TOP_SDC_SHIFT)
  set_mode func
  set ::shift_scenes [list shift_ss_$tag shift_ff_$tag]
}

proc scene_slacks {} {
  set lines {}
  foreach scene [concat ss ff $::shift_scenes] {
    lappend lines [format "%-14s setup WNS %7.1f ps, TNS %9.1f ps, hold WNS %7.1f ps, TNS %9.1f ps" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  return [join $lines "\n"]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Late arrivals of the core clock at the forwarded clock ports, the slices'
# clock pins and the top's own registers. With both corners loaded they are
# those of the slow one.
proc clock_figures {} {
  worst_slack -max
  set lines {}
  foreach port {tp_clk hb_clk} {
    lappend lines [format "%-10s %6.1f ps" $port [late_arrival [get_ports $port]]]
  }
  foreach slice [lsort [lmap cell [get_cells -filter "ref_name == wae_slice" *] {get_full_name $cell}]] {
    lappend lines [format "%-10s %6.1f ps  slew %.1f ps" $slice/clk [late_arrival [get_pins $slice/clk]] \
      [get_property [get_pins $slice/clk] slew_max_rise]]
  }
  set times {}
  foreach pin [all_registers -clock_pins] {
    if {![get_property [get_property $pin instance] is_macro]} {
      lappend times [late_arrival $pin]
    }
  }
  lappend lines [format "top registers %d, late arrival %.1f to %.1f ps, mean %.1f ps" [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times]]
  return [join $lines "\n"]
}

# The router's layers for the hand-built trunk are kept with the nets that
# carry its wire rule.
proc trunk_layers {} {
  global trunk_layer branch_layer
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
      lappend nets [$net getName]
    }
  }
  run_hook clock_trunk_layers $nets $trunk_layer-$branch_layer
}

# Each call of the router goes on from the last one's result. Returns the
# markers left after each call.
proc route_in_detail {report} {
  global route_calls router_seed signal_layer_bottom top_signal_layer
  set markers {}
  while {[llength $markers] < $route_calls} {
    file delete $report
    detailed_route -output_drc $report -or_seed $router_seed \
      -bottom_routing_layer $signal_layer_bottom -top_routing_layer $top_signal_layer -verbose 1
    set count 0
    if {[file exists $report]} {
      set file [open $report]
      set count [llength [lsearch -all [split [read $file] "\n"] "violation type:*"]]
      close $file
    }
    lappend markers $count
    if {$count == 0} {
      break
    }
  }
  return $markers
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# clock tree balance
# The slices' sinks lie behind their clock pins by the clock tree paths of the
# slice's timing view.
proc interpolate {index values at} {
  if {$at <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $index]} {incr i} {
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    if {$at <= $x1} {
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
    }
  }
  return [lindex $values end]
}

proc clock_tree_paths {lib slew} {
  set file [open $lib]
  set text [read $file]
  close $file
  set paths {}
  foreach kind {min max} {
    set pattern {timing_type\s*:\s*KIND_clock_tree_path\s*;\s*cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"}
    if {![regexp [string map [list KIND $kind] $pattern] $text -> template values]} {
      stop_flow "$lib gives the clock pin no ${kind}_clock_tree_path"
    }
    set values [split [string map {" " ""} $values] ,]
    if {$template eq "scalar"} {
      lappend paths [lindex $values 0]
      continue
    }
    set pattern {lu_table_template\s*\(\s*TEMPLATE\s*\)\s*\{[^\}]*index_1\s*\(\s*"([^"]*)"}
    if {![regexp [string map [list TEMPLATE $template] $pattern] $text -> index]} {
      stop_flow "$lib has no template $template"
    }
    lappend paths [interpolate [split [string map {" " ""} $index] ,] $values $slew]
  }
  return $paths
}

proc slice_pins {} {
  return [lmap slice [get_cells -filter "ref_name == wae_slice" *] {get_pins [get_full_name $slice]/clk}]
}

proc latest_slice_pin {} {
  worst_slack -max
  return [tcl::mathfunc::max {*}[lmap pin [slice_pins] {late_arrival $pin}]]
}

# The slices may be delayed one more step only while their latest pin, and
# their deepest sink behind it, stay under the specification's limits once the
# routed wires add what they added in the last runs.
proc slice_delay_allowed {internal} {
  global delay_step clock_route_offset slice_pin_limit slice_pin_margin insertion_limit
  set pin [expr {[latest_slice_pin] + $clock_route_offset + $delay_step}]
  return [expr {$pin <= $slice_pin_limit - $slice_pin_margin && $pin + [lindex $internal 1] <= $insertion_limit}]
}

# the drivers of both columns, for the slices and the strips
proc column_drivers {} {
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_column_[01]_(north|south|strip)$} [$inst getName]]} {
      lappend drivers $inst
    }
  }
  return $drivers
}

# A hand-built buffer is fixed on the free site nearest its planned point, in
# its own row or the next ones. Taps, macros and buffers already fixed count
# as taken.
proc hold_on_site {inst} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  lassign [$inst getLocation] x y
  set window [expr {20 * $height}]
  set taken {}
  foreach other [$block getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
      continue
    }
    set box [$other getBBox]
    if {[$box yMax] > $y - $window && [$box yMin] < $y + $height + $window &&
        [$box xMax] > $x - $window && [$box xMin] < $x + $width + $window} {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set candidates {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set distance [expr {abs([$box yMin] - $y)}]
    if {$distance > $window || [$box xMin] > $x + $window || [$box xMax] < $x - $window} {
      continue
    }
    lappend candidates [list $distance $row]
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    set row [lindex $candidate 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set row_y [$box yMin]
    set first [expr {int(round(double($x - [$box xMin]) / $site))}]
    for {set step 0} {$step < 400} {incr step} {
      foreach offset [list $step [expr {-$step}]] {
        set site_x [expr {[$box xMin] + ($first + $offset) * $site}]
        if {$site_x < [$box xMin] || $site_x + $width > [$box xMax]} {
          continue
        }
        set free 1
        foreach other $taken {
          lassign $other x0 y0 x1 y1
          if {$site_x < $x1 && $site_x + $width > $x0 && $row_y < $y1 && $row_y + $height > $y0} {
            set free 0
            break
          }
        }
        if {$free} {
          $inst setOrient [$row getOrient]
          $inst setLocation $site_x $row_y
          $inst setPlacementStatus FIRM
          return
        }
      }
    }
  }
  stop_flow "no free site near [$inst getName]"
}

proc slice_arrival {} {
  worst_slack -max
  return [mean [lmap pin [slice_pins] {late_arrival $pin}]]
}

# Delay buffers stand before the clock input of a driver of the tree, so that
# the long nets which it drives stay as they are.
proc delay_before {inst} {
  global delay_buffer
  set block [ord::get_db_block]
  if {![info exists ::delay_count]} {
    set ::delay_count 0
    foreach other [$block getInsts] {
      if {[regexp {^clock_delay_([0-9]+)$} [$other getName] -> index] && $index > $::delay_count} {
        set ::delay_count $index
      }
    }
  }
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  set net [$input getNet]
  set name clock_delay_[incr ::delay_count]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $delay_buffer] $name]
  set output [odb::dbNet_create $block ${name}_net]
  set held [list [$inst isDoNotTouch] [$net isDoNotTouch]]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $input disconnect
  $input connect $output
  [$buffer findITerm A] connect $net
  $inst setDoNotTouch [lindex $held 0]
  $net setDoNotTouch [lindex $held 1]
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
}

# A delay buffer before a driver of the tree is taken out again, and the
# driver joins the net before it; returns 0 where there is none.
proc delay_remove {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  set delay [[$input getNet] getFirstOutput]
  if {$delay eq "NULL" || ![string match clock_delay_* [[$delay getInst] getName]]} {
    return 0
  }
  set delay [$delay getInst]
  set upstream [[$delay findITerm A] getNet]
  set inner [$input getNet]
  set held [list [$inst isDoNotTouch] [$upstream isDoNotTouch]]
  $inst setDoNotTouch 0
  $upstream setDoNotTouch 0
  $inner setDoNotTouch 0
  $delay setDoNotTouch 0
  $input disconnect
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $inner
  $input connect $upstream
  $inst setDoNotTouch [lindex $held 0]
  $upstream setDoNotTouch [lindex $held 1]
  return 1
}

# Each register of the top belongs to the group of the nearest clock gate or
# strip buffer above it, found by walking up its clock net.
proc clock_group_of {net} {
  global group_of_net
  set walked {}
  set group ""
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[info exists group_of_net($name)]} {
      set group $group_of_net($name)
      break
    }
    lappend walked $name
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set group [$inst getName]
      break
    }
    if {[regexp {^clock_strip_(west|east)$} [$inst getName] -> side]} {
      set group $side
      break
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  foreach name $walked {
    set group_of_net($name) $group
  }
  return $group
}

proc clock_groups {} {
  global group_of_net
  array unset group_of_net
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set group [clock_group_of [$clock getNet]]
    if {$group ne ""} {
      dict set groups [string map {\\ ""} "[$inst getName]/CLK"] $group
    }
  }
  return $groups
}

proc group_driver {group} {
  set block [ord::get_db_block]
  if {$group in {west east}} {
    return [$block findInst clock_strip_$group]
  }
  return [$block findInst $group]
}

# mean, earliest and latest late arrival of each group
proc group_spread {groups} {
  worst_slack -max
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $groups $name]} {
      dict lappend arrivals [dict get $groups $name] [late_arrival $pin]
    }
  }
  return [dict map {group times} $arrivals {
    list [mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]
  }]
}

proc write_group_report {file title spreads} {
  set report [open $file w]
  puts $report "$title\n"
  puts $report [format "%-58s %6s %8s %8s %8s" group sinks mean early late]
  foreach group [lsort [dict keys [lindex $spreads 0]]] {
    set line [format "%-58s" $group]
    foreach spread $spreads {
      if {[dict exists $spread $group]} {
        lassign [dict get $spread $group] mean early late count
        append line [format " %6d %8.1f %8.1f %8.1f" $count $mean $early $late]
      }
    }
    puts $report $line
  }
  close $report
}
