# Partition core size

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure cells and banks in the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set bank $master
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Find the row site and the bank pins' track grid
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_height [$site getHeight]
foreach mterm [$bank getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  set pin_box [$mterm getBBox]
  set pin_layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
  break
}
set pin_center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set track_pitch [$pin_layer getPitch]

# Size the height from two bank rows and the band. The north banks are mirrored, so their pins
# land on the south banks' track grid only where the core height equals twice the pin offset,
# modulo the track pitch.
set bank_height [$bank getHeight]
set wanted [expr {2 * $bank_height + round($::env(PART_BAND_HEIGHT) * $dbu)}]
set best ""
for {set rows [expr {$wanted / $site_height - 20}]} {$rows <= $wanted / $site_height + 20} {incr rows} {
  set height [expr {$rows * $site_height}]
  if {($height - 2 * $pin_center) % $track_pitch != 0} continue
  if {$best eq "" || abs($height - $wanted) < abs($best - $wanted)} {
    set best $height
  }
}
if {$best eq ""} {
  utl::error FLW 901 "No core height near [expr {double($wanted) / $dbu}] um puts both bank rows on the $track_pitch nm track grid."
}
set core_height $best

# Size the width for the target utilization, in whole pairs of sites
set site_width [$site getWidth]
set utilization $::env(PART_UTILIZATION)
set width_um [expr {($cell_area + $macro_area) / ($utilization * $core_height / $dbu)}]
set core_width [expr {int(ceil($width_um * $dbu / (2.0 * $site_width))) * 2 * $site_width}]

set width [expr {double($core_width) / $dbu}]
set height [expr {double($core_height) / $dbu}]
puts [format "Core: cells %.1f um2, banks %.1f um2, at %.0f%% utilization: %.3f um wide, %.3f um high" \
  $cell_area $macro_area [expr {$utilization * 100}] $width $height]
set ::env(DIE_AREA) "0 0 $width $height"
set ::env(CORE_AREA) "0 0 $width $height"
