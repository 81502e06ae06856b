source [file join [file dirname [file normalize [info script]]] settings.tcl]

open_stage $build_dir/4_global_place.odb
set block [ord::get_db_block]

# scan flip-flops by place
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst [microns $x] [microns $y]]
  }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
  stop_flow "only $flop_count scan flip-flops"
}

# chains by clock group
# A scan hop between two clock groups sees the 5 % derate on both of their
# unshared trees, some 50 ps that only hold buffers could pay. So the
# flip-flops are taken group by group, each group walked north to south in
# bands of two microns, turning at the end of each band, and the groups in
# order of their centres. The list is then cut into chains of equal length,
# which leaves a few dozen hops between groups.
set band 2.0
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    if {[string match ICG* [[$source getMaster] getName]]} {
      return [$source getName]
    }
    if {![regexp {^BUF} [[$source getMaster] getName]]} {
      return [$source getName]
    }
    set net [[$source findITerm A] getNet]
  }
  return ""
}
set slice_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "wae_slice"} {
    lappend slice_edges [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]]
  }
}
set slice_edges [lsort -real -unique $slice_edges]
set centre_x [expr {([lindex $slice_edges 1] + [lindex $slice_edges 2]) / 2.0}]
set members {}
foreach flop $flops {
  lassign $flop inst x y
  set group [clock_source $inst]
  if {[regexp "^$clock_mux\$" $group]} {
    set group [expr {$x < $centre_x ? "west" : "east"}]
  }
  dict lappend members $group $flop
}
set centres {}
dict for {group list} $members {
  set xs [lmap flop $list {lindex $flop 1}]
  set ys [lmap flop $list {lindex $flop 2}]
  lappend centres [list $group [mean $xs] [mean $ys]]
}
# The reference clock's few flip-flops go first, at the head of chain 0. A
# chain's last flip-flop drives its scan output, a port of clk_core in func,
# so a chain that ended on one of them made a crossing from ref_clk that no
# [[crossing]] entry lists. The one hop from them into a group of clk_core
# needs the core tree's latency in hold buffers, once.
set reference_groups [lmap entry $centres {
  if {![regexp "^$ref_clock_mux\$" [lindex $entry 0]]} continue
  set entry
}]
set core_groups [lmap entry $centres {
  if {[regexp "^$ref_clock_mux\$" [lindex $entry 0]]} continue
  set entry
}]
set ordered {}
foreach entry [concat $reference_groups [lsort -real -index 1 $core_groups]] {
  lassign $entry group
  set walk {}
  foreach flop [dict get $members $group] {
    lassign $flop inst x y
    set row [expr {int(floor(-$y / $band))}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend walk [list $inst $row $along]
  }
  set walk [lsort -real -index 2 $walk]
  set walk [lsort -integer -index 1 $walk]
  lappend ordered {*}[lmap flop $walk {lindex $flop 0}]
}
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chains}]
  set last [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
  lappend chains [lrange $ordered $first $last]
}
set crossings 0
foreach chain $chains {
  for {set i 1} {$i < [llength $chain]} {incr i} {
    if {[clock_source [lindex $chain $i]] ne [clock_source [lindex $chain [expr {$i - 1}]]]} {
      incr crossings
    }
  }
}

# No chain may end on the first stage of a synchronizer, whose output settles
# late, nor on a flip-flop of the reference clock. The last other flip-flop of
# such a chain is moved to its tail.
proc tail_unfit {inst} {
  global sync_first_stage ref_clock_mux
  return [expr {[regexp $sync_first_stage [$inst getName]]
    || [regexp "^$ref_clock_mux\$" [clock_source $inst]]}]
}
set tails_moved 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $chains $chain]
  set last [expr {[llength $order] - 1}]
  while {$last >= 0 && [tail_unfit [lindex $order $last]]} {
    incr last -1
  }
  if {$last < 0} {
    stop_flow "chain $chain holds no flip-flop that may end it"
  }
  if {$last < [llength $order] - 1} {
    set tail [lindex $order $last]
    set order [lreplace $order $last $last]
    lappend order $tail
    lset chains $chain $order
    incr tails_moved
  }
}

# stitching
proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    stop_flow "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $chains $chain]
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The scan output leaves its tie-off and joins the last flip-flop's output.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  if {$old_net ne "NULL"} {
    $port disconnect
  }
  $port connect $previous
}
eliminate_dead_logic

# scan pins above and below their chains
# A pin goes east in steps of a micron until no other port's pin lies within
# half a micron on that edge, since two pins on one slot stop the router.
set die [$block getDieArea]
proc free_edge_x {block x y skip} {
  set taken {}
  foreach port [$block getBTerms] {
    if {[$port getName] eq $skip} {
      continue
    }
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box yMin] <= $y && [$box yMax] >= $y} {
          lappend taken [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
      }
    }
  }
  set x [microns $x]
  while {[llength [lmap other $taken {expr {abs($other - $x) < 0.5 ? 1 : [continue]}}]] > 0} {
    set x [expr {$x + 1.0}]
  }
  return $x
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $chains $chain]
  lassign [[lindex $order 0] getLocation] x_in
  lassign [[lindex $order end] getLocation] x_out
  set name "scan_in\[$chain\]"
  place_pin -pin_name $name -layer $pin_layer_vertical -force_to_die_boundary \
    -location [list [free_edge_x $block $x_in [$die yMax] $name] [microns [$die yMax]]]
  set name "scan_out\[$chain\]"
  place_pin -pin_name $name -layer $pin_layer_vertical -force_to_die_boundary \
    -location [list [free_edge_x $block $x_out [$die yMin] $name] [microns [$die yMin]]]
}

# chain report
set report [open $report_dir/scan_chains.rpt w]
puts $report "flip-flops on chains $flop_count"
puts $report "chains $scan_chains"
puts $report "tails moved off a synchronizer $tails_moved"
puts $report "clock groups [dict size $members], hops between gates or strips $crossings"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $chains $chain]
  puts $report [format "chain %2d  length %5d  first %s  last %s" $chain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report

set out [open $build_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  puts $out "chain $chain scan_in\[$chain\] scan_out\[$chain\]"
  foreach inst [lindex $chains $chain] {
    puts $out "  [$inst getName]"
  }
}
close $out

write_db $build_dir/5_scan_stitch.odb
