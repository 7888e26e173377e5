# Top rows and taps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cut the rows around the partitions and SRAMs
cut_rows -endcap_master $::env(TAP_CELL_NAME) -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Remove the rows in the channels between partitions. The buses cross these channels straight
# on M6 from pin to pin, and the rails' via stacks up to the M7 straps would stand on their tracks.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TOP_PARTITION)} {
    lappend partitions [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
}
set edges [lsort -integer $partitions]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach {west east} [lrange $edges 1 end-1] {
    if {[$box xMin] >= $west && [$box xMax] <= $east} {
      odb::dbRow_destroy $row
      incr removed
      break
    }
  }
}
puts "Rows: $removed row pieces removed from the channels between partitions"

# Place end caps and taps in what is left
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
