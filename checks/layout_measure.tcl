source [file join [file dirname [info script]] .. flow common.tcl]

set level $::env(MEASURE_LEVEL)
set def_file $::env(MEASURE_DEF)
set report_file $::env(MEASURE_REPORT)

# targets of the specification
set slvt_limit 35.0
set slice_utilization 53.0
set pll_keepout 5.0
set pll_keepout_top_layer M7

# the same band around the slice's utilization as the floorplan check allows
set utilization_tolerance 2.0

set results {}
proc verdict {name ok detail} {
  lappend ::results [expr {$ok ? "PASS" : "FAIL"}] $name $detail
}
proc note {name detail} {
  lappend ::results INFO $name $detail
}

proc finish {} {
  set failures 0
  set report [open $::report_file w]
  puts $report "layout measures of $::level from $::def_file"
  foreach {state name detail} $::results {
    puts $report [format "%-4s %-22s %s" $state $name $detail]
    if {$state eq "FAIL"} {
      incr failures
    }
  }
  close $report
  exit [expr {$failures > 0}]
}

set extra_lefs [expr {[info exists ::env(MEASURE_LEFS)] ? $::env(MEASURE_LEFS) : {}}]
foreach file [concat [list $def_file] $extra_lefs] {
  if {![file readable $file]} {
    verdict inputs 0 "$file not found"
    finish
  }
}
read_physical
foreach lef $extra_lefs {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

# cells by threshold voltage, and areas
set flavours {R 0 L 0 SL 0}
set other 0
set cell_area 0.0
set macro_area 0.0
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict incr blocks [$master getName]
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  } else {
    incr other
  }
}
set cells [expr {[dict get $flavours R] + [dict get $flavours L] + [dict get $flavours SL] + $other}]
if {$cells == 0} {
  verdict cells 0 "no standard cells in $def_file"
  finish
}

# threshold voltage shares, of this level and, at the top, of all levels
proc share_line {counts} {
  lassign $counts total slvt lvt rvt
  format "SLVT %.1f %% (%d of %d cells; LVT %d, RVT %d)" [expr {100.0 * $slvt / $total}] $slvt $total $lvt $rvt
}
set counts [list $cells [dict get $flavours SL] [dict get $flavours L] [dict get $flavours R]]
verdict slvt_share [expr {100.0 * [lindex $counts 1] / $cells <= $slvt_limit}] \
  "[share_line $counts], at most $slvt_limit %"
set handle [open [file rootname $report_file].counts w]
puts $handle $counts
close $handle

if {[info exists ::env(MEASURE_PARTS)]} {
  set all $counts
  foreach {master counts_file} $::env(MEASURE_PARTS) {
    if {![dict exists $blocks $master] || ![file readable $counts_file]} {
      verdict slvt_share_all 0 "no counts of $master in $counts_file, or no $master placed"
      finish
    }
    set handle [open $counts_file]
    set part [string trim [read $handle]]
    close $handle
    set copies [dict get $blocks $master]
    set all [lmap total $all count $part { expr {$total + $copies * $count} }]
    note cells_$master "$copies copies of [lindex $part 0] cells"
  }
  verdict slvt_share_all [expr {100.0 * [lindex $all 1] / [lindex $all 0] <= $slvt_limit}] \
    "[share_line $all], at most $slvt_limit %"
}

# utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {[um [expr {[$core xMax] - [$core xMin]}]] * [um [expr {[$core yMax] - [$core yMin]}]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set detail [format "%.1f %% (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
  $utilization $cell_area $macro_area $core_area]
