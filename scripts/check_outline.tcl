# Outline, channels, utilization and cell count

set failures 0
proc verdict {name ok detail} {
  global failures
  puts [format "check %-20s %s  %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
  flush stdout
  if {!$ok} {
    incr failures
  }
}

proc stop {message} {
  puts "check_outline: $message"
  puts "check_outline: FAIL"
  exit 1
}

foreach name {PART_NAME TOP_NAME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set part_name $::env(PART_NAME)
set top_name $::env(TOP_NAME)
foreach name {TECH_LEF CELL_LEFS PART_ABSTRACT PART_DEF TOP_DEF PART_SYNTH_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  foreach file $::env($name) {
    if {![file readable $file]} {
      stop "no file [string map [list [pwd]/ {}] $file] ($name)"
    }
  }
}

# Load each layout into a database of its own
proc load_layout {lefs def} {
  set db [odb::dbDatabase_create]
  odb::read_lef $db $::env(TECH_LEF)
  foreach lef $lefs {
    odb::read_lef $db $lef
  }
  if {[odb::read_def [$db getTech] $def] eq "NULL"} {
    stop "cannot read $def"
  }
  return [[$db getChip] getBlock]
}
set part [load_layout $::env(CELL_LEFS) $::env(PART_DEF)]
set top [load_layout [concat $::env(CELL_LEFS) $::env(PART_ABSTRACT)] $::env(TOP_DEF)]
foreach block [list $part $top] name [list $part_name $top_name] file [list $::env(PART_DEF) $::env(TOP_DEF)] {
  if {[$block getName] ne $name} {
    stop "[file tail $file] is the layout of [$block getName], not $name"
  }
}
set dbu [$top getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
puts "check_outline: partition [file tail $::env(PART_DEF)], top [file tail $::env(TOP_DEF)]"

# Sort the instances of a level into partitions, macros, physical cells and logic cells
proc physical_only {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}
proc census {block} {
  global part_name
  set counts [dict create partition {} macro {} physical 0 logic 0 spare 0 \
    logic_area 0.0 macro_area 0.0 physical_area 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] eq $part_name} {
      dict lappend counts partition $inst
    } elseif {[$master isBlock]} {
      dict lappend counts macro $inst
      dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
    } elseif {[physical_only $master]} {
      dict incr counts physical
      dict set counts physical_area [expr {[dict get $counts physical_area] + $area}]
    } else {
      dict incr counts logic
      dict set counts logic_area [expr {[dict get $counts logic_area] + $area}]
      if {[regexp {^spare_c[0-9]{2,}_([0-9]+|tie)$} [$inst getName]]} {
        dict incr counts spare
      }
    }
  }
  return $counts
}
set part_counts [census $part]
set top_counts [census $top]

# Measure the start: the synthesized netlist and the banks over the partition's area
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_verilog $::env(PART_SYNTH_NETLIST)
link_design $part_name
set synth_counts [census [ord::get_db_block]]
set part_die [$part getDieArea]
set part_area [expr {[um [$part_die dx]] * [um [$part_die dy]]}]
set start [expr {([dict get $synth_counts logic_area] + [dict get $synth_counts macro_area]) / $part_area}]
puts [format "check_outline: partition %.3f x %.3f um, %.0f um2; synthesized cells %.1f um2, banks %.1f um2" \
  [um [$part_die dx]] [um [$part_die dy]] $part_area [dict get $synth_counts logic_area] [dict get $synth_counts macro_area]]

# The flow rounds the width up to whole pairs of sites, which lowers the start figure by up to
# half a point.
verdict start_utilization [expr {$start >= 0.535 && $start <= 0.540}] \
  [format "%.2f%% at the start (requirement 54%%, allowed 53.5%% to 54.0%%)" [expr {100 * $start}]]

# Measure the utilization now, once for each copy
set now [expr {([dict get $part_counts logic_area] + [dict get $part_counts macro_area]) / $part_area}]
set with_taps [expr {$now + [dict get $part_counts physical_area] / $part_area}]
set master_ok 1
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $top_counts partition]] {
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set same [expr {$width == [$part_die dx] && $height == [$part_die dy]}]
  if {!$same} {
    set master_ok 0
  }
  puts [format "check_outline: %s at (%.3f, %.3f) %s, %.3f x %.3f um, utilization %.1f%% (%.1f%% with taps), %+.1f points since the start" \
    [$inst getName] [um [$box xMin]] [um [$box yMin]] [$inst getOrient] [um $width] [um $height] \
    [expr {100 * $now}] [expr {100 * $with_taps}] [expr {100 * ($now - $start)}]]
}
verdict partition_copies [expr {$master_ok && [llength [dict get $top_counts partition]] == 4}] \
  "[llength [dict get $top_counts partition]] copies of $part_name, each the size of the partition's layout"

