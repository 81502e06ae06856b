source [file join [file dirname [file normalize [info script]]] settings.tcl]

# ECO on the routed design: the forwarded clock hb_clk on a drawn M6 lane
#
# The path from CLKOUT to hb_clk crosses the die, about 400 um, on the
# trunk's rule (minimum-width M6 at twice the spacing). The router finds no
# straight M6 track between the landings of the supply stacks, which stand
# under every M7 strap on every rail, so it cuts each net into pieces of a
# few um and hops onto M7 at each strap: 347 VIA67 on the two long nets of
# run 36's layout (run record Top closure), whose wires took about 126 ps of
# the 291 ps at the port. The plan's estimate took 0.16 um M6, the next width
# of the layer's table, which the router does not build, since M6 takes only
# on-grid rectangles from that table. Here that wire is drawn as fixed wiring
# of the two nets on the rail between two rows at the trunk's height, with
# via stacks to the buffers' pins: the rail's M6 landings and their V5 and V6
# cuts are taken out under the lane, and M5 bars join its landings to those
# of the same net one rail above and below. The middle buffer drives the port
# over the lane, so the third buffer goes, and the tp_clk buffer moves beside
# the first one, so that the lane carries no branch west. The wires of any
# net that the new shapes touch are taken up, and the router routes them
# again, going on from the routed design.

open_stage $build_dir/10_route_eco.odb {ss ff}
set_thread_count 8
set_mode func
set_routing_layers -signal $signal_layer_bottom-$top_signal_layer -clock $clock_layer_bottom-$top_signal_layer
trunk_layers
set block [ord::get_db_block]

# The lane is the next width of M6's table; its via stacks keep this far off
# the centres of the M7 straps, and the tp_clk buffer stands this far east of
# the first buffer.
set forward_lane_width 0.160
set forward_lane_spacing 0.072
set lane_strap_clearance 0.26
set forward_tp_offset 4.0

proc extract_for_timing {} {
  global rcx_rules report_dir
  set spef $report_dir/forward_lane.spef
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
  read_spef $spef
  return $spef
}
extract_for_timing
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FUNC)
set before [corner_slacks]
# Arrivals at the forwarded clocks' ports, each from its own edge of
# clk_core. They are read with func's scenes alone: once the shift scenes
# are defined, the arrivals are those of scan_clk.
proc forward_figures {} {
  set lines {}
  set half [expr {[get_property [get_clocks clk_core] period] / 2.0}]
  foreach port {tp_clk hb_clk} {
    set pin [get_ports $port]
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {[string is double -strict $rise] && [string is double -strict $fall]} {
      lappend lines [format "%s rise %.1f ps fall %.1f ps" $port $rise [expr {$fall - $half}]]
    } else {
      lappend lines "$port not timed here"
    }
  }
  return [join $lines ", "]
}
set forward_before [forward_figures]

# M6 takes only on-grid rectangles from its width table, which the router
# does not build for a wide rule, so the lane, its via stacks to the pins and
# the supply change under it are drawn here, as fixed wiring of the lane nets.
# Drawn as routed wiring, the lane was moved round the column buffers' pins
# and a driver's stack was taken up, leaving a dead end.
proc nearest_track {layer_name axis value} {
  global track_cache
  if {![info exists track_cache($layer_name,$axis)]} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set track_cache($layer_name,$axis) [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  }
  set best ""
  foreach track $track_cache($layer_name,$axis) {
    if {$best eq "" || abs($track - $value) < abs($best - $value)} {
      set best $track
    }
  }
  return $best
}

# centres of the M7 supply straps that cross the lane
proc lane_straps {lane_y} {
  set m7 [[[ord::get_db] getTech] findLayer M7]
  set straps {}
  foreach name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m7 && [$box yMin] < $lane_y && [$box yMax] > $lane_y} {
          lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
  }
  return [lsort -integer -unique $straps]
}

