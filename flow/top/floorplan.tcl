source [file join [file dirname [file normalize [info script]]] settings.tcl]

set_thread_count $thread_count
read_top_views
read_verilog $netlist
link_design wae_top

set block [ord::get_db_block]

# slice and pll masters
set slice_master [[ord::get_db] findMaster wae_slice]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]
set pll_master [[ord::get_db] findMaster wae_pll]
set pll_width [microns [$pll_master getWidth]]
set pll_height [microns [$pll_master getHeight]]

# outline
# Every edge is snapped down to the site and row grid, so no channel grows past
# its maximum.
proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

set core_x0 $core_margin
set core_y0 $core_margin
set column_x(0) [snap_down $west_strip $core_x0 $site_width]
set column_x(1) [snap_down [expr {$column_x(0) + $slice_width + $channel_max}] $core_x0 $site_width]
set core_x1 [snap_down [expr {$column_x(1) + $slice_width + $east_strip - $core_margin}] $core_x0 $site_width]
set die_width [expr {$core_x1 + $core_margin}]

set row_y(3) [snap_down $channel_max $core_y0 $row_height]
set row_y(2) [snap_down [expr {$row_y(3) + $slice_height + $channel_max}] $core_y0 $row_height]
set row_y(1) [snap_down [expr {$row_y(2) + $slice_height + $channel_max}] $core_y0 $row_height]
set row_y(0) [snap_down [expr {$row_y(1) + $slice_height + $channel_max}] $core_y0 $row_height]
set core_y1 [snap_down [expr {$row_y(0) + $slice_height + $channel_max - $core_margin}] $core_y0 $row_height]
set die_height [expr {$core_y1 + $core_margin}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $tracks_script

# slices
# Rows 2 and 3 are mirrored, so the clock pins of rows 1 and 2 face the middle
# channel and those of rows 0 and 3 the channels next to it. Each slice is
# moved by less than a track so that its pins sit on the top's tracks, which
# the mirrored rows need in particular.
set slices [get_cells -filter "ref_name == wae_slice" *]
if {[llength $slices] != 8} {
  stop_flow "expected 8 slices, found [llength $slices]"
}
foreach slice $slices {
  set name [get_full_name $slice]
  if {![regexp {^u_slice_([0-7])$} $name -> index]} {
    stop_flow "slice instance $name does not follow u_slice_N"
  }
  set column [expr {$index / 4}]
  set row [expr {$index % 4}]
  set orientation [expr {$row < 2 ? "R0" : "MX"}]
  place_macro -macro_name $name -location [list $column_x($column) $row_y($row)] -orientation $orientation
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
}

# pll
# Its y is kept on the M4 track pitch, so its pins line up with the top's
# tracks.
set pll [$block findInst u_pll]
if {$pll eq "NULL" || [[$pll getMaster] getName] ne "wae_pll"} {
  stop_flow "no wae_pll instance u_pll"
}
set pll_x $pll_inset
set pll_y [expr {round(($die_height - $pll_height) / 2.0 / 0.048) * 0.048}]
$pll setOrient R0
$pll setLocation [dbu $pll_x] [dbu $pll_y]
$pll setPlacementStatus FIRM

# pll keep-out
set keepout_x0 [expr {$pll_x - $pll_keepout}]
set keepout_y0 [expr {$pll_y - $pll_keepout}]
set keepout_x1 [expr {$pll_x + $pll_width + $pll_keepout}]
set keepout_y1 [expr {$pll_y + $pll_height + $pll_keepout}]
odb::dbBlockage_create $block [dbu $keepout_x0] [dbu $keepout_y0] [dbu $keepout_x1] [dbu $keepout_y1]

# Routing below M8 is closed over the ring but for one slot on the track of
# each pll pin, so only the pll's own nets can reach it. The slots keep three
# tracks to the closed metal, which counts as wide, and the two layers above
# the pins open over the ring's last micron, so that the pins' wires can turn
# up before the cells beside the ring.
set slot_margin 0.144
set via_window 1.0
set slots {}
foreach iterm [$pll getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] ne "SIGNAL" && [$mterm getSigType] ne "CLOCK"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set y0 [expr {$pll_y + [microns [$box yMin]] - $slot_margin}]
      set y1 [expr {$pll_y + [microns [$box yMax]] + $slot_margin}]
      set x0 [expr {$pll_x + [microns [$box xMin]]}]
      lappend slots [list $layer $x0 $y0 $y1]
    }
  }
}
proc signal_obstruction {block layer x0 y0 x1 y1} {
  set tech_layer [[$block getTech] findLayer $layer]
  set obstruction [odb::dbObstruction_create $block $tech_layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  $obstruction setExceptPGNetsObstruction
}

foreach slot $slots {
  set layer [[$block getTech] findLayer [lindex $slot 0]]
  foreach step {1 2} {
    set layer [[$layer getUpperLayer] getUpperLayer]
    lappend slots [list [$layer getName] [expr {$keepout_x1 - $via_window}] {*}[lrange $slot 2 3]]
  }
}
foreach layer $keepout_layers {
  set layer_slots [lsort -real -index 2 [lsearch -all -inline -index 0 $slots $layer]]
  if {[llength $layer_slots] == 0} {
    signal_obstruction $block $layer $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
    continue
  }
  set slot_x [lindex $layer_slots 0 1]
  signal_obstruction $block $layer $keepout_x0 $keepout_y0 $slot_x $keepout_y1
  set y $keepout_y0
  foreach slot $layer_slots {
    lassign $slot - - y0 y1
    signal_obstruction $block $layer $slot_x $y $keepout_x1 $y0
    set y $y1
  }
  signal_obstruction $block $layer $slot_x $y $keepout_x1 $keepout_y1
}

# channels
# Soft blockages keep the logic of the strips out of the channels, while
# repeaters and clock buffers can still be legalized there.
set column_gap_x0 [expr {$column_x(0) + $slice_width}]
set column_gap_x1 $column_x(1)
set slices_x0 $column_x(0)
set slices_x1 [expr {$column_x(1) + $slice_width}]
set channels [list [list $column_gap_x0 $core_y0 $column_gap_x1 $core_y1]]
lappend channels [list $slices_x0 $core_y0 $slices_x1 $row_y(3)]
foreach row {3 2 1} {
  lappend channels [list $slices_x0 [expr {$row_y($row) + $slice_height}] $slices_x1 $row_y([expr {$row - 1}])]
}
lappend channels [list $slices_x0 [expr {$row_y(0) + $slice_height}] $slices_x1 $core_y1]
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  $blockage setSoft
}

