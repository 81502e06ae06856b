source [file join [file dirname [file normalize [info script]]] settings.tcl]

open_stage $build_dir/5_scan_stitch.odb
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_bottom-$top_signal_layer -clock $clock_layer_bottom-$top_signal_layer

read_sdc $::env(TOP_SDC_FUNC)

# The partial blockage beside the pll ring has steered global placement. The
# legalizer would take it for a full one and fail on the taps beneath it.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
# core reset synchronizer near the middle of the die
# Its output resets the ready, credit and valid ports of both edges. Placed by
# the host edge it missed setup to the transport's ports by 98 ps, so its
# flip-flops are moved into the channel above the lowest row of slices, beside
# the middle channel, which like the trunk's channel holds no cells, and the
# legalizer then finds their sites there.
set slice_xs {}
set slice_ys {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "wae_slice"} {
    lappend slice_xs [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]]
    lappend slice_ys [microns [[$inst getBBox] yMin]] [microns [[$inst getBBox] yMax]]
  }
}
set slice_xs [lsort -real -unique $slice_xs]
set slice_ys [lsort -real -unique $slice_ys]
set reset_x [expr {[lindex $slice_xs 1] - $reset_sync_clearance}]
set reset_y [expr {([lindex $slice_ys 1] + [lindex $slice_ys 2]) / 2.0}]
set moved 0
foreach inst [$block getInsts] {
  if {[regexp "^$core_reset_sync" [$inst getName]] && [string match DFF* [[$inst getMaster] getName]]} {
    $inst setLocation [dbu [expr {$reset_x - 2.0 * $moved}]] [dbu $reset_y]
    incr moved
  }
}
if {$moved == 0} {
  stop_flow "no instance matches $core_reset_sync"
}

# core clock mux beside the pll's output
# With port buffers in, placement once put the mux north of the keep-out, and
# the pll's output and the trunk's root then took 75 ps more, so the mux and
# its select inverter stand east of the keep-out, level with CLKOUT.
set pll [$block findInst u_pll]
set clock_out [[$pll findITerm CLKOUT] getBBox]
set mux_x [expr {[microns [[$pll getBBox] xMax]] + $pll_keepout + $clock_pin_clearance}]
set mux_y [microns [expr {([$clock_out yMin] + [$clock_out yMax]) / 2}]]
set mux_cells {}
foreach inst [$block getInsts] {
  if {[regexp "^[string map {{u_mux} {u_(mux|select_inv)}} $clock_mux]\$" [$inst getName]]} {
    $inst setLocation [dbu [expr {$mux_x + 1.0 * [llength $mux_cells]}]] [dbu $mux_y]
    lappend mux_cells $inst
  }
}
if {[llength $mux_cells] != 2} {
  stop_flow "the core clock mux and its select inverter match [llength $mux_cells] instances"
}

# They are legalized and held at once, since the repairs would pull the
# driver of the reset tree back towards the host edge, and the mux away.
detailed_placement
foreach inst [$block getInsts] {
  if {[regexp "^$core_reset_sync" [$inst getName]] && [string match DFF* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus FIRM
    puts [format "reset synchronizer: %s at %.2f %.2f um" [$inst getName] {*}[lmap value [$inst getLocation] {microns $value}]]
  }
}
foreach inst $mux_cells {
  $inst setPlacementStatus FIRM
  puts [format "clock mux: %s at %.2f %.2f um" [$inst getName] {*}[lmap value [$inst getLocation] {microns $value}]]
}

# a buffer on every data port
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# buffer_ports leaves clock inputs out, so ref_clk met the PLL's REFCLK and
# the reference clock mux with no buffer between. One stands at its pin.
set ref_port [[ord::get_db_block] findBTerm ref_clk]
set ref_box [$ref_port getBBox]
insert_buffer -net [[$ref_port getNet] getName] -buffer_cell $port_buffer -buffer_name ref_clk_port_buffer \
  -net_name ref_clk_port_net -location [list [expr {[microns [$ref_box xMax]] + 2.0}] \
  [microns [expr {([$ref_box yMin] + [$ref_box yMax]) / 2}]]]

run_hook before_repair
estimate_parasitics -placement

# buffering and the scan enable tree
# The scan enable now reaches every flip-flop, but repair passes by a port
# under case analysis. Its value of 0 in this mode is lifted for the repair and
# set again after it.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# legal placement and setup repair
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
improve_placement
global_connect

check_placement -verbose -report_file_name $report_dir/placement.rpt

# no cell in the pll keep-out
set pll_box [[$block findInst u_pll] getBBox]
set ring [dbu $pll_keepout]
set keepout [list [expr {[$pll_box xMin] - $ring}] [expr {[$pll_box yMin] - $ring}] \
  [expr {[$pll_box xMax] + $ring}] [expr {[$pll_box yMax] + $ring}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [lindex $keepout 2] && [$box xMax] > [lindex $keepout 0] &&
      [$box yMin] < [lindex $keepout 3] && [$box yMax] > [lindex $keepout 1]} {
    stop_flow "[$inst getName] lies in the pll keep-out"
  }
}
foreach net {VDD VSS VDD_PLL} {
  check_power_grid -net $net -error_file $report_dir/grid_$net.rpt
}

write_db $build_dir/6_detail_place.odb
write_def $build_dir/wae_top_placed.def
write_verilog $build_dir/wae_top_placed.v
