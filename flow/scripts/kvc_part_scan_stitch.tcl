# Scan chain stitching

# Put the stations in the rows of their pins first, so that the chains follow them
source [file join [file dirname [info script]] kvc_part_stations.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(PART_SCAN_CHAINS)
set strip [expr {round($::env(PART_SCAN_STRIP) * $dbu)}]
set top [[$block getDieArea] yMax]

# Collect the scan flops at their placed centres
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $flops] < $chain_count} {
  utl::error FLW 908 "Only [llength $flops] scan flops for $chain_count chains."
}

# Balance the chains: split the flops west to east into groups that differ by one at most
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set group [lrange $flops $first $last]

  # Order the group in strips from north to south, alternating west and east, so that each
  # scan wire stays short. The pins are on the north edge, so the chain starts there.
  set keyed {}
  foreach flop $group {
    lassign $flop inst x y
    set row [expr {($top - $y) / $strip}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]

  # Link scan_in through each flop's SI to the previous flop's QN
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_link_[$inst getName]"]
    }
    set previous [$output getNet]
  }

  # Drive scan_out from the last flop. Every SDFH stage inverts, so an odd chain ends in an
  # inverter and each chain shifts scan_in to scan_out unchanged.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    set tie [$iterm getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  set length [llength $order]
  set driver_master [expr {$length % 2 ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $driver_master] "scan_out_driver_$chain"]
  [$driver findITerm A] connect $previous
  [$driver findITerm Y] connect $port_net
  set last_box [[lindex $order end] getBBox]
  $driver setLocation [$last_box xMin] [$last_box yMin]
  $driver setPlacementStatus PLACED
  global_connect
  puts "Scan: chain $chain has $length flops and ends in $driver_master"
}
