# Partition spare cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the band between the bank rows
set south_top [$core yMin]
set north_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] == [$core yMin]} {
    set south_top [expr {max($south_top, [$box yMax])}]
  }
  if {[$box yMax] == [$core yMax]} {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
if {$south_top == [$core yMin] || $north_bottom == [$core yMax]} {
  utl::error FLW 985 "Spare cells: no bank rows along the south and north edges."
}

# Keep anchors out of the band, less the margin, across the whole core: the rotators, the
# collector and the coefficient banks there are the partition's densest logic, and anchors at the
# band's edges cover it
set margin [expr {round($::env(SPARE_BAND_MARGIN) * $dbu)}]
set ::env(SPARE_KEEPOUT) [lmap value [list [$core xMin] [expr {$south_top + $margin}] [$core xMax] \
  [expr {$north_bottom - $margin}]] { expr {double($value) / $dbu} }]
puts "Spare cells: no anchor in ($::env(SPARE_KEEPOUT)) um"

source [file join [file dirname [info script]] spare_cells.tcl]
