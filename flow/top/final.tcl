source [file join [file dirname [file normalize [info script]]] settings.tcl]

open_stage $build_dir/11_fill.odb

# Extraction drops the router's patches, so the layout is written first.
file mkdir $build_dir/final
write_db $build_dir/final/wae_top.odb
write_def $build_dir/final/wae_top.def
write_verilog -remove_cells [concat [list $tap_master] $fill_masters] $build_dir/final/wae_top.v

extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final/wae_top.spef