proc clear_of_straps {x0 x1 straps} {
  global lane_strap_clearance
  set clearance [dbu $lane_strap_clearance]
  foreach strap $straps {
    if {$x1 > $strap - $clearance && $x0 < $strap + $clearance} {
      return 0
    }
  }
  return 1
}

# The lane lies on the rail between two rows, so that the M6 landings of that
# rail's supply stacks are the only metal within its spacing. They go over the
# lane's length with their V5 and V6 cuts. An M5 bar as wide as the landing
# then joins the rail's M5 landing to those on the same strap one rail of the
# net above and below, so that the rail keeps its feed, and the merged M5
# shape stays one rectangle.
proc clear_lane_supply {rail_y x0 x1} {
  set tech [[ord::get_db] getTech]
  set m5 [$tech findLayer M5]
  set m6 [$tech findLayer M6]
  set pitch [dbu [expr {2 * $::row_height}]]
  set removed 0
  set bars 0
  foreach name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
      set straps {}
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          lassign [$box getViaXY] x y
          set via [$box getBlockVia]
          if {$y != $rail_y || $x < $x0 || $x > $x1 || $via eq "NULL"} {
            continue
          }
          set bottom [[$via getBottomLayer] getName]
          if {$bottom eq "M5"} {
            dict set straps $x 1
          }
          if {$bottom in {M5 M6}} {
            odb::dbSBox_destroy $box
            incr removed
          }
        } elseif {[$box getTechLayer] eq $m6 && ([$box yMin] + [$box yMax]) / 2 == $rail_y &&
                  [$box xMax] > $x0 && [$box xMin] < $x1} {
          odb::dbSBox_destroy $box
          incr removed
        }
      }
      foreach x [dict keys $straps] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [$box getTechLayer] eq $m5 && [$box xMin] <= $x && [$box xMax] >= $x &&
              ([$box yMin] + [$box yMax]) / 2 == $rail_y} {
            odb::dbSBox_create $swire $m5 [$box xMin] [expr {[$box yMin] - $pitch}] \
              [$box xMax] [expr {[$box yMax] + $pitch}] STRIPE
            lappend ::new_shapes [list M5 [$box xMin] [expr {[$box yMin] - $pitch}] \
              [$box xMax] [expr {[$box yMax] + $pitch}]]
            incr bars
            break
          }
        }
      }
    }
  }
  return [list $removed $bars]
}

# Points of the stack from a pin's vertical M1 bar up to the lane: the via on
# the bar, the M3 and M5 columns and the M4 row between them. The M2 track is
# one clear of the rails, each piece is long enough for its layer's least
# area, and the columns keep off the supply straps, whose stacks land on every
# rail. A side of 1 tries east of the pin first, -1 west.
proc lane_stack {iterm lane_y straps side} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] origin_x origin_y
  set master [$inst getMaster]
  set orient [$inst getOrient]
  set bar ""
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M1" && [$box getDY] > 2 * [$box getDX]} {
        set bar $box
      }
    }
  }
  if {$bar eq ""} {
    stop_flow "[$inst getName]/[[$iterm getMTerm] getName] has no vertical M1 bar"
  }
  set pin_x [expr {([$bar xMin] + [$bar xMax]) / 2}]
  set ys [list [$bar yMin] [$bar yMax]]
  if {$orient in {MY R180}} {
    set pin_x [expr {[$master getWidth] - $pin_x}]
  }
  if {$orient in {MX R180}} {
    set ys [lmap y $ys {expr {[$master getHeight] - $y}}]
  }
  set pin_x [expr {$origin_x + $pin_x}]
  set bar_low [expr {$origin_y + min([lindex $ys 0], [lindex $ys 1])}]
  set bar_high [expr {$origin_y + max([lindex $ys 0], [lindex $ys 1])}]

  set m2_y ""
  set rail_gap [dbu 0.07]
  set row_top [expr {$origin_y + [$master getHeight]}]
  foreach y $::track_cache_m2 {
    if {$y < $bar_low + 11 || $y > $bar_high - 11 || $y < $origin_y + $rail_gap || $y > $row_top - $rail_gap} {
      continue
    }
    if {$m2_y eq "" || abs($y - $lane_y) < abs($m2_y - $lane_y)} {
      set m2_y $y
    }
  }
  if {$m2_y eq ""} {
    stop_flow "no M2 track on [$inst getName]/[[$iterm getMTerm] getName]"
  }

  # the M4 row lies at least 9 nm past the M2 track toward the lane and at
  # least 40 nm short of it
  set toward [expr {$lane_y < $m2_y ? -1 : 1}]
  set m4_y [nearest_track M4 y $m2_y]
  if {($m4_y - $m2_y) * $toward < 9} {
    set m4_y [nearest_track M4 y [expr {$m4_y + $toward * 48}]]
  }
  if {abs($lane_y - $m4_y) < 40} {
    set m4_y [nearest_track M4 y [expr {$m4_y - $toward * 48}]]
  }

  foreach distance {36 72 108 144 180 216 252 288 324 360 396 432} {
    foreach direction [list $side [expr {-$side}]] {
      set m3_x [nearest_track M3 x [expr {$pin_x + $direction * $distance}]]
      set m5_x [nearest_track M5 x [expr {$m3_x + $direction * 72}]]
      if {abs($m3_x - $pin_x) >= 36 &&
          [clear_of_straps [expr {min($m3_x, $m5_x) - 30}] [expr {max($m3_x, $m5_x) + 30}] $straps]} {
        return [list $pin_x $m2_y $m3_x $m4_y $m5_x]
      }
    }
  }
  stop_flow "no room for a lane stack at [$inst getName]"
}

