source [file join [file dirname [file normalize [info script]]] .. common.tcl]
set_thread_count $thread_count
set level $::env(VIEWS_LEVEL)
set mode $::env(VIEWS_MODE)

# slow corner, with the views that each level's cells need
foreach lib [corner_libs SS] {
  read_liberty $lib
}
if {$level eq "wae_top"} {
  read_liberty $::env(VIEWS_SLICE_LIB)
  read_liberty views/wae_pll_ss.lib
} else {
  foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
  }
}
read_db $::env(VIEWS_ODB)

# The constraints count the port budgets from the register nearest the mean
# clock arrival. Read on the routed tree with its parasitics, that register
# is named in the written file, which then stands without the helper that
# finds it.
set ::clock_tree_built 1
read_spef $::env(VIEWS_SPEF)
read_sdc constraints/${level}_$mode.sdc
write_sdc -digits 3 $::env(VIEWS_OUT)/${level}_$mode.sdc
