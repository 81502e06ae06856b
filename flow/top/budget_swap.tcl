source [file join [file dirname [file normalize [info script]]] settings.tcl]

# ECO on the routed design: faster flavours on the top's share of the slice
# ports' paths
#
# A slice port leaves 650 ps of the period to the top's wires, counted from
# the slice's reference register (plan, Port budgets; make budgets). The
# top's stages time the slices by their views, which show the slices' own
# paths, far shorter than their 350 ps, so no repair sees the top's share: the
# repeaters on these long paths keep the flavour that the repairs gave them
# for their own slack, mostly RVT and LVT, and how far a path runs over its
# share follows from where each layout put its cells. Here every slice pin
# is held to its share as the budget check counts it. A cell of a path that
# runs over takes the SLVT cell of the same footprint, which changes no wire
# and no site. Hold buffers, fixed cells and the clock tree keep theirs; a
# cell whose hold slack could not pay for the faster edge is left, and a
# round that costs hold in either mode, or setup on the top's own paths, is
# taken back.

open_stage $build_dir/10_forward_lane.odb {ss ff}
set_mode func
set spef $report_dir/budget_swap.spef
extract_parasitics -ext_model_file $rcx_rules
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FUNC)
add_shift_scenes $spef swap
set before [scene_slacks]

# The slices' reference registers (the register nearest the mean clock
# arrival at the slice's registers, as make budgets chooses it) sit this far
# behind the slice's clock pin at SS, early and late, in flat timing of the
# layout of run 36 (run record Top closure): 169.4 to 172.9 ps early and
# 203.2 to 205.1 ps late over the eight copies. The latest early offset and
# the earliest late one are taken, which count a port's share the harder way.
set reference_early 172.9
set reference_late 203.2
set budget_outside 650.0
set budget_margin 10.0
set unbudgeted_ports {clk rst_n scan_en test_mode}

# The budgets live in a mode of their own, on func's constraints and SS
# parasitics, so that the func scenes keep the top's own figures. Slice
# outputs start at the end of the slice's share after the early arrival at the
# reference register; slice inputs are due at the end of the top's share
# after the late one. The port delays count from the slice's clock pin, whose
# late arrival the timer adds to a max input delay and whose early one it
# adds to a max output delay, so the pin's spread is taken out of both: 34.4
# to 37.8 ps at SS in the same flat timing, of which the least is taken.
set pin_spread 34.4
set_mode budget
define_scene budget_ss -mode budget -spef swap -liberty [concat [corner_libs SS] \
  $slice_views/wae_slice_ss.lib views/wae_pll_ss.lib]
read_sdc $::env(TOP_SDC_FUNC)
set period [get_property [get_clocks clk_core] period]
# 30 ps is the setup uncertainty of the slice's own constraints
set slice_share [expr {$period - 30.0 - $budget_outside}]
set budget_pins 0
foreach slice [get_cells -filter "ref_name == wae_slice" *] {
  set name [get_full_name $slice]
  set clock_pin [get_pins $name/clk]
  foreach pin [get_pins $name/*] {
    set port [regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] ""]
    if {$port in $unbudgeted_ports} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      set_input_delay -max [expr {$reference_early + $slice_share - $pin_spread + $budget_margin}] \
        -clock clk_core -reference_pin $clock_pin $pin
    } else {
      set_output_delay -max [expr {$slice_share - $reference_late - $pin_spread + $budget_margin}] \
        -clock clk_core -reference_pin $clock_pin $pin
    }
    incr budget_pins
  }
}
set_mode func
puts "slice port budgets on $budget_pins pins"

proc hold_worst {} {
  return [expr {min([worst_slack -min -scene ff], [worst_slack -min -scene [lindex $::shift_scenes 1]])}]
}

# worst setup slack of the top's own constraints
proc own_setup_worst {} {
  return [worst_slack -max -scene ss]
}

proc budget_paths {} {
  set paths {}
  foreach path [find_timing_paths -path_delay max -scene budget_ss -group_path_count 4000 -endpoint_path_count 8 \
                  -unique_paths_to_endpoint -slack_max 0] {
    set start [get_property [get_property $path startpoint] full_name]
    set end [get_property [get_property $path endpoint] full_name]
    if {([regexp {^u_slice_[0-9]+/[^/]+$} $start] && ![string match */clk $start])
        || [regexp {^u_slice_[0-9]+/[^/]+$} $end]} {
      lappend paths $path
    }
  }
  return $paths
}