# Wiring of one lane net: a stack up from the driver, the lane with the lane
# rule east to each load's stack, and for the port a stack down to its M4 pin
# 1 um short of it. The driver stands at the west end.
proc lane_wire {net lane_y rule driver loads straps {port ""}} {
  set tech [[ord::get_db] getTech]
  foreach name {M1 M6} {
    set layer($name) [$tech findLayer $name]
  }
  foreach name {VIA12 VIA23 VIA34 VIA45 VIA56} {
    set via($name) [$tech findVia $name]
  }
  set ::track_cache_m2 [lsort -integer -unique [concat [[[ord::get_db_block] findTrackGrid [$tech findLayer M2]] getGridY]]]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]

  lassign [lane_stack $driver $lane_y $straps 1] pin_x m2_y m3_x m4_y m5_x
  $encoder newPath $layer(M1) FIXED
  $encoder addPoint $pin_x $m2_y
  $encoder addITerm $driver
  $encoder addTechVia $via(VIA12)
  $encoder addPoint $m3_x $m2_y
  $encoder addTechVia $via(VIA23)
  $encoder addPoint $m3_x $m4_y
  $encoder addTechVia $via(VIA34)
  $encoder addPoint $m5_x $m4_y
  $encoder addTechVia $via(VIA45)
  $encoder addPoint $m5_x $lane_y
  set start [$encoder addTechVia $via(VIA56)]
  set start_x $m5_x

  set stops {}
  foreach iterm $loads {
    lappend stops [list {*}[lane_stack $iterm $lane_y $straps -1] $iterm]
  }
  set stops [lsort -integer -index 4 $stops]
  $encoder newPath $start FIXED [$rule getLayerRule $layer(M6)]
  set junctions {}
  foreach stop $stops {
    if {[lindex $stop 4] <= $start_x} {
      stop_flow "a load of [$net getName] stands west of its driver"
    }
    lappend junctions [$encoder addPoint [lindex $stop 4] $lane_y]
  }
  if {$port ne ""} {
    lassign $port port_x port_y bterm
    set end_x [nearest_track M5 x [expr {$port_x - [dbu 1.0]}]]
    while {![clear_of_straps [expr {$end_x - 30}] [expr {$end_x + 30}] $straps]} {
      set end_x [nearest_track M5 x [expr {$end_x - 48}]]
    }
    $encoder addPoint $end_x $lane_y
    $encoder addTechVia $via(VIA56)
    $encoder addPoint $end_x $port_y
    $encoder addTechVia $via(VIA45)
    $encoder addPoint $port_x $port_y
    $encoder addBTerm $bterm
  }
  foreach stop $stops junction $junctions {
    lassign $stop pin_x m2_y m3_x m4_y m5_x iterm
    $encoder newPath $junction FIXED
    $encoder addTechVia $via(VIA56)
    $encoder addPoint $m5_x $m4_y
    $encoder addTechVia $via(VIA45)
    $encoder addPoint $m3_x $m4_y
    $encoder addTechVia $via(VIA34)
    $encoder addPoint $m3_x $m2_y
    $encoder addTechVia $via(VIA23)
    $encoder addPoint $pin_x $m2_y
    $encoder addTechVia $via(VIA12)
    $encoder addITerm $iterm
  }
  $encoder end
}

