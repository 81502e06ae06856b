source [file join [file dirname [file normalize [info script]]] .. common.tcl]
set_thread_count $thread_count
set corner $::env(CORNER)
set odb $::env(VIEWS_TOP_ODB)
set spef $::env(VIEWS_TOP_SPEF)
set out $::env(VIEWS_OUT)

# one corner a session, kit cells with the slice's and the PLL's views of it
foreach lib [corner_libs [string toupper $corner]] {
  read_liberty $lib
}
read_liberty $::env(VIEWS_SLICE_LIB)
read_liberty views/wae_pll_$corner.lib
read_db $odb

# clk_core starts at the PLL's output, inside the block, and a timing model
# refers only to its own pins. The net gets a port of its own, pll_clkout,
# for this session alone, and the constraints create clk_core there.
set block [ord::get_db_block]
set clock_pin [[$block findInst u_pll] findITerm CLKOUT]
set clock_net [$clock_pin getNet]
$clock_pin disconnect
set port [odb::dbBTerm_create $clock_net pll_clkout]
$port setIoType INPUT
$port setSigType CLOCK

# constraints without set_driving_cell, which the model would count into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $spef

# clock figures beside the model, from the port that stands for the PLL's output
set figures [open $out/wae_top_${corner}_clock.txt w]
puts $figures "wae_top $corner: clk_core from u_pll/CLKOUT, extracted parasitics, ps"
puts $figures [format "mean arrival at the registers  %7.1f" [mean_clock_arrival clk_core]]
foreach forwarded {tp_clk hb_clk} {
  set pin [get_ports $forwarded]
  puts $figures [format "%-6s insertion, early / late  %7.1f / %7.1f" $forwarded \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
close $figures

write_timing_model -library_name wae_top_$corner -cell_name wae_top $out/wae_top_$corner.lib