# The strip beside the ring carries every north-south wire between the
# strip's halves. A partial blockage holds the cells there to a low density,
# so that their own wiring leaves room for those wires.
set corridor [odb::dbBlockage_create $block [dbu $keepout_x1] [dbu [expr {$keepout_y0 - $corridor_reach}]] \
  [dbu $column_x(0)] [dbu [expr {$keepout_y1 + $corridor_reach}]]]
$corridor setMaxDensity $corridor_density

# rows and taps
cut_rows -endcap_master $tap_master -halo_width_x $slice_halo -halo_width_y $slice_halo

# Rows under the keep-out are cut back to its east edge, since the placement
# blockage keeps out cells but not taps.
proc overlap {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
                [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The cut reaches a micron past the ring, so that no rail runs along the
# routing blockage of the ring and loses its taps to the spacing rule, and no
# cell abuts its closed metal, which left router markers at its corners.
set cell_margin 1.0
set keepout_dbu [lmap v [list $keepout_x0 [expr {$keepout_y0 - $cell_margin}] [expr {$keepout_x1 + $cell_margin}] \
  [expr {$keepout_y1 + $cell_margin}]] {dbu $v}]
foreach row [$block getRows] {
  set box [box_list [$row getBBox]]
  if {![overlap $box $keepout_dbu]} {
    continue
  }
  set site_master [$row getSite]
  set site_dbu [$site_master getWidth]
  lassign $box x0 y x1
  set east [expr {$x0 + int(ceil(double([lindex $keepout_dbu 2] - $x0) / $site_dbu)) * $site_dbu}]
  set name [$row getName]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  if {$x1 > $east} {
    odb::dbRow_create $block ${name}_east $site_master $east $y $orient HORIZONTAL \
      [expr {($x1 - $east) / $site_dbu}] $spacing
  }
}
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $slice_halo -halo_width_y $slice_halo

# pins
# Transport ports run along the west edge around the keep-out, the reference
# ports next to it. The host channels keep to their halves of the east edge.
set edge_clear 2.0
set middle [expr {$die_height / 2.0}]
set regions [list \
  ref_clk         "left:[expr {$keepout_y1 + 0.5}]-[expr {$keepout_y1 + 6}]" \
  ref_rst_n       "left:[expr {$keepout_y1 + 0.5}]-[expr {$keepout_y1 + 6}]" \
  pll_*           "left:[expr {$keepout_y1 + 0.5}]-[expr {$keepout_y1 + 6}]" \
  ack_*           "left:[expr {$keepout_y1 + 8}]-[expr {$keepout_y1 + 40}]" \
  rec0_*          "left:[expr {$keepout_y1 + 42}]-[expr {$die_height - $edge_clear}]" \
  tp_*            "left:[expr {$keepout_y0 - 6}]-[expr {$keepout_y0 - 0.5}]" \
  rck_*           "left:[expr {$keepout_y0 - 40}]-[expr {$keepout_y0 - 8}]" \
  rec1_*          "left:$edge_clear-[expr {$keepout_y0 - 42}]" \
  hb0_*           "right:[expr {$middle + 6}]-[expr {$die_height - $edge_clear}]" \
  hb_*            "right:[expr {$middle - 4}]-[expr {$middle + 4}]" \
  hb1_*           "right:$edge_clear-[expr {$middle - 6}]" \
  rst_n           "top:$edge_clear-$west_strip" \
  test_mode       "top:$edge_clear-$west_strip" \
  scan_in*        "top:[expr {$west_strip + $edge_clear}]-[expr {$die_width - $edge_clear}]" \
  scan_clk        "bottom:$edge_clear-$west_strip" \
  scan_en         "bottom:$edge_clear-$west_strip" \
  scan_out*       "bottom:[expr {$west_strip + $edge_clear}]-[expr {$die_width - $edge_clear}]" \
]
set constrained {}
foreach {pattern region} $regions {
  set names [lmap port [get_ports $pattern] {get_full_name $port}]
  if {[llength $names] == 0} {
    stop_flow "no port matches $pattern"
  }
  set_io_pin_constraint -pin_names $names -region $region
  lappend constrained {*}$names
}
set loose [lmap port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $constrained} continue
  set name
}]
if {[llength $loose] > 0} {
  stop_flow "ports without an edge: $loose"
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance $edge_clear

# The placer of pins once put scan_clk and a scan output on one slot where
# their regions overlapped, which the global router refuses.
set slots {}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set slot [list [[$box getTechLayer] getName] [$box xMin] [$box yMin]]
      if {[dict exists $slots $slot]} {
        stop_flow "ports [dict get $slots $slot] and [$port getName] share a pin slot at $slot"
      }
      dict set slots $slot [$port getName]
    }
  }
}

