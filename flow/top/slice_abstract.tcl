set out_dir [lindex $argv 0]
file mkdir $out_dir
set lef_file $out_dir/wae_slice.lef

# The plan's outline stands in until the slice flow writes the real views.
set width 174.96
set height 87.48

# port list by edge
set west_ports {
  rec_valid in 1   rec_first in 1   rec_data in 128   rec_mask in 16
  rec_side in 16   rec_credit out 1
  rck_valid in 1   rck_page in 40   rck_tag in 16   rck_credit out 1
  ack_valid out 1   ack_data out 64   ack_take in 1
  gnt_valid out 1   gnt_tag out 16   gnt_take in 1
}
set east_ports {
  hwr_start in 1   hwr_valid out 1   hwr_first out 1   hwr_data out 128
  hwr_mask out 16   hwr_side out 16
  cpl_valid in 1   cpl_slot in 5
}
set south_ports {
  rst_n in 1   scan_en in 1   test_mode in 1   scan_in in 4   scan_out out 4
}

proc expand {ports} {
  set bits {}
  foreach {name direction size} $ports {
    if {$size == 1} {
      lappend bits [list $name $direction]
    } else {
      for {set i [expr {$size - 1}]} {$i >= 0} {incr i -1} {
        lappend bits [list "$name\[$i\]" $direction]
      }
    }
  }
  return $bits
}

set west_bits [expand $west_ports]
set east_bits [expand $east_ports]
set south_bits [expand $south_ports]

proc fmt {value} {
  return [format %.3f $value]
}

proc lef_pin {out name direction use layer rects} {
  puts $out "  PIN $name"
  puts $out "    DIRECTION [dict get {in INPUT out OUTPUT inout INOUT} $direction] ;"
  puts $out "    USE $use ;"
  puts $out "    PORT"
  puts $out "      LAYER $layer ;"
  foreach rect $rects {
    puts $out "        RECT [join [lmap v $rect {fmt $v}]] ;"
  }
  puts $out "    END"
  puts $out "  END $name"
}

# pins sit on M4 tracks on the long edges and M5 tracks on the south edge
set m4_pitch 0.048
set m4_offset 0.012
set m5_pitch 0.048
set m5_offset 0.012
set pin_depth 0.384
set half_m4 0.012
set half_m5 0.012

set out [open $lef_file w]
puts $out "VERSION 5.8 ;"
puts $out "BUSBITCHARS \"\[\]\" ;"
puts $out "DIVIDERCHAR \"/\" ;"
puts $out ""
puts $out "MACRO wae_slice"
puts $out "  CLASS BLOCK ;"
puts $out "  ORIGIN 0 0 ;"
puts $out "  FOREIGN wae_slice 0 0 ;"
puts $out "  SIZE [fmt $width] BY [fmt $height] ;"
puts $out "  SYMMETRY X Y ;"

# west edge, north to south, five tracks apart
set step [expr {5 * $m4_pitch}]
set span [expr {([llength $west_bits] - 1) * $step}]
set top_track [expr {round(($height / 2.0 + $span / 2.0 - $m4_offset) / $m4_pitch)}]
set y [expr {$m4_offset + $top_track * $m4_pitch}]
foreach bit $west_bits {
  lassign $bit name direction
  lef_pin $out $name $direction SIGNAL M4 \
    [list [list 0 [expr {$y - $half_m4}] $pin_depth [expr {$y + $half_m4}]]]
  set y [expr {$y - $step}]
}

# east edge, ten tracks apart
set step [expr {10 * $m4_pitch}]
set span [expr {([llength $east_bits] - 1) * $step}]
set top_track [expr {round(($height / 2.0 + $span / 2.0 - $m4_offset) / $m4_pitch)}]
set y [expr {$m4_offset + $top_track * $m4_pitch}]
foreach bit $east_bits {
  lassign $bit name direction
  lef_pin $out $name $direction SIGNAL M4 \
    [list [list [expr {$width - $pin_depth}] [expr {$y - $half_m4}] $width [expr {$y + $half_m4}]]]
  set y [expr {$y - $step}]
}

