source [file join [file dirname [file normalize [info script]]] settings.tcl]

open_stage $build_dir/6_detail_place.odb {ss ff}
read_sdc $::env(TOP_SDC_FUNC)
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_bottom-$top_signal_layer -clock $clock_layer_bottom-$top_signal_layer
set block [ord::get_db_block]
set die_width [microns [[$block getDieArea] xMax]]

proc box_centre {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# core clock mux
set mux ""
foreach inst [$block getInsts] {
  if {[regexp "^$clock_mux\$" [$inst getName]]} {
    set mux $inst
  }
}
if {$mux eq ""} {
  stop_flow "no instance matches $clock_mux"
}
foreach iterm [$mux getITerms] {
  if {[$iterm isOutputSignal]} {
    set mux_output $iterm
  }
}
lassign [box_centre [$mux getBBox]] mux_x mux_y

# sinks and ports behind the mux
# Buffers that synthesis put on the clock are taken out, so that every sink
# hangs on the tree below.
set sinks {}
set ports {}
set old_buffers {}
set nets [list [$mux_output getNet]]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  lappend ports {*}[$net getBTerms]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^BUFx} [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[regexp {^(CLK|clk)$} [[$iterm getMTerm] getName]]} {
      lappend sinks $iterm
    } else {
      stop_flow "the core clock reaches [$inst getName]/[[$iterm getMTerm] getName], which is no clock pin"
    }
  }
}
set port_names [lsort [lmap port $ports {$port getName}]]
if {$port_names ne {hb_clk tp_clk}} {
  stop_flow "the core clock leaves by [join $port_names {, }], not by hb_clk and tp_clk"
}
foreach iterm $sinks {
  $iterm disconnect
}
foreach inst $old_buffers {
  odb::dbInst_destroy $inst
}
foreach port $ports {
  set name [$port getName]
  set port_net($name) [$port getNet]
  lassign [box_centre [$port getBBox]] port_x($name) port_y($name)
}
$mux_output disconnect
set core_net [odb::dbNet_create $block clock_core]
$mux_output connect $core_net

# Each buffer of the tree is placed by hand, legalized once and then held, so
# that neither the tree builder nor repair moves or resizes it. Its output net
# takes another name, since a netlist cannot give a cell and a wire one name.
set hand_buffers {}
proc clock_buffer {name master x y input {output ""}} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$output eq ""} {
    set output [odb::dbNet_create $block ${name}_net]
  }
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {[dbu $x] - [[$inst getMaster] getWidth] / 2}] [expr {[dbu $y] - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend ::hand_buffers $inst
  return $output
}

# slices by column
set slice_pins {}
set top_sinks {}
foreach iterm $sinks {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend slice_pins $iterm
  } else {
    lappend top_sinks $iterm
  }
}
if {[llength $slice_pins] != 8} {
  stop_flow "the core clock reaches [llength $slice_pins] slices"
}
set row_edges {}
set column_edges {}
foreach iterm $slice_pins {
  set box [[$iterm getInst] getBBox]
  lappend row_edges [list [microns [$box yMin]] [microns [$box yMax]]]
  lappend column_edges [list [microns [$box xMin]] [microns [$box xMax]]]
}
set row_edges [lsort -real -index 0 -unique $row_edges]
set column_edges [lsort -real -index 0 -unique $column_edges]
if {[llength $row_edges] != 4 || [llength $column_edges] != 2} {
  stop_flow "the slices stand in [llength $row_edges] rows and [llength $column_edges] columns"
}