# floorplan checks
set die_box [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [box_list [$inst getBBox]]
  if {[lindex $box 0] < [$die_box xMin] || [lindex $box 1] < [$die_box yMin] ||
      [lindex $box 2] > [$die_box xMax] || [lindex $box 3] > [$die_box yMax]} {
    stop_flow "[$inst getName] lies outside the die"
  }
  foreach other $macros {
    if {$other ne $inst && [overlap $box [box_list [$other getBBox]]]} {
      stop_flow "[$inst getName] overlaps [$other getName]"
    }
  }
}
foreach port [$block getBTerms] {
  set pins [$port getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    stop_flow "port [$port getName] has no pin"
  }
}

# floorplan report
set edge_count [dict create west 0 east 0 north 0 south 0]
foreach port [$block getBTerms] {
  set box [[lindex [$port getBPins] 0] getBBox]
  if {[$box xMin] <= [$die_box xMin]} {
    dict incr edge_count west
  } elseif {[$box xMax] >= [$die_box xMax]} {
    dict incr edge_count east
  } elseif {[$box yMax] >= [$die_box yMax]} {
    dict incr edge_count north
  } else {
    dict incr edge_count south
  }
}
set report [open $report_dir/floorplan.rpt w]
puts $report [format "die             %.3f x %.3f um" $die_width $die_height]
puts $report [format "core            %.3f %.3f %.3f %.3f um" $core_x0 $core_y0 $core_x1 $core_y1]
puts $report [format "slice           %.3f x %.3f um" $slice_width $slice_height]
puts $report [format "west strip      %.3f um" $column_x(0)]
puts $report [format "east strip      %.3f um" [expr {$die_width - $column_x(1) - $slice_width}]]
puts $report [format "column channel  %.3f um" [expr {$column_x(1) - $column_x(0) - $slice_width}]]
puts $report [format "south channel   %.3f um" $row_y(3)]
foreach row {2 1 0} {
  puts $report [format "channel %d-%d     %.3f um" $row [expr {$row + 1}] [expr {$row_y($row) - $row_y([expr {$row + 1}]) - $slice_height}]]
}
puts $report [format "north channel   %.3f um" [expr {$die_height - $row_y(0) - $slice_height}]]
puts $report [format "pll             %.3f %.3f R0" $pll_x $pll_y]
puts $report [format "pll keep-out    %.3f %.3f %.3f %.3f um" $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]
puts $report [format "beside keep-out %.3f um" [expr {$column_x(0) - $keepout_x1}]]
foreach inst $macros {
  set box [$inst getBBox]
  puts $report [format "%-15s %.3f %.3f %s" [$inst getName] [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]]
}
dict for {edge count} $edge_count {
  puts $report [format "pins %-10s %d" $edge $count]
}
close $report

write_db $build_dir/1_floorplan.odb
