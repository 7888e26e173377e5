# Top supply bumps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch [expr {round($::env(TOP_BUMP_PITCH) * $dbu)}]
set pad [expr {round($::env(TOP_BUMP_PAD) * $dbu)}]
set points $::env(TOP_BUMP_POINTS)

# Find the M9 straps of each supply net at their centres
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      lappend straps($net_name) [expr {([$wire xMin] + [$wire xMax]) / 2}]
    }
  }
  set straps($net_name) [lsort -integer -unique $straps($net_name)]
  if {![llength $straps($net_name)]} {
    utl::error FLW 980 "No M9 straps on $net_name for the bumps."
  }
}

# Lay the bumps in rows one pitch apart, with a pad's half and a margin clear of the die edge. In
# each row the bumps take turns between VDD and VSS, one pitch apart, on the M9 strap of their net
# nearest to their place, and every other row starts with the other net.
set margin [expr {$pad / 2 + round(2.0 * $dbu)}]
set rows [expr {([$die dy] - 2 * $margin) / $pitch + 1}]
set row_start [expr {[$die yMin] + ([$die dy] - ($rows - 1) * $pitch) / 2}]
set columns [expr {([$die dx] - 2 * $margin) / $pitch + 1}]
set column_start [expr {[$die xMin] + ([$die dx] - ($columns - 1) * $pitch) / 2}]
set bumps {}
for {set row 0} {$row < $rows} {incr row} {
  set y [expr {$row_start + $row * $pitch}]
  for {set column 0} {$column < $columns} {incr column} {
    set net_name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set wanted [expr {$column_start + $column * $pitch}]
    set x [lindex $straps($net_name) 0]
    foreach strap $straps($net_name) {
      if {abs($strap - $wanted) < abs($x - $wanted)} {
        set x $strap
      }
    }
    lappend bumps [list $net_name $x $y]
  }
}

# Write each net's bumps for the drop analysis (x, y, size, volts), and the feed points on the
# straps under each pad for sign-off, spread evenly along the strap within the pad
file mkdir $::env(TOP_BUMP_DIR)
set volts [dict create VDD $::env(TOP_BUMP_VOLTAGE) VSS 0]
foreach net_name {VDD VSS} {
  set handle [open $::env(TOP_BUMP_DIR)/$net_name.vsrc w]
  set files($net_name) $handle
  set feeds($net_name) {}
}
foreach bump $bumps {
  lassign $bump net_name x y
  puts $files($net_name) [format "%.3f, %.3f, %.1f, %s" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {double($pad) / $dbu}] [dict get $volts $net_name]]
  for {set point 0} {$point < $points} {incr point} {
    set feed_y [expr {$y - $pad / 2 + ($point + 0.5) * $pad / $points}]
    lappend feeds($net_name) [format {["M9", %.3f, %.3f]} [expr {double($x) / $dbu}] [expr {double($feed_y) / $dbu}]]
  }
}
set handle [open $::env(TOP_BUMP_DIR)/sources.toml w]
foreach net_name {VDD VSS} {
  close $files($net_name)
  puts $handle "sources.$net_name = \[\n  [join $feeds($net_name) ",\n  "]\n\]"
}
close $handle
puts [format "Bumps: %d in %d rows of %d, %.1f um apart, pads of %.1f um, %d feed points each, in %s" \
  [llength $bumps] $rows $columns [expr {double($pitch) / $dbu}] [expr {double($pad) / $dbu}] $points $::env(TOP_BUMP_DIR)]