# The trunk runs along the middle of the channel between the second and third
# rows and splits in the channel between the columns. The west strip's tree
# starts beside the pll keep-out and the east strip's in its middle.
set trunk_y [expr {([lindex $row_edges 1 1] + [lindex $row_edges 2 0]) / 2.0}]
set centre_x [expr {([lindex $column_edges 0 1] + [lindex $column_edges 1 0]) / 2.0}]
set pll_box [[$block findInst u_pll] getBBox]
set strip_x(west) [expr {([microns [$pll_box xMax]] + $pll_keepout + [lindex $column_edges 0 0]) / 2.0}]
set strip_x(east) [expr {([lindex $column_edges 1 1] + $die_width) / 2.0}]
foreach column {0 1} {
  set pin_xs($column) {}
}
foreach iterm $slice_pins {
  set column [expr {[lindex [box_centre [$iterm getBBox]] 0] > $centre_x}]
  lappend pin_xs($column) [lindex [box_centre [$iterm getBBox]] 0]
}
foreach column {0 1} {
  set column_x($column) [expr {[tcl::mathop::+ {*}$pin_xs($column)] / [llength $pin_xs($column)]}]
}

# The mux is the first stage of both paths, so it takes the SLVT flavour of
# its cell.
set fast_mux [[ord::get_db] findMaster [regsub {_ASAP7_75t_[A-Z]+$} [[$mux getMaster] getName] _ASAP7_75t_SL]]
if {$fast_mux eq "NULL"} {
  stop_flow "no SLVT flavour of [[$mux getMaster] getName]"
}
$mux swapMaster $fast_mux

# forwarded clocks
# One SLVT path runs east along the trunk's channel to hb_clk with no other
# load. Its first net branches to tp_clk, whose buffer stands by the port below
# the keep-out.
set trunk_nets {}
set start_x [expr {$mux_x + $clock_pin_clearance}]
set net [clock_buffer clock_forward_0 $forward_buffer $start_x $trunk_y $core_net]
lappend trunk_nets $net
clock_buffer clock_forward_tp $forward_buffer [expr {$port_x(tp_clk) + 3 * $clock_pin_clearance}] $port_y(tp_clk) \
  $net $port_net(tp_clk)
set end_x [expr {$die_width - 3 * $clock_pin_clearance}]
set stages [expr {int(ceil(($end_x - $start_x) / $forward_spacing))}]
for {set stage 1} {$stage < $stages} {incr stage} {
  set x [expr {$start_x + $stage * ($end_x - $start_x) / $stages}]
  set net [clock_buffer clock_forward_$stage $forward_buffer $x $trunk_y $net]
  lappend trunk_nets $net
}
clock_buffer clock_forward_$stages $forward_buffer $end_x $port_y(hb_clk) $net $port_net(hb_clk)

# root and trunk to the centre
set net [clock_buffer clock_root $trunk_buffer $start_x $trunk_y $core_net]
lappend trunk_nets $net
set root_net $net
set stages [expr {int(ceil(($centre_x - $start_x) / $trunk_spacing))}]
for {set stage 1} {$stage < $stages} {incr stage} {
  set x [expr {$start_x + $stage * ($centre_x - $start_x) / $stages}]
  set net [clock_buffer clock_trunk_$stage $trunk_buffer $x $trunk_y $net]
  lappend trunk_nets $net
}
set net [clock_buffer clock_centre $trunk_buffer $centre_x $trunk_y $net]
lappend trunk_nets $net
set centre_net $net

# column branches
# Each column has three drivers side by side on the centre net: one for the
# two slices north of the trunk, one for the two south of it, and one for the
# strip's registers. Each slice driver has one pin beside it and one across
# the next row on M7.
foreach column {0 1} {
  foreach part {north south strip} {
    set column_net($column,$part) [clock_buffer clock_column_${column}_$part $trunk_buffer \
      $column_x($column) $trunk_y $net]
    lappend trunk_nets $column_net($column,$part)
  }
}
foreach iterm $slice_pins {
  lassign [box_centre [$iterm getBBox]] pin_x pin_y
  set part [expr {$pin_y > $trunk_y ? "north" : "south"}]
  $iterm connect $column_net([expr {$pin_x > $centre_x}],$part)
}