proc faster_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_(R|L)$} $name -> base flavour]} {
    return ""
  }
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$master eq "NULL"} {
    return ""
  }
  return [$master getName]
}

set hold_start [hold_worst]
set hold_floor [expr {min($hold_start, $hold_margin)}]
set own_start [own_setup_worst]
set swapped {}
set skipped_hold 0
set rounds 0
set stop_reason "no path over its share"
for {set round 0} {$round < 8} {incr round} {
  set paths [budget_paths]
  if {[llength $paths] == 0} {
    set stop_reason "no path over its share"
    break
  }
  set batch {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_hierarchical]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set inst [[ord::get_db_block] findInst [get_full_name $cell]]
      if {$inst eq "NULL" || [$inst isDoNotTouch] || [$inst getPlacementStatus] in {FIRM FIXED LOCKED}
          || [string match *hold* [$inst getName]] || [dict exists $batch [$inst getName]]} {
        continue
      }
      set master [faster_master $inst]
      if {$master eq ""} {
        continue
      }
      set hold [get_property $pin slack_min]
      if {$hold ne "" && $hold < $hold_margin + 20.0} {
        incr skipped_hold
        continue
      }
      dict set batch [$inst getName] [list [[$inst getMaster] getName] $master]
    }
  }
  if {[dict size $batch] == 0} {
    set stop_reason "no cell left to swap on the [llength $paths] paths over their share"
    break
  }
  dict for {name masters} $batch {
    replace_cell $name [lindex $masters 1]
  }
  incr rounds
  set hold_now [hold_worst]
  set own_now [own_setup_worst]
  if {$hold_now < $hold_floor || $own_now < min($own_start, $route_setup_margin)} {
    dict for {name masters} $batch {
      replace_cell $name [lindex $masters 0]
    }
    set stop_reason [format "round %d taken back: hold %.1f ps, own setup %.1f ps" [expr {$round + 1}] $hold_now $own_now]
    incr rounds -1
    break
  }
  dict for {name masters} $batch {
    lappend swapped "$name [lindex $masters 0] [lindex $masters 1]"
  }
}
# A cell whose hold slack looked too small for a round is tried on its own,
# the latest paths first, and kept where hold in both modes and the top's own
# setup stay where they were.
set tried 0
set kept_single 0
set seen {}
foreach path [budget_paths] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_hierarchical]} {
      continue
    }
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [$inst getPlacementStatus] in {FIRM FIXED LOCKED}
        || [string match *hold* [$inst getName]] || [dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    set old_master [[$inst getMaster] getName]
    set master [faster_master $inst]
    if {$master eq ""} {
      continue
    }
    incr tried
    replace_cell [$inst getName] $master
    if {[hold_worst] < $hold_floor || [own_setup_worst] < min($own_start, $route_setup_margin)} {
      replace_cell [$inst getName] $old_master
    } else {
      incr kept_single
      lappend swapped "[$inst getName] $old_master $master"
    }
  }
}
set left [llength [budget_paths]]
set budget_worst [worst_slack -max -scene budget_ss]
set after [scene_slacks]

# report
set report [open $report_dir/budget_swap.rpt w]
puts $report "as routed by the ECO, both modes\n$before\n"
puts $report [format "%d cells on paths over their slice port share at SS given their SLVT flavour in %d rounds (%s); %d cells left for their hold slack; %d paths still over, worst %.1f ps with the budgets" \
  [llength $swapped] $rounds $stop_reason $skipped_hold $left $budget_worst]
puts $report "$tried cells tried on their own, $kept_single kept"
puts $report [format "hold worst at the start %.1f ps; the top's own setup worst %.1f ps at the start" $hold_start $own_start]
puts $report "\nafter the swaps, both modes\n$after\n"
puts $report [join $swapped "\n"]
close $report
file delete $spef

write_db $build_dir/10_budget_swap.odb