# A free site for a cell of the given master near a point, in the rows
# within reach and east of a limit, among every placed instance.
proc free_site {master x y west reach} {
  set block [ord::get_db_block]
  set width [$master getWidth]
  set height [$master getHeight]
  set window [dbu $reach]
  set taken {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box yMax] > $y - $window && [$box yMin] < $y + $window &&
        [$box xMax] > $x - $window && [$box xMin] < $x + $window} {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {abs([$box yMin] + $height / 2 - $y) > $window || [$box xMin] > $x + $window || [$box xMax] < $x - $window} {
      continue
    }
    set site [[$row getSite] getWidth]
    set row_y [$box yMin]
    set first [expr {int(round(double($x - [$box xMin]) / $site))}]
    for {set step 0} {$step * $site < $window} {incr step} {
      foreach offset [list $step [expr {-$step}]] {
        set site_x [expr {[$box xMin] + ($first + $offset) * $site}]
        if {$site_x < [$box xMin] || $site_x + $width > [$box xMax] || $site_x < $west} {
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
          set distance [expr {abs($site_x + $width / 2 - $x) + abs($row_y + $height / 2 - $y)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $site_x $row_y [$row getOrient]]
          }
          break
        }
      }
    }
  }
  if {$best eq ""} {
    stop_flow "no free site for [$master getName] within $reach um"
  }
  return [lrange $best 1 end]
}

# the path as the clock tree stage built it
foreach name {clock_forward_0 clock_forward_1 clock_forward_2 clock_forward_tp} {
  set inst($name) [$block findInst $name]
  if {$inst($name) eq "NULL"} {
    stop_flow "no $name: the forwarded path is not the clock tree stage's"
  }
}
set first_net [[$inst(clock_forward_0) findITerm Y] getNet]
set middle_net [[$inst(clock_forward_1) findITerm Y] getNet]
set port_net [[$inst(clock_forward_2) findITerm Y] getNet]
set tp_net [[$inst(clock_forward_tp) findITerm Y] getNet]
set hb_port [$block findBTerm hb_clk]
if {[$hb_port getNet] ne $port_net} {
  stop_flow "clock_forward_2 does not drive hb_clk"
}

set ::new_shapes {}
run_hook edits_begin

# The clock tree stage holds its cells and nets; they are let go for these
# edits and held again after them.
foreach name [array names inst] {
  $inst($name) setDoNotTouch 0
}
foreach net [list $first_net $middle_net $port_net $tp_net] {
  $net setDoNotTouch 0
}

# The middle buffer drives the port, and the last one goes.
foreach iterm [$inst(clock_forward_2) getITerms] {
  if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
    $iterm disconnect
  }
}
[$inst(clock_forward_1) findITerm Y] disconnect
[$inst(clock_forward_1) findITerm Y] connect $port_net
odb::dbInst_destroy $inst(clock_forward_2)
odb::dbNet_destroy $middle_net

