# Top macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
foreach name {top_partition_x top_partition_y top_partition_step top_east_start} {
  set $name [[odb::dbIntProperty_find $block $name] getValue]
}

# Find the partitions and SRAMs by master and instance name
set partitions {}
set srams [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::env(TOP_PARTITION)} {
    lappend partitions [list [$inst getName] $inst]
  } elseif {[string match fakeram* $master]} {
    dict set srams [$inst getName] $inst
  }
}
if {[llength $partitions] != 4 || [dict size $srams] != 5} {
  utl::error FLW 921 "Expected 4 partitions and 5 SRAMs, found [llength $partitions] and [dict size $srams]."
}

proc sram {srams pattern} {
  set found [dict filter $srams key $pattern]
  if {[dict size $found] != 1} {
    utl::error FLW 922 "No single SRAM matches $pattern."
  }
  return [lindex [dict values $found] 0]
}

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "Macros: %s at (%.3f, %.3f) %s" [$inst getName] [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] $orient]
}

# Place the partitions in one row, u_part3 west-most and u_part0 east-most
set x $top_partition_x
foreach entry [lsort -decreasing -index 0 $partitions] {
  place_fixed [lindex $entry 1] $x $top_partition_y R0
  set x [expr {$x + $top_partition_step}]
}

# Stack the phase engine's SRAMs next to u_part0, the coefficient SRAM at the height of the
# partitions' broadcast pins. Mirror them so that their pins face the logic to the east.
set gap [expr {2 * $dbu}]
set coefficient [sram $srams *u_coef_sram*]
set accumulator [sram $srams *u_acc_sram*]
set table [sram $srams *u_table_sram*]
set band_middle [expr {$top_partition_y + [[[lindex $partitions 0 1] getMaster] getHeight] / 2}]
set coefficient_y [expr {($band_middle - [[$coefficient getMaster] getHeight] / 2) / 48 * 48}]
place_fixed $coefficient $top_east_start $coefficient_y MY
set table_y [expr {($coefficient_y + [[$coefficient getMaster] getHeight] + $gap) / 48 * 48}]
place_fixed $table $top_east_start $table_y MY
set accumulator_y [expr {($coefficient_y - $gap - [[$accumulator getMaster] getHeight]) / 48 * 48}]
place_fixed $accumulator $top_east_start $accumulator_y MY

# Stand the sink SRAMs flush with the east edge, keys south and values north, pins to the west
set keys [sram $srams *u_key_sram*]
set values [sram $srams *u_value_sram*]
set sink_x [expr {([$die xMax] - [[$keys getMaster] getWidth]) / 48 * 48}]
place_fixed $keys $sink_x $top_partition_y R0
set values_y [expr {($top_partition_y + [[[lindex $partitions 0 1] getMaster] getHeight] \
  - [[$values getMaster] getHeight]) / 48 * 48}]
place_fixed $values $sink_x $values_y R0
