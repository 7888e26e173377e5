# Spare cell clusters

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set radius [expr {round($::env(SPARE_RADIUS) * $dbu)}]
set step [expr {round($::env(SPARE_STEP) * $dbu)}]

# Collect the free stretches of each row: row segments less fixed cells and hard blockages.
# Cells that the first placement left PLACED are no obstacle, since global placement moves them.
set row_height 0
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
if {![dict size $segments]} {
  utl::error FLW 980 "Spare cells: the design has no rows."
}

set obstacles [dict create]
set ::spare_row_base [tcl::mathfunc::min {*}[dict keys $segments]]
set ::spare_row_height $row_height
proc spare_block_rows {obstacles_name segments x0 y0 x1 y1} {
  upvar $obstacles_name obstacles
  set base $::spare_row_base
  set height $::spare_row_height
  set first [expr {max(0, ($y0 - $base) / $height - 1)}]
  for {set y [expr {$base + $first * $height}]} {$y < $y1} {incr y $height} {
    if {$y + $height > $y0 && [dict exists $segments $y]} {
      dict lappend obstacles $y [list $x0 $x1]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
  set box [$inst getBBox]
  spare_block_rows obstacles $segments [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  spare_block_rows obstacles $segments [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Turn each row into sorted free intervals {x0 x1 site orient}
proc spare_free {segments obstacles y} {
  set free {}
  foreach segment [dict get $segments $y] {
    lassign $segment x0 x1 site orient
    set pieces [list [list $x0 $x1]]
    if {[dict exists $obstacles $y]} {
      foreach cut [dict get $obstacles $y] {
        lassign $cut c0 c1
        set next {}
        foreach piece $pieces {
          lassign $piece p0 p1
          if {$c1 <= $p0 || $c0 >= $p1} {
            lappend next $piece
            continue
          }
          if {$c0 > $p0} { lappend next [list $p0 $c0] }
          if {$c1 < $p1} { lappend next [list $c1 $p1] }
        }
        set pieces $next
      }
    }
    foreach piece $pieces {
      lappend free [list {*}$piece $site $orient $x0]
    }
  }
  return [lsort -integer -index 0 $free]
}
set free_rows [dict create]
foreach y [lsort -integer [dict keys $segments]] {
  dict set free_rows $y [spare_free $segments $obstacles $y]
}

# Regions that the clusters serve, in microns; the whole core when none are given
set regions {}
if {[info exists ::env(SPARE_REGIONS)] && [string trim $::env(SPARE_REGIONS)] ne ""} {
  foreach {x0 y0 x1 y1} $::env(SPARE_REGIONS) {
    lappend regions [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
  }
} else {
  set core [$block getCoreArea]
  lappend regions [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
}
proc spare_in_regions {regions x y} {
  foreach region $regions {
    lassign $region x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}

# Keep-out areas, in microns, where no anchor goes: dense logic that a cluster would push aside.
# Their rows are still covered, from anchors outside them.
set keepouts {}
if {[info exists ::env(SPARE_KEEPOUT)]} {
  foreach {x0 y0 x1 y1} $::env(SPARE_KEEPOUT) {
    lappend keepouts [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
  }
}

# Sample the free rows on a grid of the given step
set points {}
set next_y -1
foreach y [dict keys $free_rows] {
  if {$y < $next_y} continue
  set next_y [expr {$y + $step}]
  set centre_y [expr {$y + $row_height / 2}]
  foreach interval [dict get $free_rows $y] {
    lassign $interval x0 x1
    for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
      if {[spare_in_regions $regions $x $centre_y]} {
        lappend points [list $x $centre_y]
      }
    }
  }
}
if {![llength $points]} {
  utl::error FLW 981 "Spare cells: no free row lies in the regions '$::env(SPARE_REGIONS)'."
}
puts "Spare cells: [llength $points] sample points of free rows at a [expr {double($step) / $dbu}] um step"

# Hash the points into buckets one radius wide
set buckets [dict create]
set index 0
foreach point $points {
  lassign $point x y
  dict lappend buckets "[expr {$x / $radius}],[expr {$y / $radius}]" $index
  incr index
}
proc spare_near {buckets points radius x y} {
  set near {}
  set bx [expr {$x / $radius}]
  set by [expr {$y / $radius}]
  set limit [expr {double($radius) * $radius}]
  for {set i -1} {$i <= 1} {incr i} {
    for {set j -1} {$j <= 1} {incr j} {
      set key "[expr {$bx + $i}],[expr {$by + $j}]"
      if {![dict exists $buckets $key]} continue
      foreach k [dict get $buckets $key] {
        lassign [lindex $points $k] px py
        set dx [expr {double($px - $x)}]
        set dy [expr {double($py - $y)}]
        if {$dx * $dx + $dy * $dy <= $limit} { lappend near $k }
      }
    }
  }
  return $near
}

# Choose cluster anchors greedily: for the first point left uncovered, west to east, the point
# within a radius of it that covers most of those left, until every point is covered
set uncovered [dict create]
for {set k 0} {$k < [llength $points]} {incr k} { dict set uncovered $k 1 }
set order_index {}
set k 0
foreach point $points { lappend order_index [list {*}$point $k] ; incr k }
set order_index [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $order_index]] {lindex $entry 2}]
set anchors {}
foreach first $order_index {
  if {![dict exists $uncovered $first]} continue
  lassign [lindex $points $first] fx fy
  set best -1
  set best_gain -1
  set candidates [lmap k [spare_near $buckets $points $radius $fx $fy] {
    lassign [lindex $points $k] cx cy
    if {[spare_in_regions $keepouts $cx $cy]} continue
    set k
  }]

  # Take the nearest point outside the keep-outs where none lies within the radius
  if {![llength $candidates]} {
    set nearest_distance -1
    for {set k 0} {$k < [llength $points]} {incr k} {
      lassign [lindex $points $k] cx cy
      if {[spare_in_regions $keepouts $cx $cy]} continue
      set distance [expr {hypot($cx - $fx, $cy - $fy)}]
      if {$nearest_distance < 0 || $distance < $nearest_distance} {
        set nearest_distance $distance
        set candidates [list $k]
      }
    }
  }
  foreach candidate $candidates {
    lassign [lindex $points $candidate] cx cy
    set gain 0
    foreach k [spare_near $buckets $points $radius $cx $cy] {
      if {[dict exists $uncovered $k]} { incr gain }
    }
    if {$gain > $best_gain} {
      set best_gain $gain
      set best $candidate
    }
  }
  lassign [lindex $points $best] ax ay
  foreach k [spare_near $buckets $points $radius $ax $ay] { dict unset uncovered $k }
  dict unset uncovered $first
  lappend anchors [list $ax $ay]
}
puts "Spare cells: [llength $anchors] clusters cover every sample point within $::env(SPARE_RADIUS) um"

# Cluster contents: the tie cell, then the listed masters and counts
set contents {}
foreach {master_name count} $::env(SPARE_CELLS) {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 982 "Spare cells: no master $master_name."
  }
  for {set n 0} {$n < $count} {incr n} { lappend contents $master }
}
set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
if {$tie_master eq "NULL"} {
  utl::error FLW 983 "Spare cells: no tie master $::env(SPARE_TIE_CELL)."
}

# Place a cell on the legal site nearest the anchor, in rows up to ten away, and take the sites
proc spare_site {free_rows_name row_height master ax ay} {
  upvar $free_rows_name free_rows
  set width [$master getWidth]
  set best {}
  set best_cost {}
  foreach y [dict keys $free_rows] {
    set dy [expr {abs($y + $row_height / 2 - $ay)}]
    if {$dy > 10 * $row_height} continue
    set intervals [dict get $free_rows $y]
    for {set i 0} {$i < [llength $intervals]} {incr i} {
      lassign [lindex $intervals $i] x0 x1 site orient origin
      set x [expr {$ax - $width / 2}]
      set x [expr {$origin + (($x - $origin + $site / 2) / $site) * $site}]
      if {$x < $x0} { set x [expr {$origin + (($x0 - $origin + $site - 1) / $site) * $site}] }
      if {$x + $width > $x1} { set x [expr {$origin + (($x1 - $width - $origin) / $site) * $site}] }
      if {$x < $x0 || $x + $width > $x1} continue
      set cost [expr {abs($x + $width / 2 - $ax) + 2 * $dy}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set best [list $y $i $x $orient]
      }
    }
  }
  if {$best eq ""} {
    return {}
  }
  lassign $best y i x orient
  set intervals [dict get $free_rows $y]
  lassign [lindex $intervals $i] x0 x1 site row_orient origin
  set replaced {}
  if {$x > $x0} { lappend replaced [list $x0 $x $site $row_orient $origin] }
  if {$x + $width < $x1} { lappend replaced [list [expr {$x + $width}] $x1 $site $row_orient $origin] }
  dict set free_rows $y [lreplace $intervals $i $i {*}$replaced]
  return [list $x $y $orient]
}

# Create, connect and fix each cluster. Spare flops are clocked from the clock root net, so that
# the tree builder hangs them on a nearby leaf, and join the scan chains like any scan flop. They
# stay free of dont-touch, which would stop the tree builder and the chain stitching at them; the
# gates, the tie cell and its net take it, so that no repair resizes or buffers them.
set clock_net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
set scan_enable_net [[$block findBTerm $::env(SPARE_SCAN_ENABLE)] getNet]
set plan [file join $::env(RESULTS_DIR) spares.tsv]
set plan_file [open $plan w]
puts $plan_file "name\tcluster\tmaster\tx_um\ty_um"
set cluster 0
set created 0
foreach anchor $anchors {
  lassign $anchor ax ay
  set tag [format "spare_c%02d" $cluster]
  set tie_net [odb::dbNet_create $block ${tag}_tielo]
  set members [list [list $tie_master ${tag}_tie]]
  set n 0
  foreach master $contents {
    lappend members [list $master ${tag}_$n]
    incr n
  }
  foreach member $members {
    lassign $member master name
    set site [spare_site free_rows $row_height $master $ax $ay]
    if {$site eq ""} {
      utl::error FLW 984 "Spare cells: no free site for $name near ([expr {double($ax) / $dbu}], [expr {double($ay) / $dbu}]) um."
    }
    lassign $site x y orient
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set pin [$mterm getName]
      if {$master eq $tie_master} {
        if {[$mterm getIoType] eq "OUTPUT"} { [$inst findITerm $pin] connect $tie_net }
      } elseif {[string match SDFH* [$master getName]]} {
        switch -- $pin {
          D   { [$inst findITerm $pin] connect $tie_net }
          SE  { [$inst findITerm $pin] connect $scan_enable_net }
          CLK { [$inst findITerm $pin] connect $clock_net }
        }
      } elseif {[$mterm getIoType] eq "INPUT"} {
        [$inst findITerm $pin] connect $tie_net
      }
    }
    if {![string match SDFH* [$master getName]]} {
      $inst setDoNotTouch 1
    }
    puts $plan_file [format "%s\t%d\t%s\t%.3f\t%.3f" $name $cluster [$master getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr created
  }
  $tie_net setDoNotTouch 1
  incr cluster
}
close $plan_file
global_connect
puts "Spare cells: $created cells in $cluster clusters, plan in $plan"
