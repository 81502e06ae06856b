# The hand-off constraints written with the constraints read ahead of the
# parasitics, so that the reference registers are chosen on a graph without
# wire delay.
set script flow/views/write_sdc.tcl
set file [open $script]
set text [read $file]
close $file
set order "read_spef \$::env(VIEWS_SPEF)\nread_sdc constraints/\${level}_\$mode.sdc"
set swapped "read_sdc constraints/\${level}_\$mode.sdc\nread_spef \$::env(VIEWS_SPEF)"
if {[string first $order $text] < 0} {
  puts "case not made: $script does not read the parasitics just ahead of the constraints"
  exit 1
}
file mkdir $::env(VIEWS_OUT)
info script $script
eval [string map [list $order $swapped] $text]
