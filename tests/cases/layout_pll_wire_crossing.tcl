source [file join [file dirname [info script]] .. .. flow common.tcl]
read_physical
foreach lef $::env(CASE_LEFS) {
  read_lef $lef
}
read_def $::env(CASE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wae_pll"} {
    set box [$inst getBBox]
  }
}

# a signal net of its own with an M5 wire running north-south through the ring, 2 um east of the PLL, and no cell moved
set net [odb::dbNet_create $block keepout_crossing]
$net setSigType SIGNAL
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[[ord::get_db] getTech] findLayer M5] ROUTED
set x [expr {[$box xMax] + 2 * $dbu}]
$encoder addPoint $x [expr {[$box yMin] - 8 * $dbu}]
$encoder addPoint $x [expr {[$box yMax] + 8 * $dbu}]
$encoder end

write_def $::env(CASE_OUT)
