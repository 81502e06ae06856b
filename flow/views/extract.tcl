source [file join [file dirname [file normalize [info script]]] .. common.tcl]
set_thread_count $thread_count
set level $::env(VIEWS_LEVEL)
set out $::env(VIEWS_OUT)

# The kit's RC rules describe one process corner, so one extraction serves
# the slow, typical and fast timing corners, and each gets its own file.
read_db $::env(VIEWS_ODB)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {ss tt ff} {
  write_spef $out/${level}_$corner.spef
}