# The tp_clk buffer moves beside the first one, on a free site east of it.
set first_box [$inst(clock_forward_0) getBBox]
set trunk_y [expr {([$first_box yMin] + [$first_box yMax]) / 2}]
lassign [free_site [$inst(clock_forward_tp) getMaster] [expr {[$first_box xMax] + [dbu $forward_tp_offset]}] \
  $trunk_y [expr {[$first_box xMax] + [dbu 1.0]}] 10.0] tp_x tp_y tp_orient
$inst(clock_forward_tp) setPlacementStatus PLACED
$inst(clock_forward_tp) setOrient $tp_orient
$inst(clock_forward_tp) setLocation $tp_x $tp_y
$inst(clock_forward_tp) setPlacementStatus FIRM
puts "tp_clk buffer at [microns $tp_x] [microns $tp_y]"
foreach net [list $tp_net] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# the lane
set rail_y ""
foreach row [$block getRows] {
  set y [[$row getBBox] yMin]
  if {$rail_y eq "" || abs($y - $trunk_y) < abs($rail_y - $trunk_y)} {
    set rail_y $y
  }
}
set lane_y [nearest_track M6 y $rail_y]
set port_box [[lindex [$hb_port getBPins] 0] getBBox]
set lane_west [expr {[$first_box xMin] - [dbu $lane_strap_clearance]}]
lassign [clear_lane_supply $rail_y $lane_west [$port_box xMax]] supply_removed supply_bars
puts "forward lane on track [microns $lane_y], supply shapes removed $supply_removed, M5 bars $supply_bars"

create_ndr -name clock_forward -width [list $trunk_layer $forward_lane_width] \
  -spacing [list $trunk_layer $forward_lane_spacing]
set lane_rule [$block findNonDefaultRule clock_forward]
set straps [lane_straps $lane_y]
foreach net [list $first_net $port_net] {
  $net setNonDefaultRule $lane_rule
  set driver [$net getFirstOutput]
  set loads [lmap iterm [$net getITerms] {if {[$iterm isOutputSignal]} continue; set iterm}]
  set port {}
  if {$net eq $port_net} {
    set port [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] \
      [expr {([$port_box yMin] + [$port_box yMax]) / 2}] $hb_port]
  }
  lane_wire $net $lane_y $lane_rule $driver $loads $straps $port
}
foreach name {clock_forward_0 clock_forward_1 clock_forward_tp} {
  $inst($name) setDoNotTouch 1
}
foreach net [list $first_net $port_net $tp_net] {
  $net setDoNotTouch 1
}

# Shapes of a net's wiring, each as its layer and box; a via counts on both
# of its metal layers.
proc wire_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set itr [odb::dbWireShapeItr]
  $itr begin $wire
  set shape [odb::dbShape]
  while {[$itr next $shape]} {
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      if {$via ne "NULL"} {
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          lappend boxes [list [$layer getName] {*}$box]
        }
      }
    } else {
      lappend boxes [list [[$shape getTechLayer] getName] {*}$box]
    }
  }
  return $boxes
}

# the new shapes: the lane nets' wiring, the M5 bars, and the moved buffer's
# pins on M1 and M2
foreach net [list $first_net $port_net] {
  lappend ::new_shapes {*}[wire_boxes $net]
}
set tp_box [$inst(clock_forward_tp) getBBox]
foreach layer {M1 M2} {
  lappend ::new_shapes [list $layer [$tp_box xMin] [$tp_box yMin] [$tp_box xMax] [$tp_box yMax]]
}

