# Partition floorplan and scan check

set failures 0
proc verdict {name ok detail} {
  global failures
  puts [format "check %-22s %s  %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
  flush stdout
  if {!$ok} {
    incr failures
  }
}

# Read the placed layout
read_lef $::env(TECH_LEF)
foreach lef $::env(PART_LEFS) {
  read_lef $lef
}
read_def $::env(PART_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "Checking [file tail $::env(PART_DEF)]: core [expr {[$core dx] / double($dbu)}] by [expr {[$core dy] / double($dbu)}] um"

# Utilization: cells, taps and banks over the core. The core is sized for the synthesized
# netlist at the target; scan flops, taps and repair may add up to 5 points by placement.
set target $::env(PART_UTILIZATION)
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {$cell_area / ([$core dx] * double([$core dy]))}]
verdict utilization [expr {$utilization >= $target - 0.005 && $utilization <= $target + 0.05}] \
  [format "%.1f%% (target %.0f%%, allowed %.1f%% to %.1f%%)" [expr {100 * $utilization}] [expr {100 * $target}] \
    [expr {100 * $target - 0.5}] [expr {100 * $target + 5}]]

# Banks: eight, four flush with each of the south and north edges, the north row mirrored
set south {}
set north {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box yMin] == [$core yMin] && [$inst getOrient] in {R0 MY}} {
    lappend south $inst
  } elseif {[$box yMax] == [$core yMax] && [$inst getOrient] in {MX R180}} {
    lappend north $inst
  }
}
verdict bank_rows [expr {[llength $macros] == 8 && [llength $south] == 4 && [llength $north] == 4}] \
  "[llength $macros] banks, [llength $south] in the south row (R0, MY), [llength $north] in the north row (MX, R180)"

# Pin edges face access channels: the pin side of each bank (west unless mirrored in x) has no
# neighbour and no core edge within 14 um, the least row length that gets a tap.
set channel_faults {}
set reach [expr {14 * $dbu}]
foreach inst $macros {
  set box [$inst getBBox]
  set pins_east [expr {[$inst getOrient] in {MY R180}}]
  set edge [expr {$pins_east ? [$box xMax] : [$box xMin]}]
  set free [expr {$pins_east ? [$core xMax] - $edge : $edge - [$core xMin]}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
    set gap [expr {$pins_east ? [$other_box xMin] - $edge : $edge - [$other_box xMax]}]
    if {$gap >= 0 && $gap < $free} {
      set free $gap
    }
  }
  if {$free < $reach} {
    lappend channel_faults "[$inst getName] ([expr {$free / double($dbu)}] um)"
  }
}
verdict bank_pin_channels [expr {[llength $channel_faults] == 0}] "pin edges with less than 14 um in front: [llength $channel_faults] [lrange $channel_faults 0 3]"

# Keep-outs: no standard cell within the row halo of a bank
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMax] > [$macro_box xMin] - $halo && [$box xMin] < [$macro_box xMax] + $halo &&
        [$box yMax] > [$macro_box yMin] - $halo && [$box yMin] < [$macro_box yMax] + $halo} {
      lappend intruders [$inst getName]
      break
    }
  }
}
verdict bank_halos [expr {[llength $intruders] == 0}] "[llength $intruders] cells within $::env(MACRO_ROWS_HALO_X) um of a bank [lrange $intruders 0 3]"