# strips
# The clock gates drive trees of up to 640 registers across the strips, so
# they take a stronger SLVT cell than the wrapper's. The registers of each
# strip take a tree from the column net, level with the slices. The clock gates of the west strip take theirs from the root and
# those of the east strip from the centre, so that the trees behind the gates
# come no later than the slices' sinks.
set gate_feed(west) $root_net
set gate_feed(east) $centre_net
set leaf_nets {}
foreach side {west east} column {0 1} {
  set leaf($side) [clock_buffer clock_strip_$side $leaf_buffer $strip_x($side) $trunk_y $column_net($column,strip)]
  set group_driver($side) [lindex $hand_buffers end]
  set gates($side) [clock_buffer clock_gates_$side $leaf_buffer $strip_x($side) $trunk_y $gate_feed($side)]
  lappend leaf_nets $leaf($side) $gates($side)
}
# The database keeps the escapes of bus names, which the timer's names lack.
proc sta_name {iterm} {
  return [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

set sink_group {}
foreach iterm $top_sinks {
  set inst [$iterm getInst]
  set side [expr {[lindex [box_centre [$inst getBBox]] 0] < $centre_x ? "west" : "east"}]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $gate_master]
    $iterm connect $gates($side)
    set gated [[$inst findITerm GCLK] getNet]
    lappend leaf_nets $gated
    set group_driver([$inst getName]) $inst
    foreach load [$gated getITerms] {
      if {![$load isOutputSignal]} {
        dict set sink_group [sta_name $load] [$inst getName]
      }
    }
  } else {
    $iterm connect $leaf($side)
    dict set sink_group [sta_name $iterm] $side
  }
}

# legalized and held
# The hand-built buffers are fixed on free sites at their planned points
# before legalization, so that the placed cells make way for them. Legalized
# with the rest, they moved up to 41 um, and the trunk's routed wires grew to
# nearly twice their planned length. The sink tree takes its sites first.
set forward_buffers {}
foreach inst $hand_buffers {
  if {[string match clock_forward_* [$inst getName]]} {
    lappend forward_buffers $inst
  } else {
    hold_on_site $inst
  }
}
foreach inst $forward_buffers {
  hold_on_site $inst
}
global_connect
detailed_placement
foreach inst $hand_buffers {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  set net [[$inst findITerm Y] getNet]
  if {$net ni $leaf_nets} {
    $net setDoNotTouch 1
  }
}
$core_net setDoNotTouch 1

# trunk wires
create_ndr -name clock_trunk \
  -width [list $trunk_layer $trunk_wire_width $branch_layer $branch_wire_width] \
  -spacing [list $trunk_layer $trunk_wire_spacing $branch_layer $branch_wire_spacing]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
trunk_layers

# trees of the strips, their gates and the gated nets
clock_tree_synthesis -clk_nets [lmap net $leaf_nets {$net getName}] -buf_list $clock_buffers \
  -root_buf $clock_root_buffer {*}[run_hook clock_tree_options]

# reference clock
# Its few registers get no tree from the tree builder, so one buffer among
# them keeps the slew at their clock pins down.
set ref_mux ""
foreach inst [$block getInsts] {
  if {[regexp "^$ref_clock_mux\$" [$inst getName]]} {
    set ref_mux $inst
  }
}
if {$ref_mux eq ""} {
  stop_flow "no instance matches $ref_clock_mux"
}
foreach iterm [$ref_mux getITerms] {
  if {[$iterm isOutputSignal]} {
    set ref_net [$iterm getNet]
  }
}
set ref_xs {}
set ref_ys {}
foreach iterm [$ref_net getITerms] {
  if {![$iterm isOutputSignal]} {
    lassign [box_centre [[$iterm getInst] getBBox]] x y
    lappend ref_xs $x
    lappend ref_ys $y
  }
}
insert_buffer -net [$ref_net getName] -buffer_cell $ref_buffer -buffer_name clock_ref \
  -net_name clock_ref_net -location [list [mean $ref_xs] [mean $ref_ys]]
lappend hand_buffers [$block findInst clock_ref]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# balance with the slices
# The slices' sinks lie behind their clock pins by the clock tree paths of the
# slice's timing view, and the top's registers are balanced to the middle of
# those paths.
proc group_arrivals {sink_group} {
  worst_slack -max
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $sink_group $name]} {
      dict lappend arrivals [dict get $sink_group $name] [late_arrival $pin]
    }
  }
  return [dict map {group times} $arrivals {mean $times}]
}

