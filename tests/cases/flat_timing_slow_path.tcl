set handle [open $::env(CASE_IN)]
set text [read $handle]
close $handle

# sixty buffers on the record valid into u_slice_5, as a detour that the router could have left on a crossing net
if {![regexp -indices {wae_slice\s+\\?u_slice_5\s*\([^;]*\.rec_valid\s*\(\s*([^\s)]+)\s*\)} $text -> net]} {
  puts "no rec_valid pin of u_slice_5 in $::env(CASE_IN)"
  exit 1
}
set source [string range $text {*}$net]
set text [string replace $text {*}$net slow_path_60]
set cells {}
for {set stage 1} {$stage <= 60} {incr stage} {
  set input [expr {$stage == 1 ? $source : "slow_path_[expr {$stage - 1}]"}]
  append cells " wire slow_path_$stage;\n BUFx2_ASAP7_75t_R slow_path_buffer_$stage (.A($input), .Y(slow_path_$stage));\n"
}
set end [string last endmodule $text]
set text [string replace $text $end $end+8 "${cells}endmodule"]

set handle [open $::env(CASE_OUT) w]
puts -nonewline $handle $text
close $handle
