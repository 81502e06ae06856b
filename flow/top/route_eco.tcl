source [file join [file dirname [file normalize [info script]]] settings.tcl]

# ECO on the routed design: hold buffers that lie on failing setup paths
#
# Hold is repaired on the global routes, where the clock groups near the root
# read 70 ps later than they are once routed. The buffers put in then stay
# when the groups are balanced again on the extracted routes, and on the
# transport and read-check inputs, whose registers stand beside their pins, a
# chain of them shared by all loads of an input pin held up its long branches
# (rck_req_data[8] to u_read_check.ready_q: -174.9 ps at SS, nine hold buffers
# of about 300 ps). A hold buffer on a path that misses setup is taken out
# where the hold slack through it, at both corners, exceeds the margin by its
# own delay; the ends that then miss hold in shift mode get buffers of their
# own on a hold round.

open_stage $build_dir/10_route_repair.odb {ss ff}
set_thread_count 8
set_mode func
set_routing_layers -signal $signal_layer_bottom-$top_signal_layer -clock $clock_layer_bottom-$top_signal_layer
trunk_layers

proc extract_for_timing {} {
  global rcx_rules report_dir
  set spef $report_dir/route_eco.spef
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
  read_spef $spef
  return $spef
}
extract_for_timing
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FUNC)
set before [corner_slacks]
set before_cells [llength [[ord::get_db_block] getInsts]]
set route_args [list -or_seed $router_seed -bottom_routing_layer $signal_layer_bottom \
  -top_routing_layer $top_signal_layer]

# hold buffers on failing setup paths, the latest first
proc pin_delay_min {inst} {
  set name [get_full_name $inst]
  set in [get_property [get_pins $name/A] arrival_min_rise]
  set out [get_property [get_pins $name/Y] arrival_min_rise]
  return [expr {$out - $in}]
}
set candidates {}
foreach inst [get_cells hold*] {
  if {![string match HB* [get_property $inst ref_name]] && ![string match BUF* [get_property $inst ref_name]]} {
    continue
  }
  set setup [get_property [get_pins [get_full_name $inst]/Y] slack_max]
  if {$setup < 0} {
    lappend candidates [list [get_full_name $inst] $setup]
  }
}
set candidates [lsort -real -index 1 $candidates]

run_hook edits_begin
set taken {}
foreach candidate $candidates {
  lassign $candidate name setup
  set inst [get_cells $name]
  set hold [get_property [get_pins $name/Y] slack_min]
  set delay [pin_delay_min $inst]
  if {[get_property [get_pins $name/Y] slack_max] >= 0} {
    continue
  }
  if {$hold - $delay > $hold_margin} {
    remove_buffers [list $name]
    lappend taken $name
  }
}

if {[llength $taken] > 0} {
  run_hook edits_route $route_args $rcx_rules
}
extract_for_timing
read_sdc $::env(TOP_SDC_FUNC)
set after_removal [corner_slacks]