# clock at the middle of the south edge, test pins near its west end
set x [expr {$m5_offset + round(($width / 2.0 - $m5_offset) / $m5_pitch) * $m5_pitch}]
lef_pin $out clk in CLOCK M5 \
  [list [list [expr {$x - $half_m5}] 0 [expr {$x + $half_m5}] $pin_depth]]
set x [expr {$m5_offset + 100 * $m5_pitch}]
foreach bit $south_bits {
  lassign $bit name direction
  lef_pin $out $name $direction SIGNAL M5 \
    [list [list [expr {$x - $half_m5}] 0 [expr {$x + $half_m5}] $pin_depth]]
  set x [expr {$x + 10 * $m5_pitch}]
}

# supply straps on M6 across the whole width
set strap_width 0.288
set strap_pitch 4.32
set vdd_rects {}
set vss_rects {}
set gaps {}
set edge 0.0
for {set y 1.504} {$y + $strap_pitch / 2.0 + $strap_width < $height} {set y [expr {$y + $strap_pitch}]} {
  set y_vss [expr {$y + $strap_pitch / 2.0}]
  lappend vdd_rects [list 0 $y $width [expr {$y + $strap_width}]]
  lappend vss_rects [list 0 $y_vss $width [expr {$y_vss + $strap_width}]]
  lappend gaps [list $edge [expr {$y - 0.1}]]
  lappend gaps [list [expr {$y + $strap_width + 0.1}] [expr {$y_vss - 0.1}]]
  set edge [expr {$y_vss + $strap_width + 0.1}]
}
lappend gaps [list $edge $height]
lef_pin $out VDD inout POWER M6 $vdd_rects
lef_pin $out VSS inout GROUND M6 $vss_rects

# blockages: the slice owns M1 to M6, with pin stubs left open at its edges
set clear [expr {$pin_depth + 0.2}]
puts $out "  OBS"
foreach layer {M1 M2 M3} {
  puts $out "    LAYER $layer ;"
  puts $out "      RECT 0 0 [fmt $width] [fmt $height] ;"
}
puts $out "    LAYER M4 ;"
puts $out "      RECT [fmt $clear] 0 [fmt [expr {$width - $clear}]] [fmt $height] ;"
puts $out "    LAYER M5 ;"
puts $out "      RECT 0 [fmt $clear] [fmt $width] [fmt $height] ;"
puts $out "    LAYER M6 ;"
foreach gap $gaps {
  lassign $gap low high
  if {$high > $low} {
    puts $out "      RECT 0 [fmt $low] [fmt $width] [fmt $high] ;"
  }
}
puts $out "  END"
puts $out "END wae_slice"
puts $out ""
puts $out "END LIBRARY"
close $out

# timing views from the port budgets: 350 ps of the period inside the slice
# The same budgets stand at every corner, since they are shares of the period
# and not a measurement.
set setup_inside 350
set hold_inside 10
set output_delay 350
set output_slew 40
set input_cap 0.6

# The slice's tree takes at most 250 ps from its clock pin, and its sinks lie
# within the skew limit of 100 ps below that.
set tree_max 250
set tree_min 150

