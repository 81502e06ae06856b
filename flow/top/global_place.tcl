source [file join [file dirname [file normalize [info script]]] settings.tcl]

open_stage $build_dir/3_scan_swap.odb
read_sdc $::env(TOP_SDC_FUNC)
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_bottom-$top_signal_layer -clock $clock_layer_bottom-$top_signal_layer
run_hook before_placement

# port registers beside their pins
# The first and last registers of each clock-core interface are fenced into a
# strip beside its pins, so that the paths through the ports stay short and
# the trees of their clock groups stay tight enough for the port skew limit.
# The core reset synchronizer, which serves every edge, stays out.
set block [ord::get_db_block]
set die [$block getDieArea]
set fenced 0
foreach interface $port_interfaces {
  set registers {}
  set inputs [get_ports -quiet -filter "direction == input" ${interface}_*]
  set outputs [get_ports -quiet -filter "direction == output" ${interface}_*]
  set ends {}
  if {[llength $inputs] > 0} {
    lappend ends {*}[get_fanout -from $inputs -endpoints_only -only_cells]
  }
  if {[llength $outputs] > 0} {
    lappend ends {*}[get_fanin -to $outputs -startpoints_only -only_cells]
  }
  foreach cell $ends {
    set name [get_full_name $cell]
    if {$name eq "" || [get_property $cell is_macro] || [regexp "^$core_reset_sync" $name]} {
      continue
    }
    if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
      dict set registers $name 1
    }
  }
  if {[dict size $registers] == 0} {
    continue
  }

  # strip along the pins' edge, as tall as their span
  set ys {}
  set edge ""
  foreach port [get_ports ${interface}_*] {
    set bterm [$block findBTerm [get_full_name $port]]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend ys [microns [$box yMin]] [microns [$box yMax]]
    set edge [expr {[$box xMin] == [$die xMin] ? "west" : "east"}]
  }
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set area 0.0
  set insts {}
  foreach name [dict keys $registers] {
    set inst [$block findInst $name]
    lappend insts $inst
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set width [expr {max($port_region_min_width, $area / ($port_region_density * ($y1 - $y0)))}]
  if {$edge eq "west"} {
    set x0 [expr {[microns [$die xMin]] + $port_region_gap}]
    set x1 [expr {$x0 + $width}]
  } else {
    set x1 [expr {[microns [$die xMax]] - $port_region_gap}]
    set x0 [expr {$x1 - $width}]
  }
  set region [odb::dbRegion_create $block ports_$interface]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region ports_$interface]
  foreach inst $insts {
    $group addInst $inst
  }
  incr fenced [llength $insts]
  puts [format "ports %-5s %4d registers in %.1f x %.1f um on the %s edge" $interface [llength $insts] \
    [expr {$x1 - $x0}] [expr {$y1 - $y0}] $edge]
}

global_placement -timing_driven -routability_driven -density $place_density

write_db $build_dir/4_global_place.odb
