source [file join [file dirname [file normalize [info script]]] settings.tcl]

open_stage $build_dir/10_budget_swap.odb

filler_placement $fill_masters
global_connect
check_placement -verbose -report_file_name $report_dir/placement_fill.rpt
check_supply_pins

write_db $build_dir/11_fill.odb