# Measure the channels, the gaps between neighbouring blocks that share a stretch of height
set blocks [concat [dict get $top_counts partition] [dict get $top_counts macro]]
set channels {}
set widest 0
foreach inst $blocks {
  set box [$inst getBBox]
  set nearest ""
  foreach other $blocks {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box xMin] < [$box xMax]} continue
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
    if {$nearest eq "" || [$other_box xMin] < [[$nearest getBBox] xMin]} {
      set nearest $other
    }
  }
  if {$nearest eq ""} continue
  set gap [expr {[[$nearest getBBox] xMin] - [$box xMax]}]
  lappend channels [format "%s|%s %.3f" [$inst getName] [$nearest getName] [um $gap]]
  if {[[$inst getMaster] getName] eq $part_name} {
    set widest [expr {max($widest, $gap)}]
  }
}
foreach channel $channels {
  puts "check_outline: channel $channel um"
}
verdict channels [expr {[llength $channels] >= 4 && $widest <= round(12 * $dbu)}] \
  [format "%d channels, the widest beside a partition %.3f um (at most 12 um)" [llength $channels] [um $widest]]

# Die outline. The die's height is fixed by the partition and the two strips, so the ratio moves
# only with its width. A tolerance of 5% is about 35 um of width, which the west and east regions
# can take up without a change to the partitions; a larger departure means that the partition or
# the regions differ from the plan.
set die [$top getDieArea]
set rectangle [[$top getDieAreaPolygon] isRect]
set width [um [$die dx]]
set height [um [$die dy]]
set ratio [expr {$width / $height}]
verdict die_rectangle $rectangle [expr {$rectangle ? "rectangle" : "not a rectangle"}]
verdict long_side_west_east [expr {$width > $height}] [format "%.3f um west to east, %.3f um south to north" $width $height]
verdict aspect_ratio [expr {abs($ratio - 3.0) <= 0.15}] [format "%.3f:1 (3:1 within 5%%, 2.85 to 3.15)" $ratio]

# Count cells over every level against the estimate, as a figure. The limit holds for the cells
# without spares, since the spare clusters came in after the target was set.
set part_spares [dict get $part_counts spare]
set top_spares [dict get $top_counts spare]
set part_cells [expr {[dict get $part_counts logic] - $part_spares}]
set top_cells [expr {[dict get $top_counts logic] - $top_spares}]
set copies [llength [dict get $top_counts partition]]
set total [expr {$copies * $part_cells + $top_cells}]
set spares [expr {$copies * $part_spares + $top_spares}]
puts [format "check_outline: cells without spares %d, spares %d (%d x %d + %d), %d in all" \
  $total $spares $copies $part_spares $top_spares [expr {$total + $spares}]]
set total_physical [expr {$copies * [dict get $part_counts physical] + [dict get $top_counts physical]}]
set srams [expr {$copies * [llength [dict get $part_counts macro]] + [llength [dict get $top_counts macro]]}]
if {![info exists ::env(CHECK_CELL_LIMIT)] || ![string is integer -strict $::env(CHECK_CELL_LIMIT)]} {
  stop "CHECK_CELL_LIMIT is not set to a number of cells"
}
set detail [format "%d x %d + %d = %d cells without spares, at most %d, %.3f of the estimate of 104,000" \
  $copies $part_cells $top_cells $total $::env(CHECK_CELL_LIMIT) [expr {$total / 104000.0}]]
append detail [format " (%d spares, %d taps and fill besides), %d SRAMs" $spares $total_physical $srams]
verdict cell_count [expr {$part_cells > 0 && $top_cells > 0 && $copies > 0 && $total <= $::env(CHECK_CELL_LIMIT)}] $detail

if {$failures} {
  puts "check_outline: $failures failed"
  puts "check_outline: FAIL"
  exit 1
}
puts "check_outline: PASS"