# Any other net whose wiring comes within the clearance of a new shape on
# its layer has its wires taken up.
set clearance [dbu 0.1]
set area {}
foreach shape $::new_shapes {
  lassign $shape layer x0 y0 x1 y1
  dict lappend by_layer $layer [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] \
    [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
  if {$area eq ""} {
    set area [list $x0 $y0 $x1 $y1]
  } else {
    set area [list [expr {min([lindex $area 0], $x0)}] [expr {min([lindex $area 1], $y0)}] \
      [expr {max([lindex $area 2], $x1)}] [expr {max([lindex $area 3], $y1)}]]
  }
}
lassign $area ax0 ay0 ax1 ay1
set taken_up {}
foreach net [$block getNets] {
  if {[$net isSpecial] || $net eq $first_net || $net eq $port_net || [$net getWire] eq "NULL"} {
    continue
  }
  set box [[$net getWire] getBBox]
  if {$box eq "NULL" || $box eq "" || [$box xMax] < $ax0 - $clearance || [$box xMin] > $ax1 + $clearance
      || [$box yMax] < $ay0 - $clearance || [$box yMin] > $ay1 + $clearance} {
    continue
  }
  set hit 0
  foreach shape [wire_boxes $net] {
    lassign $shape layer x0 y0 x1 y1
    if {![dict exists $by_layer $layer]} {
      continue
    }
    foreach other [dict get $by_layer $layer] {
      lassign $other ox0 oy0 ox1 oy1
      if {$x0 < $ox1 && $x1 > $ox0 && $y0 < $oy1 && $y1 > $oy0} {
        set hit 1
        break
      }
    }
    if {$hit} {
      break
    }
  }
  if {$hit} {
    lappend taken_up [$net getName]
    odb::dbWire_destroy [$net getWire]
  }
}
puts "[llength $taken_up] nets beside the new shapes taken up"

# The router routes the nets without wires, going on from the routed design.
# Markers that its calls leave are cleared by taking up the wires of every
# net that they name and routing those nets again.
run_hook edits_route_global
set markers [route_in_detail $report_dir/forward_lane_drc.rpt]
if {[lindex $markers end] > 0} {
  set file [open $report_dir/forward_lane_drc.rpt]
  set names [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $file]]]
  close $file
  foreach name $names {
    set net [$block findNet [string range $name 4 end]]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"
        && $net ne $first_net && $net ne $port_net} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  lappend markers {*}[route_in_detail $report_dir/forward_lane_drc.rpt]
}

# The nets routed again can cost setup and hold, in either mode (on run 36's
# layout -4.6 ps of setup at SS and 6.4 ps of hold at FF), so the routed
# repair's rounds follow while either misses its margin, each routed and
# extracted again and taken back if it loses.
set spef [extract_for_timing]
read_sdc $::env(TOP_SDC_FUNC)
set forward_routed [forward_figures]
add_shift_scenes $spef lane
set routed [scene_slacks]
set repair_rounds 0
proc hold_worst {} {
  return [expr {min([worst_slack -min -scene ff], [worst_slack -min -scene [lindex $::shift_scenes 1]])}]
}
if {[worst_slack -max -scene ss] < $route_setup_margin || [hold_worst] < $hold_margin} {
  set route_args [list -or_seed $router_seed -bottom_routing_layer $signal_layer_bottom \
    -top_routing_layer $top_signal_layer]
  run_hook route_repair $route_repair_rounds $route_setup_margin $hold_margin $rcx_rules $route_args
  set repair_rounds $route_repair_rounds
}

# The PLL's ring keeps its pins' slots and via windows open, and the router
# may take any net through them. The nets that pass the PLL run beside the
# ring's east edge and cross the lane's latitude, and on run 36's layout this
# stage's routing took one of them (_039920_) onto two M4 tracks of an FBDIV
# slot and an M5 track of its window, up to 160 nm inside. A net with a
# piece below M8 in the ring has its wires taken up and is routed again with
# temporary obstructions on the places of those pieces within the ring, on
# their layers; the obstructions go once no net is left inside.
set pll_box [[$block findInst u_pll] getBBox]
set ring [list [expr {[$pll_box xMin] - [dbu $pll_keepout]}] [expr {[$pll_box yMin] - [dbu $pll_keepout]}] \
  [expr {[$pll_box xMax] + [dbu $pll_keepout]}] [expr {[$pll_box yMax] + [dbu $pll_keepout]}]]
