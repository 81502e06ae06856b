source [file join [file dirname [file normalize [info script]]] settings.tcl]

open_stage $build_dir/1_floorplan.odb
set block [ord::get_db_block]

# supply nets
foreach {net type} {VDD POWER VSS GROUND VDD_PLL POWER} {
  if {[$block findNet $net] eq "NULL"} {
    set new_net [odb::dbNet_create $block $net]
    $new_net setSpecial
    $new_net setSigType $type
  }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core mesh
# The mesh also runs over the pll, whose VSS pins it feeds from M9.
set m8_spacing [expr {$m8_pitch / 2.0 - $m8_width}]
set m9_spacing [expr {$m9_pitch / 2.0 - $m9_width}]
set strap_spacing [expr {$strap_pitch / 2.0 - $strap_width}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset 1.0 -extend_to_boundary -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing \
  -pitch $m8_pitch -offset 3.4 -extend_to_boundary -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing \
  -pitch $m9_pitch -offset 3.4 -extend_to_boundary -nets {VDD VSS}

# Via arrays above M6 are given their cut pitch, since the generated ones break
# the kit's cut spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# slices, joined from the M7 straps to their M6 pins
# Over the slices the M7 straps stand twice as dense as in the strips, where
# the tracks beside the pll ring are needed for signals. They take the place
# of the core straps there.
define_pdn_grid -macro -name slices -cells {^wae_slice$} -voltage_domains CORE
add_pdn_stripe -grid slices -layer $strap_layer -width $strap_width \
  -spacing [expr {$strap_pitch / 4.0 - $strap_width}] -pitch [expr {$strap_pitch / 2.0}] -offset 1.0 \
  -nets {VDD VSS}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid slices -layers {M7 M8} -cut_pitch {0.078 0.078}

define_pdn_grid -macro -name pll -instances {^u_pll$} -voltage_domains CORE
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen

# pll supply
# The M9 straps of VDD that cross the pll are cut at its edges, and their middle
# pieces go to VDD_PLL, which then reaches the pll's M8 pins by a second pass.
# A macro grid with straps of its own would cut the mesh away over the pll and
# leave its VSS pins cut off. The pieces keep 2 um apart, since the 4 um straps
# want the wide-metal spacing of M9 at their cut ends.
set pll [$block findInst u_pll]
set pll_box [$pll getBBox]
set tech [[ord::get_db] getTech]
set m9 [$tech findLayer M9]
set vdd_net [$block findNet VDD]
set pll_net [$block findNet VDD_PLL]
set pll_wire [odb::dbSWire_create $pll_net ROUTED]
set margin [dbu 1.0]
set pieces 0
foreach swire [$vdd_net getSWires] {
  foreach sbox [$swire getWires] {
    if {[$sbox isVia] || [$sbox getTechLayer] ne $m9} {
      continue
    }
    if {[$sbox xMin] < [$pll_box xMin] || [$sbox xMax] > [$pll_box xMax] ||
        [$sbox yMin] > [$pll_box yMin] || [$sbox yMax] < [$pll_box yMax]} {
      continue
    }
    lassign [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] x0 y0 x1 y1
    odb::dbSBox_destroy $sbox
    odb::dbSBox_create $swire $m9 $x0 $y0 $x1 [expr {[$pll_box yMin] - $margin}] STRIPE
    odb::dbSBox_create $swire $m9 $x0 [expr {[$pll_box yMax] + $margin}] $x1 $y1 STRIPE
    odb::dbSBox_create $pll_wire $m9 $x0 [expr {[$pll_box yMin] + $margin}] $x1 [expr {[$pll_box yMax] - $margin}] STRIPE
    incr pieces
  }
}
if {$pieces == 0} {
  stop_flow "no VDD strap crosses the pll"
}

# The port shapes of VDD on those straps are cut in the same way.
set vdd_port [$block findBTerm VDD]
set shapes {}
foreach pin [$vdd_port getBPins] {
  foreach box [$pin getBoxes] {
    lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $vdd_port]
foreach shape $shapes {
  lassign $shape layer x0 y0 x1 y1
  if {$layer eq $m9 && $x0 >= [$pll_box xMin] && $x1 <= [$pll_box xMax] &&
      $y0 <= [$pll_box yMin] && $y1 >= [$pll_box yMax]} {
    odb::dbBox_create $pin $layer $x0 $y0 $x1 [expr {[$pll_box yMin] - $margin}]
    odb::dbBox_create $pin $layer $x0 [expr {[$pll_box yMax] + $margin}] $x1 $y1
  } else {
    odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
  }
}
$pin setPlacementStatus FIRM

pdngen -reset
add_global_connection -net VDD_PLL -inst_pattern {^u_pll$} -pin_pattern {^VDD_PLL$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_PLL
define_pdn_grid -existing
define_pdn_grid -macro -name pll_supply -instances {^u_pll$} -voltage_domains CORE
add_pdn_connect -grid pll_supply -layers {M8 M9} -cut_pitch {0.114 0.114}
pdngen

# a port for VDD_PLL on one of its straps
set pll_net [$block findNet VDD_PLL]
set pll_straps {}
foreach swire [$pll_net getSWires] {
  foreach sbox [$swire getWires] {
    if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9"} {
      lappend pll_straps $sbox
    }
  }
}
if {[llength $pll_straps] == 0} {
  stop_flow "no VDD_PLL straps over the pll"
}
if {[$block findBTerm VDD_PLL] eq "NULL"} {
  set port [odb::dbBTerm_create $pll_net VDD_PLL]
  $port setIoType INOUT
  $port setSigType POWER
  set pin [odb::dbBPin_create $port]
  set strap [lindex $pll_straps 0]
  odb::dbBox_create $pin [$strap getTechLayer] [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]
  $pin setPlacementStatus FIRM
}

# grid checks
foreach net {VDD VSS VDD_PLL} {
  check_power_grid -net $net -floorplanning -error_file $report_dir/grid_$net.rpt
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      stop_flow "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}

# bumps
# Both rails have their bumps on the same rows, VSS half a pitch east of VDD,
# so that every slice row covers two bump rows of each rail. Each pad is centred
# between two M9 straps of its rail and feeds both. The pll rail has one bump
# over the pll. Each is written as a 16 um source for the drop analysis.
set vdd_straps {}
set vss_straps {}
foreach net {VDD VSS} {
  set centres {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $m9} {
        lappend centres [expr {([microns [$sbox xMin]] + [microns [$sbox xMax]]) / 2.0}]
      }
    }
  }
  set [string tolower $net]_straps [lsort -real -unique $centres]
}
set die_width [microns [[$block getDieArea] xMax]]
set die_height [microns [[$block getDieArea] yMax]]
set pll_bump_x [expr {([microns [$pll_box xMin]] + [microns [$pll_box xMax]]) / 2.0}]
set pll_bump_y [expr {([microns [$pll_box yMin]] + [microns [$pll_box yMax]]) / 2.0}]
set volts 0.63

proc nearest {value candidates} {
  set best [lindex $candidates 0]
  foreach candidate $candidates {
    if {abs($candidate - $value) < abs($best - $value)} {
      set best $candidate
    }
  }
  return $best
}

set bumps {}
foreach {net straps origin} [list VDD $vdd_straps $vdd_bump_origin VSS $vss_straps $vss_bump_origin] {
  lassign $origin x_start y_start
  for {set x $x_start} {$x < $die_width - $bump_pad / 2.0} {set x [expr {$x + $bump_pitch}]} {
    set pad_x [expr {[nearest $x $straps] + $m9_pitch / 2.0}]
    for {set y $y_start} {$y < $die_height - $bump_pad / 2.0} {set y [expr {$y + $bump_pitch}]} {
      if {abs($pad_x - $pll_bump_x) < $bump_pad && abs($y - $pll_bump_y) < $bump_pad} {
        continue
      }
      lappend bumps [list $net $pad_x $y]
    }
  }
}
lappend bumps [list VDD_PLL $pll_bump_x $pll_bump_y]

foreach net {VDD VSS VDD_PLL} {
  set out [open $build_dir/$net.vsrc w]
  foreach bump [lsearch -all -inline -index 0 $bumps $net] {
    lassign $bump - x y
    puts $out [format "%.3f, %.3f, %.1f, %.2f" $x $y $bump_pad [expr {$net eq "VSS" ? 0.0 : $volts}]]
  }
  close $out
}

# source points on the straps under each pad, in the form of the sign-off settings
set out [open $build_dir/power_sources.toml w]
foreach net {VDD VSS VDD_PLL} {
  set points {}
  if {$net eq "VDD"} {
    set straps $vdd_straps
  } elseif {$net eq "VSS"} {
    set straps $vss_straps
  } else {
    set straps [lmap strap $pll_straps {expr {([microns [$strap xMin]] + [microns [$strap xMax]]) / 2.0}}]
  }
  foreach bump [lsearch -all -inline -index 0 $bumps $net] {
    lassign $bump - x y
    foreach strap_x $straps {
      if {abs($strap_x - $x) > $bump_pad / 2.0} {
        continue
      }
      for {set dy [expr {-$bump_pad / 2.0 + 1.0}]} {$dy < $bump_pad / 2.0} {set dy [expr {$dy + 2.0}]} {
        lappend points [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $dy}]]
      }
    }
  }
  puts $out "sources.$net = \[[join $points {, }]\]"
}
close $out

set report [open $report_dir/power.rpt w]
foreach net {VDD VSS VDD_PLL} {
  puts $report [format "%-8s bumps %d" $net [llength [lsearch -all -index 0 $bumps $net]]]
}
puts $report [format "M7 straps %.3f um every %.1f um a rail" $strap_width $strap_pitch]
puts $report [format "M8 mesh %.3f um every %.1f um a rail" $m8_width $m8_pitch]
puts $report [format "M9 mesh %.3f um every %.1f um a rail" $m9_width $m9_pitch]
puts $report [format "VDD_PLL straps %d of %.3f um" [llength $pll_straps] $m9_width]
close $report

write_db $build_dir/2_power.odb
