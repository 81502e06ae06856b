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
