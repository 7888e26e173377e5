# Top layout picture

# Read the views and the DEF
read_lef $::env(TOP_PICTURE_TECH_LEF)
foreach lef $::env(TOP_PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(TOP_PICTURE_DEF)

# Units by instance name, one highlight group each, with their SRAMs; repair buffers and logic
# without a unit prefix stay grey, and the partitions show as outlined blocks
set units {
  0 "ingress"          {u_ingress*}
  1 "ring controller"  {u_ring_ctrl*}
  2 "phase engine"     {u_phase_engine*}
  3 "sink store"       {u_sink_store*}
  4 "output"           {u_output*}
  5 "register file"    {u_regfile*}
  6 "AXI slave"        {u_axi_slave*}
  7 "clock trunk and tree" {clk* reg_clk* sram_clock_buffer*}
}
set legend {green yellow cyan magenta red dark_green dark_magenta blue}

# Spare cells alone, for the pictures of the spare plan
if {[info exists ::env(PICTURE_SPARES)]} {
  set units {0 "spare cells" {spare_c*}}
  set legend {green}
}

# The spares that an ECO used, from its list, among the unused spares and the logic they join,
# with the ECO's nets, in a region of the die (PICTURE_AREA, in um)
set used_nets {}
if {[info exists ::env(PICTURE_USED)]} {
  set used {}
  set file [open $::env(PICTURE_USED)]
  gets $file
  while {[gets $file line] >= 0} {
    lappend used [lindex [split $line \t] 0]
  }
  close $file
  set unused {}
  set file [open $::env(PICTURE_PLAN)]
  gets $file
  while {[gets $file line] >= 0} {
    set name [lindex [split $line \t] 0]
    if {$name ni $used} {
      lappend unused $name
    }
  }
  close $file
  set units [list 0 "used spare cells and ECO nets" $used 1 "unused spare cells" $unused \
    2 "register file" {u_regfile*} 3 "ring controller" {u_ring_ctrl*}]
  set legend {green yellow cyan magenta}
  set used_nets {eco_*}
}

# Draw in the GUI, which highlighting needs; the make include starts openroad without it
proc draw {units legend used_nets} {
  foreach {group name patterns} $units {
    foreach pattern $patterns {
      select -type Inst -name $pattern -highlight $group
    }
  }
  foreach pattern $used_nets {
    select -type Net -name $pattern -highlight 0
  }
  gui::clear_selections

  # Hide the layers, so that wires and supply straps go and the blocks show as outlines, and
  # hide fill, tracks and names
  foreach control {Layers/* Nets/* Instances/Physical/* Misc/Instances/Names Tracks/Pref {Tracks/Non Pref}} {
    gui::set_display_controls $control visible false
  }

  # Name each partition low in its outline
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach partition {u_part0 u_part1 u_part2 u_part3} {
    set box [[$block findInst $partition] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {[$box yMin] / double($dbu) + 40}]
    add_label -position [list $x $y] -color white -size 18 -anchor center $partition
  }

  # Key the colours inside u_part2, or in the region's top left corner
  set box [[$block findInst u_part2] getBBox]
  set x [expr {[$box xMin] / double($dbu) + 8}]
  set y [expr {[$box yMax] / double($dbu) - 12}]
  if {[info exists ::env(PICTURE_AREA)]} {
    lassign $::env(PICTURE_AREA) x0 y0 x1 y1
    set x [expr {$x0 + 2}]
    set y [expr {$y1 - 2}]
  }
  set step [expr {[info exists ::env(PICTURE_AREA)] ? 3.5 : 16}]
  set gap [expr {[info exists ::env(PICTURE_AREA)] ? 3 : 12}]
  foreach {group name patterns} $units {
    add_label -position [list $x $y] -color [lindex $legend $group] -size 14 -anchor "left center" "\u25a0"
    add_label -position [list [expr {$x + $gap}] $y] -color white -size 14 -anchor "left center" $name
    set y [expr {$y - $step}]
  }

  set die [$block getDieArea]
  set width [expr {[info exists ::env(TOP_PICTURE_WIDTH)] ? $::env(TOP_PICTURE_WIDTH) : 1300}]
  set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  if {[info exists ::env(PICTURE_AREA)]} {
    set area $::env(PICTURE_AREA)
  }
  save_image -width $width -area $area $::env(TOP_PICTURE).full.png
}
gui::show [list draw $units $legend $used_nets] false

# Reduce the colours so that the picture stays small enough to commit
exec convert $::env(TOP_PICTURE).full.png -colors 64 $::env(TOP_PICTURE)
file delete $::env(TOP_PICTURE).full.png
puts "Picture: [file tail $::env(TOP_PICTURE)], [file size $::env(TOP_PICTURE)] bytes"
