# Top scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set first_chain $::env(TOP_SCAN_FIRST_CHAIN)
set chain_count $::env(TOP_SCAN_CHAINS)
set strip [expr {10 * $dbu}]

# Collect the top's scan flops at their placed centres
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $flops] < $chain_count} {
  utl::error FLW 940 "Only [llength $flops] scan flops for $chain_count chains."
}

# Split the flops west to east into chains that differ by one flop at most
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set group [lrange $flops [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]

  # Order the chain in columns 10 um wide, north to south and back, so that each link stays short
  set keyed {}
  foreach flop $group {
    lassign $flop inst x y
    set column [expr {$x / $strip}]
    lappend keyed [list $column [expr {$column % 2 ? $y : -$y}] $inst]
  }
  set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]

  # Link the scan input through each flop's SI to the previous flop's QN
  set port [expr {$first_chain + $chain}]
  set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_link_[$inst getName]"]
    }
    set previous [$output getNet]
  }

  # Replace the tie on the scan output with a driver from the last flop. Every stage inverts,
  # so a chain of odd length ends in an inverter and shifts its input out unchanged.
  set port_net [[$block findBTerm "scan_out\[$port\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set length [llength $order]
  set master_name [expr {$length % 2 ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "scan_out_driver_$port"]
  [$driver findITerm A] connect $previous
  [$driver findITerm Y] connect $port_net
  set last_box [[lindex $order end] getBBox]
  $driver setLocation [$last_box xMin] [$last_box yMin]
  $driver setPlacementStatus PLACED
  puts "Scan: chain $port has $length flops and ends in $master_name"
}