# Long nets with slow edges get a repeater halfway along
# The repairs leave nets of 150 to 350 um between the strips and across the
# channels whose loads see slews up to 364 ps at SS against the library's
# 320 ps, some behind the strongest buffers, since the wire itself is slow.
# Sign-off's extraction read the worst of them a third slower (456.5 ps
# against 343 ps, run record Top closure), so every net with a load over
# 230 ps gets a buffer halfway between its driver and the centre of its
# loads, which the edit session places and routes. The hold round below then
# sees the new paths in both modes.
set slew_target 230.0
set repeater_master BUFx12f_ASAP7_75t_L
proc slow_nets {target} {
  set nets [dict create]
  set worst 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins -quiet [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]]
      if {$pin eq ""} {
        continue
      }
      set slew [get_property $pin slew_max]
      set worst [expr {max($worst, $slew)}]
      if {$slew > $target && ![[$iterm getNet] isSpecial]} {
        dict set nets [[$iterm getNet] getName] $slew
      }
    }
  }
  return [list $nets $worst]
}
proc iterm_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
# Nets between the west strip's halves pass the PLL in the corridor beside
# its keep-out. Repeaters on them, halfway or just north and south of the
# corridor, left 8 and 17 router markers (shorts, spacing) at its corners,
# where the router could not bring back all the wires it took up. These nets
# are routed again on M4 to M7 instead, whose wires have half the resistance
# of M2 and M3 (one such net went from 342.4 to 210.8 ps at its loads), and a
# weak buffer that drives one is made stronger.
set passing_layers M4-M7
set pll_box [[[ord::get_db_block] findInst u_pll] getBBox]
set corridor_east [dbu $west_strip]
set corridor_south [expr {[$pll_box yMin] - [dbu $corridor_reach]}]
set corridor_north [expr {[$pll_box yMax] + [dbu $corridor_reach]}]
lassign [slow_nets $slew_target] slow slew_before
set repeaters 0
set passing {}
set resized {}
run_hook edits_begin
dict for {name slew} $slow {
  set net [[ord::get_db_block] findNet $name]
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [iterm_centre $iterm]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [iterm_centre $iterm]
    }
  }
  if {$driver eq {} || [llength $loads] == 0 || [llength [$net getBTerms]] > 0 || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set x [expr {([lindex $driver 0] + [tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / [llength $loads]) / 2.0}]
  set y [expr {([lindex $driver 1] + [tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]) / 2.0}]
  # nets that pass the PLL, and repeaters that would stand beside it, are
  # left out
  set ys [concat [lindex $driver 1] [lmap load $loads {lindex $load 1}]]
  set xs [concat [lindex $driver 0] [lmap load $loads {lindex $load 0}]]
  if {[tcl::mathfunc::min {*}$xs] < $corridor_east && (([tcl::mathfunc::min {*}$ys] < [$pll_box yMax] \
      && [tcl::mathfunc::max {*}$ys] > [$pll_box yMin]) || ($x < $corridor_east && $y > $corridor_south && $y < $corridor_north))} {
    lappend passing $name
    # a weak buffer that drives one gets the strong one of its flavour
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_inst [$iterm getInst]
      }
    }
    set master [[$driver_inst getMaster] getName]
    if {[regexp {^BUFx([0-9]+)f?_ASAP7_75t_([A-Z]+)$} $master -> drive flavour] && $drive < 12} {
      replace_cell [$driver_inst getName] BUFx12f_ASAP7_75t_$flavour
      lappend resized [$driver_inst getName]
    }
    continue
  }
  insert_buffer -net $name -buffer_cell $repeater_master -location [list [microns $x] [microns $y]] \
    -buffer_name slew_repeater -net_name slew_repeater_net
  incr repeaters
}
# The nets of scan_en and test_mode are constant under both modes' case
# analysis, so the timer gives them no slew and the repairs size their cells
# freely: in the closure run a delay cell (HB1xp67) drove ten scan enables,
# at 353.6 ps in sign-off (15 of its 19 pins over the limit). Their slews are
# read with the case analysis lifted, and a buffer or delay cell weaker than
# x12 that drives a slow one gets the strong buffer of its flavour, an
# inverter weaker than x11 the x11 inverter. An INVxp33 left by the repairs
# drove two scan enables at 640 ps in sign-off (run 36 of the run record Top
# closure).
unset_case_analysis [get_ports {scan_en test_mode}]
lassign [slow_nets $slew_target] held_slow held_before
set_case_analysis 0 [get_ports {scan_en test_mode}]
set held_resized 0
dict for {name slew} $held_slow {
  if {[dict exists $slow $name]} {
    continue
  }
  foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_inst [$iterm getInst]
    }
  }
  set master [[$driver_inst getMaster] getName]
  if {[regexp {^(?:BUFx([0-9]+)f?|HB[0-9]xp67)_ASAP7_75t_([A-Z]+)$} $master -> drive flavour]
      && ($drive eq "" || $drive < 12)} {
    replace_cell [$driver_inst getName] BUFx12f_ASAP7_75t_$flavour
    lappend resized [$driver_inst getName]
    incr held_resized
  } elseif {[regexp {^INVx(?:p[0-9]+|([0-9]+))_ASAP7_75t_([A-Z]+)$} $master -> drive flavour]
      && ($drive eq "" || $drive < 11)} {
    replace_cell [$driver_inst getName] INVx11_ASAP7_75t_$flavour
    lappend resized [$driver_inst getName]
    incr held_resized
  }
}
if {[llength $passing] > 0} {
  # the hook that keeps the trunk's nets to their layers serves any net
  run_hook clock_trunk_layers $passing $passing_layers
  foreach name $passing {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
if {$repeaters + [llength $resized] + [llength $passing] > 0} {
  run_hook edits_route $route_args $rcx_rules
}
extract_for_timing
read_sdc $::env(TOP_SDC_FUNC)
lassign [slow_nets $slew_target] slow_after slew_after
unset_case_analysis [get_ports {scan_en test_mode}]
lassign [slow_nets $slew_target] held_after held_worst_after
set_case_analysis 0 [get_ports {scan_en test_mode}]
set after_repeaters [corner_slacks]

# Shift mode gets a hold round, as in the routed repair, timed in both modes
# at once: its scenes join func's, so that no hold buffer for shift goes on a
# path that func needs fast. Func needs no round of its own, since each
# buffer went only where its hold slack covered its delay.
set spef [extract_for_timing]
read_sdc $::env(TOP_SDC_FUNC)
add_shift_scenes $spef eco
set shift_before [scene_slacks]
run_hook route_repair_hold $hold_margin $rcx_rules $route_args $route_setup_margin
set spef [extract_for_timing]
read_sdc $::env(TOP_SDC_FUNC)
add_shift_scenes $spef eco_after
set shift_after [scene_slacks]

# hold into the slices
# Sign-off times a slice by its timing view, which read hold into a slice
# input 13 ps tighter than this session did (u_slice_3/rec_data[126]: +10.2 ps
# here, -3.1 ps in sign-off). An input under its own margin at FF gets a
# buffer before the pin where setup at SS can pay for one.
set slice_hold_margin 25.0
set slice_hold_buffer BUFx2_ASAP7_75t_R
set slice_hold_fixed {}
run_hook edits_begin
foreach pin [get_pins -of_objects [get_cells u_slice_*] -filter "direction == input"] {
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  if {$hold < $slice_hold_margin && $setup > 60.0 && ![string match */clk [get_full_name $pin]]} {
    set name [get_full_name $pin]
    set index [llength $slice_hold_fixed]
    insert_buffer -load_pins [list $name] -buffer_cell $slice_hold_buffer \
      -buffer_name slice_hold_$index -net_name slice_hold_net_$index
    lappend slice_hold_fixed [format "%s %.1f" $name $hold]
  }
}
if {[llength $slice_hold_fixed] > 0} {
  run_hook edits_route $route_args $rcx_rules
}
file delete $spef
set spef [extract_for_timing]
read_sdc $::env(TOP_SDC_FUNC)
add_shift_scenes $spef eco_slices
set slices_after [scene_slacks]
file delete $spef
set after_cells [llength [[ord::get_db_block] getInsts]]

# checks
check_placement -verbose -report_file_name $report_dir/placement_route_eco.rpt
global_connect
check_supply_pins

# report
set report [open $report_dir/route_eco.rpt w]
puts $report "as repaired on the extracted routes, func\n$before\n"
puts $report "[llength $candidates] hold buffers on failing setup paths, [llength $taken] taken out, func\n$after_removal\n"
puts $report [format "%d nets with a load over %.0f ps at SS (worst %.1f ps), %d repeaters, %d nets past the PLL routed again on $passing_layers, %d of their drivers made stronger; then %d such nets (worst %.1f ps), func" \
  [dict size $slow] $slew_target $slew_before $repeaters [llength $passing] [expr {[llength $resized] - $held_resized}] \
  [dict size $slow_after] $slew_after]
puts $report [format "with the case analysis of scan_en and test_mode lifted, %d nets over %.0f ps (worst %.1f ps), %d drivers made stronger; then %d such nets (worst %.1f ps)" \
  [dict size $held_slow] $slew_target $held_before $held_resized [dict size $held_after] $held_worst_after]
puts $report "$after_repeaters\n"
puts $report "both modes before the hold round\n$shift_before\n\nboth modes after\n$shift_after\n"
puts $report "[llength $slice_hold_fixed] slice inputs under $slice_hold_margin ps of hold given a buffer, both modes after\n$slices_after\n[join $slice_hold_fixed \n]\n"
puts $report "instances $before_cells before, $after_cells after"
puts $report "\ntaken out:\n[join $taken \n]"
close $report

write_db $build_dir/10_route_eco.odb