set routed_layout [expr {[info exists ::env(MEASURE_STAGE)] && $::env(MEASURE_STAGE) eq "routed"}]
if {$level eq "wae_slice" && $routed_layout} {
  note utilization "$detail, held to $slice_utilization % on the placed layout, before the tree and repair"
} elseif {$level eq "wae_slice"} {
  verdict utilization [expr {abs($utilization - $slice_utilization) <= $utilization_tolerance}] \
    "$detail, required $slice_utilization +/- $utilization_tolerance"
} else {
  set free_area [expr {$core_area - $macro_area}]
  note utilization "$detail, no target at the top"
  note cell_utilization [format "%.1f %% of the core outside macros and partitions (%.1f um2)" \
    [expr {100.0 * $cell_area / $free_area}] $free_area]
}

# PLL keep-out ring
if {$level eq "wae_top"} {
  set pll ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "wae_pll"} {
      set pll $inst
    }
  }
  if {$pll eq ""} {
    verdict pll_keepout 0 "no wae_pll placed"
    finish
  }
  set box [$pll getBBox]
  set margin [expr {round($pll_keepout * $dbu)}]
  set ring_x0 [expr {[$box xMin] - $margin}]
  set ring_y0 [expr {[$box yMin] - $margin}]
  set ring_x1 [expr {[$box xMax] + $margin}]
  set ring_y1 [expr {[$box yMax] + $margin}]
  proc in_ring {x0 y0 x1 y1} {
    expr {$x0 < $::ring_x1 && $x1 > $::ring_x0 && $y0 < $::ring_y1 && $y1 > $::ring_y0}
  }

  set intruders {}
  foreach inst [$block getInsts] {
    if {$inst eq $pll} {
      continue
    }
    set cell [$inst getBBox]
    if {[in_ring [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]} {
      lappend intruders [$inst getName]
    }
  }
  verdict pll_keepout_cells [expr {[llength $intruders] == 0}] \
    [format "%d cells within %.1f um of [$pll getName] at (%.3f %.3f) (%.3f %.3f) %s" [llength $intruders] \
      $pll_keepout [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [lrange $intruders 0 3]]

  # signal wires and port pins below M8, the PLL's own nets excepted
  set low_layers {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend low_layers [$layer getName]
      if {[$layer getName] eq $pll_keepout_top_layer} {
        break
      }
    }
  }
  set own {}
  foreach iterm [$pll getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set own [[$iterm getNet] getName] 1
    }
  }
  set wires {}
  set routed 0
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $own [$net getName]]} {
      continue
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach pin [$bpin getBoxes] {
          if {[[$pin getTechLayer] getName] in $low_layers &&
              [in_ring [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]} {
            lappend wires "pin [$bterm getName]"
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach piece [$swire getWires] {
        if {[$piece isVia]} {
          set via [$piece getTechVia]
          if {$via eq "NULL"} {
            set via [$piece getBlockVia]
          }
          set layers [list [$via getBottomLayer] [$via getTopLayer]]
        } else {
          set layers [list [$piece getTechLayer]]
        }
        foreach layer $layers {
          if {$layer ne "NULL" && [$layer getName] in $low_layers &&
              [in_ring [$piece xMin] [$piece yMin] [$piece xMax] [$piece yMax]]} {
            lappend wires "[$net getName] special on [$layer getName]"
          }
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr routed
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set piece [odb::dbWirePathShape_shape_get $shape]
        if {[$piece isVia]} {
          set via [$piece getTechVia]
          if {$via eq "NULL"} {
            set via [$piece getVia]
          }
          set layers [list [$via getBottomLayer] [$via getTopLayer]]
        } else {
          set layers [list [$piece getTechLayer]]
        }
        foreach layer $layers {
          if {$layer ne "NULL" && [$layer getName] in $low_layers &&
              [in_ring [$piece xMin] [$piece yMin] [$piece xMax] [$piece yMax]]} {
            lappend wires "[$net getName] on [$layer getName]"
          }
        }
      }
    }
  }
  set wires [lsort -unique $wires]
  verdict pll_keepout_wires [expr {[llength $wires] == 0}] \
    "[llength $wires] signal wires or pins below M8 in the ring ($routed nets routed) [lrange $wires 0 3]"
}

finish
