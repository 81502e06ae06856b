source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set build $::env(SLICE_BUILD)

read_db $build/6_detail_place.odb
read_corner_libraries
read_constraints $::env(SLICE_SDC_FUNC)
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top

# tree from the clock pin
# The memories' clock pins sit behind their own clock gates, so each is the
# only sink of its gated net and the builder balances it with the registers.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $max_clock_skew

# port budgets now count from the mean arrival of the tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $::env(SLICE_SDC_FUNC)
set before [corner_slacks]

# repair at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set after [corner_slacks]

# Shift mode holds rst_n to the clock of the reset synchronizers, which the
# functional mode leaves free. The switch drops the functional constraints.
set_mode shift
estimate_parasitics -placement
read_constraints $::env(SLICE_SDC_SHIFT)
set shift_before [corner_slacks]
repair_timing -hold -hold_margin $hold_margin

# legalize and check
detailed_placement
if {[catch {check_placement -verbose -report_file_name $build/reports/check_placement_cts.rpt} message]} {
  stop_flow "illegal placement: $message"
}
global_connect
check_supply_pins

# report
estimate_parasitics -placement
set report [open $build/reports/clock_tree.rpt w]
puts $report "func before repair\n$before\n\nfunc after repair\n$after\n"
puts $report "shift before its hold repair\n$shift_before\n\nshift after, legalized\n[corner_slacks]"
close $report

write_db $build/7_clock_tree.odb
