source [file join [file dirname [file normalize [info script]]] .. common.tcl]
set_thread_count $thread_count

read_db $::env(VIEWS_TOP_ODB)
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)/wae_top.lef
