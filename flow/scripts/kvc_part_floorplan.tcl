# Bank placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_width [$core dx]
set core_height [$core dy]

# Find the banks in bank order
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [list [$inst getName] $inst]
  }
}
set banks [lmap entry [lsort -dictionary -index 0 $banks] { lindex $entry 1 }]
if {[llength $banks] != 8} {
  utl::error FLW 902 "Expected 8 banks, found [llength $banks]."
}
set bank_width [[[lindex $banks 0] getMaster] getWidth]
set bank_height [[[lindex $banks 0] getMaster] getHeight]

# Pair the banks back to back in the middle and flush with the west and east edges, so that each
# pair of pin edges (the macro's west edge, east when mirrored) faces one access channel and no
# row narrower than a tap distance is left beside a bank.
set middle [expr {$core_width / 2}]
set columns [list \
  [list [$core xMin] MY] \
  [list [expr {[$core xMin] + $middle - $bank_width}] R0] \
  [list [expr {[$core xMin] + $middle}] MY] \
  [list [expr {[$core xMax] - $bank_width}] R0]]
set dbu [$block getDbUnitsPerMicron]
set channel [expr {$middle - 2 * $bank_width}]
puts [format "Banks: access channels %.3f um wide" [expr {double($channel) / $dbu}]]

# Place banks 0 to 3 along the south edge and 4 to 7 mirrored along the north edge
set north_orient [dict create R0 MX MY R180]
foreach bank $banks index {0 1 2 3 4 5 6 7} {
  lassign [lindex $columns [expr {$index % 4}]] x orient
  if {$index < 4} {
    set y [$core yMin]
  } else {
    set y [expr {[$core yMax] - $bank_height}]
    set orient [dict get $north_orient $orient]
  }
  $bank setOrient $orient
  $bank setLocation $x $y
  $bank setPlacementStatus FIRM
  puts [format "Banks: %s at (%.3f, %.3f) %s" [$bank getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient]
}