# Pins: side, layer and height of every bus, partners at equal heights
set band_low [$core yMin]
set band_high [$core yMax]
foreach inst $south {
  set band_low [expr {max($band_low, [[$inst getBBox] yMax])}]
}
foreach inst $north {
  set band_high [expr {min($band_high, [[$inst getBBox] yMin])}]
}
set rules {
  append_in_*    west  M6 rows
  stream_in_*    west  M6 rows
  append_out_*   east  M6 rows
  stream_out_*   east  M6 rows
  broadcast_in_* east  M4 band
  broadcast_out_* west M4 band
  notify_in_*    west  M4 band
  notify_out_*   east  M4 band
  clk            north M5 any
  rst_n          north M5 any
  part_id*       north M5 any
  test_mode      north M5 any
  scan_en        north M5 any
  scan_in*       north M5 any
  scan_out*      north M5 any
}
set pin_faults {}
set heights [dict create]
set top_level [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set above 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    lappend pin_faults "$name has [llength $bpins] pins"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
    incr above
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : [$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" : "inside"}]
  set rule ""
  foreach {pattern rule_side rule_layer span} $rules {
    if {[string match $pattern $name]} {
      set rule [list $rule_side $rule_layer $span]
      break
    }
  }
  if {$rule eq ""} {
    lappend pin_faults "$name has no rule"
    continue
  }
  lassign $rule rule_side rule_layer span
  if {$side ne $rule_side || $layer ne $rule_layer} {
    lappend pin_faults "$name on $side $layer"
  }
  if {$span eq "band" && ($y < $band_low || $y > $band_high)} {
    lappend pin_faults "$name outside the band"
  }
  if {$span eq "rows" && $y > $band_low && $y < $band_high} {
    lappend pin_faults "$name outside the bank rows"
  }
  dict set heights $name $y
}
verdict pin_sides_layers [expr {[llength $pin_faults] == 0}] "[llength $pin_faults] faults [lrange $pin_faults 0 3]"
set unmatched {}
set pairs 0
dict for {name y} $heights {
  if {![regexp {^(append|stream|broadcast|notify)_in_(.*)$} $name -> bus field]} continue
  set partner ${bus}_out_$field
  incr pairs
  if {![dict exists $heights $partner] || [dict get $heights $partner] != $y} {
    lappend unmatched $name
  }
}
verdict partner_heights [expr {[llength $unmatched] == 0 && $pairs > 0}] "$pairs pairs, [llength $unmatched] at unequal heights [lrange $unmatched 0 3]"

# Pins clear of the supply straps of their layer by the 72 nm wide-metal spacing
set pin_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  dict lappend pin_layers [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] $bterm
}
set crowded {}
dict for {layer bterms} $pin_layers {
  set straps {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $layer} {
          lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
    }
  }
  foreach bterm $bterms {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    foreach strap $straps {
      lassign $strap x1 y1 x2 y2
      if {[$box xMax] + 72 > $x1 && [$box xMin] - 72 < $x2 && [$box yMax] + 72 > $y1 && [$box yMin] - 72 < $y2} {
        lappend crowded [$bterm getName]
        break
      }
    }
  }
}
verdict pins_clear_of_straps [expr {[llength $crowded] == 0}] "[llength $crowded] pins too close to a strap [lrange $crowded 0 3]"

# Routing layers: the flow's top layer and no pin above it
verdict routing_layers [expr {$::env(MAX_ROUTING_LAYER) eq "M6" && $above == 0}] \
  "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), $above pins above it"

# Scan chains: follow each from scan_in through SI and QN to scan_out. Repair may have put
# buffers and inverter pairs on the links, so each link is followed through them.
proc next_link {net} {
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return [list flop $inst $inversions]
      }
      # Follow the chain through buffers, the kit's delay cells (HB, which repair may now add) and inverters
      if {$pin eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] -> kind]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend queue [list $out [expr {$inversions + ($kind eq "INV")}]]
        }
      }
    }
  }
  return [list none "" $inversions]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set lengths {}
set chain_faults {}
set seen [dict create]
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set inversions 0
  while {1} {
    lassign [next_link $net] kind target link_inversions
    incr inversions $link_inversions
    if {$kind ne "flop" || [dict exists $seen [$target getName]]} break
    dict set seen [$target getName] 1
    incr length
    incr inversions
    set net [[$target findITerm QN] getNet]
  }
  if {$kind ne "port" || $target ne "scan_out\[$chain\]"} {
    lappend chain_faults "chain $chain ends at $kind $target"
  }
  if {$inversions % 2} {
    lappend chain_faults "chain $chain inverts"
  }
  lappend lengths $length
  puts "Chain $chain: $length flops, scan_in\[$chain\] to $target, [expr {$inversions % 2 ? "inverting" : "not inverting"}]"
}
set total [tcl::mathop::+ 0 {*}$lengths]
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
verdict scan_chains [expr {[llength $lengths] == $::env(PART_SCAN_CHAINS) && [llength $chain_faults] == 0}] \
  "[llength $lengths] chains (wanted $::env(PART_SCAN_CHAINS)) [lrange $chain_faults 0 3]"
verdict scan_balance [expr {$total == $scan_flops && $spread <= 1}] \
  "$total of $scan_flops scan flops in chains, lengths $lengths"

puts "check_floorplan: $failures failed"
if {$failures} {
  exit 1
}
