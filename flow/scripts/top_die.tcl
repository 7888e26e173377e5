# Top die size

set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set partition [$db findMaster $::env(TOP_PARTITION)]
if {$partition eq "NULL"} {
  utl::error FLW 920 "No partition abstract ($::env(TOP_PARTITION)) is loaded."
}
set part_width [$partition getWidth]
set part_height [$partition getHeight]

# Snap to the grids that keep the partitions' pins on the top's tracks: x on the M5 pitch,
# y on both the M4 and M6 pitches, and the die height on whole rows.
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row_height [$site getHeight]
set x_grid 48
set y_grid 192
proc snap_up {value grid} {
  return [expr {int(ceil(double($value) / $grid)) * $grid}]
}
proc snap_down {value grid} {
  return [expr {int(floor(double($value) / $grid)) * $grid}]
}

# Lay out the regions from west to east and from south to north. The partition's width is not a
# whole number of M5 pitches, so the step from one partition to the next is rounded down to the
# grid: every copy then has its north pins on M5 tracks, and no channel is wider than TOP_CHANNEL.
set channel [snap_down [expr {round($::env(TOP_CHANNEL) * $dbu)}] $x_grid]
set first_x [snap_up [expr {round($::env(TOP_WEST_REGION) * $dbu) + $channel}] $x_grid]
set step [snap_down [expr {$part_width + $channel}] $x_grid]
set channel [expr {$step - $part_width}]
set east_start [expr {$first_x + 4 * $step}]
set die_width [snap_up [expr {$east_start + round($::env(TOP_EAST_REGION) * $dbu)}] 432]
set core_bottom [snap_up [expr {round($::env(TOP_SOUTH_STRIP) * $dbu)}] $row_height]
set part_y [snap_up $core_bottom $y_grid]
set die_height [snap_up [expr {$part_y + $part_height + round($::env(TOP_NORTH_STRIP) * $dbu)}] $row_height]

# Record the partition row for the macro placement
set block [ord::get_db_block]
odb::dbIntProperty_create $block top_partition_x $first_x
odb::dbIntProperty_create $block top_partition_y $part_y
odb::dbIntProperty_create $block top_channel $channel
odb::dbIntProperty_create $block top_partition_step $step
odb::dbIntProperty_create $block top_east_start $east_start

# Keep the south strip free of rows
set width [expr {double($die_width) / $dbu}]
set height [expr {double($die_height) / $dbu}]
set bottom [expr {double($core_bottom) / $dbu}]
set ::env(DIE_AREA) "0 0 $width $height"
set ::env(CORE_AREA) "0 $bottom $width $height"
puts [format "Die: %.3f x %.3f um, partitions %.3f x %.3f um from x = %.3f, y = %.3f, channels %.3f um, east region %.3f um" \
  $width $height [expr {double($part_width) / $dbu}] [expr {double($part_height) / $dbu}] \
  [expr {double($first_x) / $dbu}] [expr {double($part_y) / $dbu}] [expr {double($channel) / $dbu}] \
  [expr {double($die_width - $east_start) / $dbu}]]