set slice_slew [mean [lmap pin [slice_pins] {get_property $pin slew_max_rise}]]
set internal [clock_tree_paths $slice_views/wae_slice_ss.lib $slice_slew]

# The slices are delayed first, ahead of both column buffers, while a group
# behind the gates comes later than their sinks. Every group is then delayed to the slices' sinks, in steps
# of one buffer's delay as measured on the first that goes in.
set delay_count 0
set slice_delays 0
set step 0.0
set arrivals [group_arrivals $sink_group]
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set natural [list [slice_arrival] [tcl::mathfunc::min {*}[dict values $arrivals]] $latest]
while {[slice_arrival] + [mean $internal] + $step / 2 < $latest && [slice_delay_allowed $internal]} {
  set before [slice_arrival]
  foreach driver [column_drivers] {
    delay_before $driver
  }
  estimate_parasitics -placement
  incr slice_delays
  if {$step == 0.0} {
    set step [expr {[slice_arrival] - $before}]
  }
}
set target [expr {[slice_arrival] + [mean $internal]}]
if {$step == 0.0} {
  set group [lindex [lsort -real -stride 2 -index 1 $arrivals] 0]
  delay_before $group_driver($group)
  estimate_parasitics -placement
  set step [expr {[dict get [group_arrivals $sink_group] $group] - [dict get $arrivals $group]}]
}
for {set pass 0} {$pass < 2} {incr pass} {
  dict for {group arrival} [group_arrivals $sink_group] {
    set count [expr {min(int(round(($target - $arrival) / $step)), $max_delay_buffers)}]
    for {set i 0} {$i < $count} {incr i} {
      delay_before $group_driver($group)
    }
  }
  estimate_parasitics -placement
}
set arrivals [group_arrivals $sink_group]
puts "balance: natural $natural, step $step, slice delays $slice_delays, target $target"

# clock tree cells legalized, the delay buffers held
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_delay_* [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}
estimate_parasitics -placement
set tree_figures [clock_figures]

# port budgets now count from the mean arrival of the tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FUNC)
estimate_parasitics -placement
set before [corner_slacks]

# repair at both corners
# Hold waits for the global routes, since the clock wires estimated from the
# placement came out up to 100 ps off their extracted delay, and hold buffers
# chosen on them went where they were not needed.
run_hook before_repair
repair_design
repair_timing -setup -setup_margin $setup_margin
set after [corner_slacks]
set repaired_figures [clock_figures]

# legalize and check
# The clock tree's cells are held where they stand from here on, so that later
# legalization moves no sink of a clock net and its wires stay as balanced.
detailed_placement
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match clkbuf_* [$inst getName]] || [string match clock_* [$inst getName]] ||
      [string match ICG* $master]} {
    $inst setPlacementStatus FIRM
  }
}
check_placement -verbose -report_file_name $report_dir/placement_clock_tree.rpt
global_connect
check_supply_pins

# report
estimate_parasitics -placement
write_group_report $report_dir/clock_groups_clock_tree.rpt \
  "clock groups of the top, late arrival at SS in ps, wires estimated from the placement" \
  [list [group_spread [clock_groups]]]
set report [open $report_dir/clock_tree.rpt w]
puts $report [format "slice clock tree paths %.1f to %.1f ps at %.1f ps slew" {*}$internal $slice_slew]
puts $report [format "before balancing: slice pins %.1f ps, groups of the top %.1f to %.1f ps" {*}$natural]
puts $report [format "delay buffers %d, %d before each column, %.1f ps each; target %.1f ps" \
  $delay_count $slice_delays $step $target]
puts $report [format "groups after balancing %.1f to %.1f ps" \
  [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]]]
puts $report "\n$tree_figures\n"
puts $report "func before repair\n$before\n\nfunc after repair of slews and setup\n$after\n"
puts $report "\nafter the functional repair\n$repaired_figures"
close $report

write_db $build_dir/7_clock_tree.odb
