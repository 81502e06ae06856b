source [file join [file dirname [file normalize [info script]]] settings.tcl]

open_stage $build_dir/3_scan_swap.odb
read_sdc $::env(TOP_SDC_FUNC)
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_bottom-$top_signal_layer -clock $clock_layer_bottom-$top_signal_layer
run_hook before_placement

global_placement -timing_driven -routability_driven -density $place_density

write_db $build_dir/4_global_place.odb
