# Partition layout picture

read_lef $::env(TECH_LEF)
foreach lef $::env(PART_LEFS) {
  read_lef $lef
}
read_def $::env(PART_DEF)

# Units by instance name, one highlight group each. The names below are the flattened
# partition's; cells without a unit prefix (logic and repair buffers) stay grey.
set units {
  0 "feedthroughs"      {feed_*}
  1 "rotators"          {rotators* stage1_* stage2_* u_stage1_gate* u_stage2_gate*}
  2 "stations"          {stream_out_* append_out_*}
  3 "collector"         {collector*}
  4 "coefficient banks" {u_coef_regs*}
  5 "clock tree"        {clkbuf* bank_clock_*}
  6 "port buffers"      {input* output* port_buffer*}
  7 "bank store"        {u_bank_store.a* u_bank_store.r* u_bank_store.u_* write_buffer* u_write_buffer_gate*}
}
set legend {green yellow cyan magenta red dark_green dark_magenta blue}

# Spare cells alone, for the pictures of the spare plan
if {[info exists ::env(PICTURE_SPARES)]} {
  set units {0 "spare cells" {spare_c*}}
  set legend {green}
}

# Draw in the GUI, which highlighting needs; the make include starts openroad without it
proc draw {units legend} {
  foreach {group name patterns} $units {
    foreach pattern $patterns {
      select -type Inst -name $pattern -highlight $group
    }
  }
  gui::clear_selections

  # Hide the layers, so that wires and supply straps go and the banks show as outlines, and
  # hide fill, tracks and names
  foreach control {Layers/* Nets/* Instances/Physical/* Misc/Instances/Names Tracks/Pref {Tracks/Non Pref}} {
    gui::set_display_controls $control visible false
  }

  # Key the colours over the two middle banks of the north row
  set y 204
  foreach {group name patterns} $units {
    add_label -position [list 44 $y] -color [lindex $legend $group] -size 14 -anchor "left center" "\u25a0"
    add_label -position [list 48 $y] -color white -size 14 -anchor "left center" $name
    set y [expr {$y - 7}]
  }

  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {[info exists ::env(PART_PICTURE_WIDTH)] ? $::env(PART_PICTURE_WIDTH) : 560}]
  save_image -width $width -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    $::env(PART_PICTURE).full.png
}
gui::show [list draw $units $legend] false

# Reduce the colours so that the picture stays small enough to commit
exec convert $::env(PART_PICTURE).full.png -colors 48 $::env(PART_PICTURE)
file delete $::env(PART_PICTURE).full.png
puts "Picture: [file tail $::env(PART_PICTURE)], [file size $::env(PART_PICTURE)] bytes"
