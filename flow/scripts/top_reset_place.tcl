# Reset synchronizer placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the row along the north edge
set north_row ""
foreach row [$block getRows] {
  if {$north_row eq "" || [[$row getBBox] yMax] > [[$north_row getBBox] yMax] \
      || ([[$row getBBox] yMax] == [[$north_row getBBox] yMax] \
          && [[$row getBBox] dx] > [[$north_row getBBox] dx])} {
    set north_row $row
  }
}
set row_box [$north_row getBBox]
set site_width [[$north_row getSite] getWidth]

# Note the cells that already stand in that row
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
  set box [$inst getBBox]
  if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
    lappend taken [list [$box xMin] [$box xMax]]
  }
}

# Fix each synchronizer's flops in the north row under its reset pin. The pins stand in the
# middle of the north edge, so the synchronized reset reaches the west and east regions and the
# four partitions over about half the die each way, within one cycle.
foreach {pattern port} {*u_reset_sync.u_core_sync.* rst_n *u_reset_sync.u_reg_sync.* reg_rst_n} {
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set target [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend flops [list [$inst getName] $inst]
    }
  }
  if {[llength $flops] != 2} {
    utl::error FLW 950 "Expected two synchronizer flops for $port, found [llength $flops]."
  }
  foreach inst [lmap entry [lsort -index 0 $flops] { lindex $entry 1 }] {
    set width [[$inst getMaster] getWidth]
    set start [expr {[$row_box xMin] + ($target - [$row_box xMin]) / $site_width * $site_width}]
    for {set step 0} {$step < 1000} {incr step} {
      set x [expr {$start + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site_width}]
      set clear [expr {$x >= [$row_box xMin] && $x + $width <= [$row_box xMax]}]
      foreach span $taken {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set clear 0
          break
        }
      }
      if {$clear} break
    }
    if {!$clear} {
      utl::error FLW 951 "No free place for [$inst getName] in the north row."
    }
    $inst setOrient [$north_row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
    lappend taken [list $x [expr {$x + $width}]]
    puts [format "Resets: %s at (%.3f, %.3f)" [$inst getName] [expr {double($x) / $dbu}] \
      [expr {double([$row_box yMin]) / $dbu}]]
  }
}

# Find the partitions' row
set die [$block getDieArea]
set row_west [$die xMax]
set row_east [$die xMin]
set row_north [$die yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TOP_PARTITION)} continue
  set box [$inst getBBox]
  set row_west [expr {min($row_west, [$box xMin])}]
  set row_east [expr {max($row_east, [$box xMax])}]
  set row_north [expr {max($row_north, [$box yMax])}]
}
if {$row_west >= $row_east} {
  utl::error FLW 952 "No partition ($::env(TOP_PARTITION)) is placed."
}

# Place the spare cell clusters in the regions that hold top logic: west and east of the
# partitions' row, and the north strip above it
set regions [list [$die xMin] [$die yMin] $row_west [$die yMax] $row_east [$die yMin] [$die xMax] [$die yMax] \
  $row_west $row_north $row_east [$die yMax]]
set ::env(SPARE_REGIONS) [lmap value $regions { expr {double($value) / $dbu} }]
puts "Spare cells: regions ($::env(SPARE_REGIONS)) um"
source [file join [file dirname [info script]] spare_cells.tcl]