foreach {corner voltage temperature} {ss 0.63 100 tt 0.70 25 ff 0.77 0} {
  set condition PVT_[string map {. P} [format %.2fV $voltage]]_${temperature}C
  set out [open $out_dir/wae_slice_$corner.lib w]
  puts $out "library (wae_slice_$corner) {"
  puts $out "  delay_model : table_lookup;"
  puts $out "  time_unit : \"1ps\";"
  puts $out "  voltage_unit : \"1V\";"
  puts $out "  current_unit : \"1mA\";"
  puts $out "  pulling_resistance_unit : \"1kohm\";"
  puts $out "  leakage_power_unit : \"1pW\";"
  puts $out "  capacitive_load_unit (1,ff);"
  puts $out "  nom_process : 1;"
  puts $out "  nom_temperature : $temperature;"
  puts $out "  nom_voltage : $voltage;"
  puts $out "  voltage_map (VDD, $voltage);"
  puts $out "  voltage_map (VSS, 0);"
  puts $out "  input_threshold_pct_rise : 50;"
  puts $out "  input_threshold_pct_fall : 50;"
  puts $out "  output_threshold_pct_rise : 50;"
  puts $out "  output_threshold_pct_fall : 50;"
  puts $out "  slew_lower_threshold_pct_rise : 10;"
  puts $out "  slew_lower_threshold_pct_fall : 10;"
  puts $out "  slew_upper_threshold_pct_rise : 90;"
  puts $out "  slew_upper_threshold_pct_fall : 90;"
  puts $out "  slew_derate_from_library : 1;"
  puts $out "  default_max_transition : 320;"
  puts $out "  operating_conditions ($condition) {"
  puts $out "    process : 1;"
  puts $out "    temperature : $temperature;"
  puts $out "    voltage : $voltage;"
  puts $out "  }"
  puts $out "  default_operating_conditions : $condition;"
  set widths [lsort -integer -unique [lmap {name direction size} [concat $west_ports $east_ports $south_ports] {
    if {$size == 1} continue
    set size
  }]]
  foreach size $widths {
    puts $out "  type (bus_$size) {"
    puts $out "    base_type : array;"
    puts $out "    data_type : bit;"
    puts $out "    bit_width : $size;"
    puts $out "    bit_from : [expr {$size - 1}];"
    puts $out "    bit_to : 0;"
    puts $out "    downto : true;"
    puts $out "  }"
  }
  puts $out "  cell (wae_slice) {"
  puts $out "    area : [fmt [expr {$width * $height}]];"
  puts $out "    dont_touch : true;"
  puts $out "    dont_use : true;"
  puts $out "    interface_timing : true;"
  puts $out "    pg_pin (VDD) { pg_type : primary_power; voltage_name : VDD; }"
  puts $out "    pg_pin (VSS) { pg_type : primary_ground; voltage_name : VSS; }"
  puts $out "    pin (clk) {"
  puts $out "      direction : input;"
  puts $out "      clock : true;"
  puts $out "      capacitance : 2.0;"
  puts $out "      related_power_pin : VDD;"
  puts $out "      related_ground_pin : VSS;"
  foreach {kind value} [list min $tree_min max $tree_max] {
    puts $out "      timing () {"
    puts $out "        timing_type : ${kind}_clock_tree_path;"
    puts $out "        cell_rise (scalar) { values (\"$value\"); }"
    puts $out "        cell_fall (scalar) { values (\"$value\"); }"
    puts $out "      }"
  }
  puts $out "    }"
  foreach {name direction size} [concat $west_ports $east_ports $south_ports] {
    set group [expr {$size == 1 ? "pin" : "bus"}]
    puts $out "    $group ($name) {"
    if {$size > 1} {
      puts $out "      bus_type : bus_$size;"
    }
    puts $out "      direction : ${direction}put;"
    puts $out "      related_power_pin : VDD;"
    puts $out "      related_ground_pin : VSS;"
    if {$direction eq "in"} {
      puts $out "      capacitance : $input_cap;"
      foreach {kind value} [list setup_rising $setup_inside hold_rising $hold_inside] {
        puts $out "      timing () {"
        puts $out "        related_pin : \"clk\";"
        puts $out "        timing_type : $kind;"
        puts $out "        rise_constraint (scalar) { values (\"$value\"); }"
        puts $out "        fall_constraint (scalar) { values (\"$value\"); }"
        puts $out "      }"
      }
    } else {
      puts $out "      max_capacitance : 40;"
      puts $out "      timing () {"
      puts $out "        related_pin : \"clk\";"
      puts $out "        timing_type : rising_edge;"
      puts $out "        cell_rise (scalar) { values (\"$output_delay\"); }"
      puts $out "        cell_fall (scalar) { values (\"$output_delay\"); }"
      puts $out "        rise_transition (scalar) { values (\"$output_slew\"); }"
      puts $out "        fall_transition (scalar) { values (\"$output_slew\"); }"
      puts $out "      }"
    }
    puts $out "    }"
  }
  puts $out "  }"
  puts $out "}"
  close $out
}