set pll_nets {}
foreach iterm [[$block findInst u_pll] getITerms] {
  if {[$iterm getNet] ne "NULL"} {
    dict set pll_nets [[$iterm getNet] getName] 1
  }
}
proc ring_pieces {} {
  global ring pll_nets keepout_layers
  lassign $ring rx0 ry0 rx1 ry1
  set pieces {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $pll_nets [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    set box [[$net getWire] getBBox]
    if {$box eq "NULL" || $box eq "" || [$box xMin] >= $rx1 || [$box xMax] <= $rx0
        || [$box yMin] >= $ry1 || [$box yMax] <= $ry0} {
      continue
    }
    foreach shape [wire_boxes $net] {
      lassign $shape layer x0 y0 x1 y1
      if {$layer in $keepout_layers && $x0 < $rx1 && $x1 > $rx0 && $y0 < $ry1 && $y1 > $ry0} {
        dict lappend pieces [$net getName] [list $layer [expr {max($x0, $rx0)}] [expr {max($y0, $ry0)}] \
          [expr {min($x1, $rx1)}] [expr {min($y1, $ry1)}]]
      }
    }
  }
  return $pieces
}
set ring_log {}
set ring_markers {}
set temporary {}
set ring_tries 4
for {set try 1} {1} {incr try} {
  set pieces [ring_pieces]
  if {[dict size $pieces] == 0} {
    break
  }
  if {$try > $ring_tries} {
    stop_flow "nets still in the PLL ring after $ring_tries routings: [dict keys $pieces]"
  }
  dict for {name boxes} $pieces {
    lappend ring_log "routing $try: $name, [llength $boxes] pieces in the ring"
    foreach piece [lsort -unique $boxes] {
      lassign $piece layer x0 y0 x1 y1
      set obstruction [odb::dbObstruction_create $block [[$block getTech] findLayer $layer] $x0 $y0 $x1 $y1]
      $obstruction setExceptPGNetsObstruction
      lappend temporary $obstruction
    }
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  run_hook edits_route_global
  lappend ring_markers {*}[route_in_detail $report_dir/forward_lane_ring_drc.rpt]
}
foreach obstruction $temporary {
  odb::dbObstruction_destroy $obstruction
}
if {[llength $ring_markers] > 0} {
  lappend markers [lindex $ring_markers end]
}

if {$repair_rounds > 0 || [llength $ring_log] > 0} {
  file delete $spef
  set spef [extract_for_timing]
  read_sdc $::env(TOP_SDC_FUNC)
  add_shift_scenes $spef lane_after
}
set after [scene_slacks]
file delete $spef

# checks
check_placement -verbose -report_file_name $report_dir/placement_forward_lane.rpt
global_connect
check_supply_pins

# report
set report [open $report_dir/forward_lane.rpt w]
puts $report "as routed by the ECO, func\n$before\nforwarded clocks at SS: $forward_before\n"
puts $report "lane on M6 track [microns $lane_y] um, $forward_lane_width um wide; supply shapes removed $supply_removed, M5 bars $supply_bars"
puts $report "tp_clk buffer moved to [microns $tp_x] [microns $tp_y] um; clock_forward_2 taken out"
puts $report "[llength $taken_up] nets beside the new shapes taken up; router markers after each call: [join $markers {, }]"
puts $report "\nrouted again, both modes\n$routed\nforwarded clocks at SS: $forward_routed\n"
puts $report "$repair_rounds rounds of the routed repair"
if {[llength $ring_log] > 0} {
  puts $report "PLL ring: [join $ring_log {; }]; router markers after each call: [join $ring_markers {, }]"
} else {
  puts $report "PLL ring: no foreign wire"
}
puts $report "both modes after\n$after"
puts $report "(the lane's buffers and nets are held through the repair; make clock-tree measures the forwarded clocks on the final layout)\n"
puts $report "taken up:\n[join $taken_up \n]"
close $report
if {[lindex $markers end] > 0} {
  puts "WARNING: [lindex $markers end] router markers left after the forwarded clock's lane"
}

write_db $build_dir/10_forward_lane.odb
